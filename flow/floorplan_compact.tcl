# After the floorplan, on the compact outline: corridors and scan flops as in
# release 1.0, then the edge output registers in the band

source $::env(PROJECT_ROOT)/flow/floorplan.tcl
source $::env(PROJECT_ROOT)/flow/edge_region.tcl
