# Edge output registers in the band
# The edge buffer's output register and every register that edg_ready
# reaches (the read and write pointers, the store count and the occupancy)
# are kept in a region at the east end of the band, beside the edg_* pins.
# Elsewhere they would be pulled towards the store in the centre-west, and
# edg_ready's 445 ps budget would then pay for a wire across the block.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macro_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro_height [[$inst getMaster] getHeight] }
}
if {$macro_height == 0} { utl::error FLW 960 "No histogram macro to find the band by." }

set width [expr {round($::env(EDGE_REGION_WIDTH) * $dbu)}]
if {$width == 0} {
  utl::info FLW 963 "No region for the edge output registers."
  return
}
set x1 [expr {[$core xMax] - $width}]
set y1 [expr {[$core yMin] + $macro_height + 4 * $dbu}]
set x2 [$core xMax]
set y2 [expr {[$core yMax] - $macro_height - 4 * $dbu}]
set region [odb::dbRegion_create $block edge_port_registers]
odb::dbBox_create $region $x1 $y1 $x2 $y2

set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_edge_out\.(edg_data|edg_valid|count|store_count|head_index|free_index)(\\?\[|\$)} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
if {$members != 82} { utl::error FLW 961 "Expected 82 edge output registers, found $members." }
utl::info FLW 962 [format "Edge output registers in %.2f-%.2f by %.2f-%.2f um: %d." \
    [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$y2 / double($dbu)}] $members]
