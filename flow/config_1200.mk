# Vistula-CDR at the 1.2 GHz speed grade: release 1.0's layout settings, on the
# same outline, with the grade's constraints and its own placement settings

include $(dir $(DESIGN_CONFIG))config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/func_1200.sdc
