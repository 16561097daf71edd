# Clock structure
# The kit cells of the clock roots, divider muxes and scan-clock delays stay as
# the RTL places them. Buffer removal would otherwise take the delay stages that
# balance the divided trees in shift.

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match u_clocks.* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 930 "Kept $kept clock structure cells as placed by the RTL."
