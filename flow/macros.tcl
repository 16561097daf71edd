# Histogram macros: two rows of six in the east, flush with the north and south
# core edges. Each row holds three facing pairs, MY then R0, whose pins meet
# across a 10 um channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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
set width [$master getWidth]
set height [$master getHeight]

# The pairs face each other only if the master has its pins on its west side.
set pin_sum 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  set pin_sum [expr {$pin_sum + ([$box xMin] + [$box xMax]) / 2.0}]
  incr pin_count
}
if {$pin_sum / $pin_count > $width / 2.0} {
  utl::error FLW 904 "[$master getName] has its pins on the east side."
}

# Positions in a row, east to west
# Every pin edge lies on an M5 track. The router reaches the 24 nm pin strips
# from the tracks at their outer edges; a track that runs over a strip gets
# vias whose M4 landing touches the macro's supply stripes 48 nm in. The east
# macro is flush with the core edge within one track pitch, the channel is a
# whole number of M5 pitches, and pairs stand back to back.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count pitch
set channel_dbu [expr {round($channel * $dbu / $pitch) * $pitch}]

proc track_at_or_west {x origin pitch} {
  expr {$x - (($x - $origin) % $pitch)}
}

set slots {}
set pin_edge [track_at_or_west [expr {[$core xMax] - $width}] $origin $pitch]
for {set pair 2} {$pair >= 0} {incr pair -1} {
  set east_x $pin_edge
  set west_x [expr {$pin_edge - $channel_dbu - $width}]
  set slots [linsert $slots 0 $west_x $east_x]
  set pin_edge [track_at_or_west [expr {$west_x - $width}] $origin $pitch]
}

# Banks 0 to 5 in the north row, 6 to 11 in the south row, west to east
set index 0
foreach name $macros {
  set row [expr {$index / 6}]
  set slot [expr {$index % 6}]
  set x [expr {[lindex $slots $slot] / double($dbu)}]
  set y [expr {($row == 0 ? [$core yMax] - $height : [$core yMin]) / double($dbu)}]
  set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] \
      -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
