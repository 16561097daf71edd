# Taps in short rows
# The tap inserter leaves rows of the macro channels without a tap. Each such
# row gets one at its west end, since every cell must lie within reach of one.

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    lappend tapped [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach tap $tapped {
    lassign $tap y x1 x2
    if {$y == [$box yMin] && $x1 >= [$box xMin] && $x2 <= [$box xMax]} { set found 1; break }
  }
  if {$found} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
utl::info FLW 910 "Added $added taps in rows that had none."
