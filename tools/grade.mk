# Tool command lines of the speed grade, included by grade/Makefile. They sit
# apart from flow.mk so that the releases' own stages keep their inputs.

# The last fixes on the routed database, on the threads of the later stages
ROUTE_FIX_TCL = $(LAYPNR) -threads $(LONG_THREADS) -exit
