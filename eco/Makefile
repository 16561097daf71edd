# The patched RTL and testbench, included by the top Makefile: release 1.1's
# hold-off change, eco/holdoff.patch, applied to a copy in ECO_BUILD. Every
# layout built from this tree (full/Makefile, compact/Makefile) takes this
# copy. Release 1.1's functional ECO on release 1.0's layout (flow/eco.tcl,
# flow/eco_plan.py, eco/holdoff_registers.txt) is no longer part of the build.

ECO_BUILD ?= $(CURDIR)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_FLOW = $(ECO_BUILD)/flow
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_PATCH = eco/holdoff.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco_sources

eco_sources: $(ECO_STAMPS)/sources.sha256

# Patched copy of the RTL and the testbench
$(ECO_STAMPS)/sources.sha256.in: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv),patch -p1)

$(ECO_STAMPS)/sources.sha256: $(ECO_STAMPS)/sources.sha256.in
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	cp $< $@
