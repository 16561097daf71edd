# Histogram macros: two rows of six in the east, flush with the north and south
# core edges. Each row holds three facing pairs, MY then R0, whose pins meet
# across a 10 um channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set channel 10.0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 12} {
  utl::error FLW 900 "Expected 12 histogram macros, found [llength $macros]."
}

set master [[$block findInst [lindex $macros 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Offsets of the six macros in a row, on the site grid
set pair_pitch [expr {ceil((2 * $width + $channel) / $site_width) * $site_width}]
set offsets {}
for {set pair 0} {$pair < 3} {incr pair} {
  lappend offsets [expr {$pair * $pair_pitch}]
  lappend offsets [expr {$pair * $pair_pitch + $width + $channel}]
}
set row_width [expr {[lindex $offsets end] + $width}]
set row_x [expr {$core_llx + floor(($core_urx - $core_llx - $row_width) / $site_width) * $site_width}]

# Banks 0 to 5 in the north row, 6 to 11 in the south row, west to east
set index 0
foreach name $macros {
  set row [expr {$index / 6}]
  set slot [expr {$index % 6}]
  set x [expr {$row_x + [lindex $offsets $slot]}]
  set y [expr {$row == 0 ? $core_ury - $height : $core_lly}]
  set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] \
      -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
