# Shift mode beside the functional one, for repair
# In shift, scan_clk drives all four trees and the scan flops keep their D-pin
# hold check, so hold repair works on both modes. The functional constraints
# of the stage (::functional_sdc) are read again as mode func, since the first
# named mode replaces the one that the flow loaded.

set ::clock_tree_built 1
set_mode func
read_sdc $::functional_sdc

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC)
set_mode func
