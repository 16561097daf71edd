# Vistula-CDR on the compact outline of release 3.0: release 1.0's layout
# settings on a die 13% smaller

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# Core of 3525 sites by 440 rows (190.350 x 118.800 um, 1.602 wide) with 1.0's
# margin of 2.16 um, so the die is 194.670 x 123.120 um (23,967.8 um2).
export DIE_AREA = 0 0 194.670 123.120
export CORE_AREA = 2.160 2.160 192.510 120.960

