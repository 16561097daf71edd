# Clock trunks: double spacing on M5 to M7
# A trunk is a clock net that drives only cells of the tree, never a register
# or a macro. The kit's width tables allow 1x or 5x metal on M5 to M7, so the
# rule keeps the least width and doubles the spacing. The M7 corridors are
# obstructions, so trunks on M7 stay outside them.

set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL" && [[ord::get_db_tech] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {M1:M9 *1} -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}
}

set trunks {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set sinks 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} { incr sinks }
    }
  }
  if {$driver eq "" || $loads == 0 || $sinks > 0} continue
  if {![sta::is_clock [sta::db_to_sta_pin $driver]]} continue
  lappend trunks [$net getName]
}

foreach name $trunks {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M5-M7 [get_nets [lmap name $trunks {string map {\[ \\[ \] \\]} $name}]]
utl::info FLW 950 "Clock trunks on M5 to M7 with double spacing: [llength $trunks] nets."
