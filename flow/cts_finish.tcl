# After the clock tree: divider at the core gate, macro clock drivers, root
# delays, constraints behind the tree, repair and the trunks' rules

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Divider at the core gate
# The divider flops take the core gate's output ahead of its tree, so that the
# divided trees, which follow the flop and its clock mux, end near clk's
# leaves. The shift delay stages in front of the divided-clock muxes start
# there too, so both modes see the same tree.
set dividers {}
foreach clock {clk_div2 clk_div4} {
  foreach pin [get_fanin -to [get_property [get_clocks $clock] sources] -startpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} { lappend dividers [sta::sta_to_db_inst $cell] }
  }
}
set dividers [lsort -unique $dividers]
if {![llength $dividers]} { utl::error FLW 942 "No divider flops found." }

set gated_root [[[lindex $dividers 0] findITerm CLK] getNet]
while {1} {
  set driver [driver_of $gated_root]
  if {$driver eq ""} { utl::error FLW 943 "The divider's clock has no gate above it." }
  set gate [$driver getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} break
  if {![is_buffer $gate]} { utl::error FLW 944 "A [[$gate getMaster] getName] lies between the divider and its gate." }
  set gated_root [[$gate findITerm A] getNet]
}
foreach divider $dividers {
  set clock_pin [$divider findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $gated_root
}

set moved 0
foreach clock {clk_div2 clk_div4} {
  set mux [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks $clock] sources]]]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set head ""
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "" && [is_buffer [$driver getInst]] && [[$driver getInst] isDoNotTouch]} {
      set head [[$driver getInst] findITerm A]
      set driver [driver_of [$head getNet]]
    }
    if {$head ne "" && [$head getNet] ne $gated_root} {
      set stage [$head getInst]
      $stage setDoNotTouch 0
      $head disconnect
      $head connect $gated_root
      $stage setDoNotTouch 1
      incr moved
    }
  }
}
utl::info FLW 945 "Dividers [llength $dividers] and $moved moved delay stages on [$gated_root getName], the output of [$gate getName]."

# The divider flops and the gates from them to the clock muxes belong to the
# divided trees' insertion, so they take the SLVT cell of their size, as the
# tree buffers do. The muxes themselves are RTL cells and stay.
set swapped {}
foreach clock {clk_div2 clk_div4} {
  foreach cell [get_fanin -to [get_property [get_clocks $clock] sources] -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t)_(L|R)$} [[$inst getMaster] getName] -> base]} continue
    set master [$db findMaster ${base}_SL]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    $inst setDoNotTouch 1
    lappend swapped [$inst getName]
  }
}
utl::info FLW 953 "SLVT cells on the divided clocks' paths: [join $swapped {, }]."

# Macro clock drivers
# Each macro's clock pins get a driver of their own, placed at the pins, so
# that the 50 fF of the two pins loads no leaf of the bank's tree. The bank
# gates are x1 cells, so a small buffer beside the gate takes the wire to the
# driver off the gate's output.
set clock_buffer [$db findMaster $::env(CLOCK_BUFFER)]
set tap_buffer [$db findMaster $::env(CLOCK_TAP_BUFFER)]
set macro_pins [dict create]
set macro_gates [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry macro pin gate
  dict lappend macro_pins $macro $pin
  dict set macro_gates $macro $gate
}
dict for {macro pins} $macro_pins {
  set inst [$block findInst $macro]
  set gate [$block findInst [dict get $macro_gates $macro]]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins] - [$clock_buffer getHeight] / 2}]
  set outline [$inst getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {[$outline xMin] - [$clock_buffer getWidth] - $dbu}]
  } else {
    set x [expr {[$outline xMax] + $dbu}]
  }

  set tap [odb::dbInst_create $block $tap_buffer "${macro}_clock_tap"]
  set gate_box [$gate getBBox]
  $tap setLocation [$gate_box xMax] [$gate_box yMin]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${macro}_clock_tapped"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [[driver_of_inst $gate] getNet]
  [$tap findITerm Y] connect $tap_net

  set driver [odb::dbInst_create $block $clock_buffer "${macro}_clock_driver"]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${macro}_clock"]
  $net setSigType CLOCK
  [$driver findITerm A] connect $tap_net
  [$driver findITerm Y] connect $net
  foreach pin $pins { [$inst findITerm $pin] connect $net }
  $tap setDoNotTouch 1
  $driver setDoNotTouch 1
  utl::info FLW 949 [format "%s: clock driver %.1f um from its gate." $macro \
      [expr {(abs($x - [$gate_box xMin]) + abs($y - [$gate_box yMin])) / double($dbu)}]]
}
utl::info FLW 946 "Hung [dict size $macro_pins] macros on drivers of their own."
global_connect
estimate_parasitics -placement

# Constraints behind the tree, in both modes
# Port delays now count from a register at the mean clock arrival. Root
# delays below move a whole tree, and its reference register with it.
set ::functional_sdc $::env(CONSTRAINTS_SDC)
source $::env(PROJECT_ROOT)/flow/shift_mode.tcl
estimate_parasitics -placement

# Root delays
# The pclk tree gets delay after its clock mux up to clk's mean arrival, so
# that in shift, where scan_clk drives every tree, functional paths between
# the trees need no more hold cells than within one. The divided trees get
# delay after their muxes only where they would end early.

proc root_net {clock} {
  set block [ord::get_db_block]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm eq "NULL"} { return [[sta::sta_to_db_pin $source] getNet] }

  # From a port, through any buffers, to the output of the clock mux
  set net [$bterm getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[driver_of_inst $inst] getNet]
      } elseif {![[$inst getMaster] isSequential]} {
        return [[driver_of_inst $inst] getNet]
      }
    }
    if {$next eq ""} { return $net }
    set net $next
  }
}

proc add_root_delay {clock target} {
  set added 0
  set buffers {}
  while {$added < 24} {
    set gap [expr {$target - [mean_clock_arrival $clock slow]}]
    if {$gap < 8.0} break
    set net [root_net $clock]
    set box [[[driver_of $net] getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [sta::db_to_sta_pin $iterm] }
    }
    # The clock muxes are dont_touch, so the delay goes in front of the loads.
    set buffer [insert_buffer -load_pins $loads -buffer_cell $::env(DELAY_BUFFER) \
        -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay -location $location]
    lappend buffers $buffer
    estimate_parasitics -placement
    incr added
  }
  if {$added} { set_dont_touch $buffers }
  return $added
}

set clk_mean [mean_clock_arrival clk slow]
foreach clock {pclk clk_div2 clk_div4} {
  set before [mean_clock_arrival $clock slow]
  set added [add_root_delay $clock $clk_mean]
  utl::info FLW 947 [format "%s: %d root delay buffers, mean arrival %.1f ps to %.1f ps against clk's %.1f ps (slow)." \
      $clock $added $before [mean_clock_arrival $clock slow] $clk_mean]
}
foreach clock {clk pclk clk_div2 clk_div4} {
  utl::info FLW 948 [format "%s mean arrival %.1f ps (slow), %.1f ps (fast)." $clock \
      [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Port buffers
# Repair in placement rebuilt the logic behind some inputs, so a port may
# drive gates directly, and scan_clk, a clock in shift only, has no tree
# root at its pin. Every port gets a buffer of its own at its pin, and the
# port buffers are kept out of later repair.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set cells {}
  foreach iterm [$net getITerms] { lappend cells [$iterm getInst] }
  if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
    [lindex $cells 0] setDoNotTouch 1
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    utl::warn FLW 951 "Output [$bterm getName] is not driven by a buffer of its own."
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set kept {}
  foreach cell $cells {
    if {[$cell isDoNotTouch]} { lappend kept $cell }
  }
  foreach cell $kept { $cell setDoNotTouch 0 }
  set name [string map {[ _ ] {}} [$bterm getName]]_port
  set buffer [insert_buffer -net [escaped [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name $name -net_name $name -location $location]
  foreach cell $kept { $cell setDoNotTouch 1 }
  set_dont_touch $buffer
  incr added
}
utl::info FLW 952 "Port buffers added at $added inputs."
estimate_parasitics -placement

# Repair
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Trunks
source $::env(PROJECT_ROOT)/flow/clock_trunks.tcl
