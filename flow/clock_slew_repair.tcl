# Clock-tree slew
# The compact part holds every pin of its clock trees to 60 ps at SS. The
# trial's tree had up to 65 ps at leaf buffer inputs behind long root nets and
# 64 ps at the outputs of the x1 bank gates. Each clock net whose worst load
# sees more than CLOCK_SLEW_TARGET ps on estimated wires gets the next size of
# its driver: gates and clock buffers only, since the shift delay stages and
# the clock muxes set the balance between the trees. A buffer that is already
# the largest is copied instead: the copy takes the same input, sits among the
# farther half of the loads and drives them, so the leaves keep their depth.

set block [ord::get_db_block]
set target $::env(CLOCK_SLEW_TARGET)
set ::clock_families {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

proc next_size {master} {
  if {![regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size vt]} { return "" }
  foreach family $::clock_families {
    set at [lsearch -exact $family $size]
    if {$at >= 0 && $at + 1 < [llength $family]} {
      return [[ord::get_db] findMaster [lindex $family [expr {$at + 1}]]_$vt]
    }
  }
  return ""
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc split_driver {inst net} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_box [[$iterm getInst] getBBox]
    lappend loads [list [expr {abs([$load_box xMin] - $x) + abs([$load_box yMin] - $y)}] $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set far_x 0
  set far_y 0
  foreach entry $far {
    set load_box [[[lindex $entry 1] getInst] getBBox]
    incr far_x [$load_box xMin]
    incr far_y [$load_box yMin]
  }
  set name "[$inst getName]_copy[incr ::clock_copies]"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  $copy setLocation [expr {$far_x / [llength $far]}] [expr {$far_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set copy_net [odb::dbNet_create $block "${name}_net"]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setDoNotTouch 1
  return $name
}

set ::clock_copies 0
set resized 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set changes {}
  set splits {}
  foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![sta::is_clock [sta::db_to_sta_pin $driver]]} continue
    set inst [$driver getInst]
    if {[string match *_delay.* [$inst getName]]} continue
    set worst [worst_load_slew $net]
    if {$worst <= $target} continue
    set bigger [next_size [$inst getMaster]]
    if {$bigger ne "" && $bigger ne "NULL"} {
      lappend changes [list $inst $bigger $worst]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend splits [list $inst $net $worst]
    } else {
      utl::warn FLW 971 [format "%s drives %.1f ps of clock slew and has no larger size." [$inst getName] $worst]
    }
  }
  if {![llength $changes] && ![llength $splits]} break
  foreach split $splits {
    lassign $split inst net worst
    utl::info FLW 974 [format "Round %d: %s copied as %s for %.1f ps." $round [$inst getName] \
        [split_driver $inst $net] $worst]
  }
  foreach change $changes {
    lassign $change inst bigger worst
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    utl::info FLW 972 [format "Round %d: %s from %s to %s for %.1f ps." $round [$inst getName] \
        [[$inst getMaster] getName] [$bigger getName] $worst]
    $inst swapMaster $bigger
    $inst setDoNotTouch $kept
    incr resized
  }
}
utl::info FLW 973 "Clock drivers resized for slew: $resized, copied: $::clock_copies."
source $::env(PROJECT_ROOT)/flow/clock_trunks.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
