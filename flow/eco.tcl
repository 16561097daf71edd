# Functional ECO on the released layout: new cones and registers, sweep, placement
# of the new cells around locked start cells, clocks, scan, repair of new cells
# only, and incremental routing. Writes a routed database without filler cells.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  lappend files $lib_dir/fakeregfile_128x64.lib
  foreach file $files {
    read_liberty -corner $corner $file
  }
  set ::env([string toupper $corner]_LIB_FILES) $files
}
read_db $::env(START_DB)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/eco.txt w]

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 960 $text
}

# Start cells
# Every cell of the released layout is a start cell. Fillers go first, since
# they are placed afresh in the rows once the new cells stand.
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
set start_insts [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# Start cells that a step moved go back to their place, and the step is named.
proc restore_start_cells {step} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} continue
    lassign [dict get $::start_places $name] x y orient
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
      note "$step moved start cell $name from $x $y to $nx $ny, which goes back"
      $inst setLocation $x $y
      $inst setOrient $orient
      incr moved
    }
  }
  return $moved
}
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
note "start: [dict size $start_insts] cells and [dict size $start_nets] nets without fillers and fill"

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7
global_route -start_incremental

# Edits
# The plan's commands create the new cells and nets and move the patch's
# registers onto their new cones. Each start net that gains or loses a pin is
# kept, since its wires are rerouted.
set touched [dict create]
set new_flops {}
set clock_roots [dict create]
set old_d_nets {}
set eco_pins {}

proc touch {net} {
  if {[dict exists $::start_nets [$net getName]]} { dict set ::touched [$net getName] 1 }
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { utl::error FLW 961 "Net $name exists already." }
}

proc eco_net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 962 "No new net $name." }
  return $net
}

# Nets of ports keep plain brackets in the database, others have them escaped.
proc eco_old_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { utl::error FLW 963 "The released layout has no net $name." }
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 964 "[$inst getName] has no pin $pin." }
  $iterm connect $net
  touch $net
}

proc eco_cell {name master_name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 965 "No cell $master_name." }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections { eco_connect $inst $pin $net }
}

# A new register is the scan flop of its size. SI holds its own output until
# the chains are stitched, as in the floorplan.
proc eco_flop {name master_name output} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 966 "No cell $master_name." }
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm QN] connect $output
  [$inst findITerm SI] connect $output
  lappend ::new_flops $inst
  lappend ::eco_pins [list $inst D] [list $inst SI]
}

proc eco_endpoint {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 967 "No register $name." }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    lappend ::old_d_nets $old
    $iterm disconnect
  }
  eco_connect $inst $pin $net
  lappend ::eco_pins [list $inst $pin]
}

proc eco_clock {name root_net} {
  dict set ::clock_roots $name $root_net
}

set chain_of [dict create]
set lengths [dict create]

proc eco_chain {name chain} {
  dict set ::chain_of $name $chain
}

proc eco_chain_length {chain length} {
  dict set ::lengths $chain $length
}

source $::env(EDITS)
note "edits: [llength $new_flops] new flops, [llength $old_d_nets] register inputs moved to new cones"

# Sweep
# Gates whose outputs drive nothing any more lost their function with the
# patch and are removed, down the cone, together with nets left without pins.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set swept {}
set queue $old_d_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[loads_of $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} { set busy 1 }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend inputs $input }
  }
  lappend swept [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    touch $input
    lappend queue $input
  }
}
set removed_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed_nets
  }
}
note "sweep: [llength $swept] cells and $removed_nets nets removed"

# New cells
# Each new cell starts at the mean of the cells it connects to, taken first
# from start cells and then from new cells already set, and is legalized with
# every start cell held in place.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} { lappend new_insts $inst }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of more than 40 pins count only for a cell that has no other.
set placed [dict create]
set pending $new_insts
set fanout_cap 40
for {set round 0} {$round < 60 && [llength $pending]} {incr round} {
  if {$round == 50} { set fanout_cap 1000000 }
  set later {}
  set located {}
  foreach inst $pending {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > $fanout_cap} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $start_insts $name] || [dict exists $placed $name]} {
          lassign [centre $neighbour] nx ny
          incr x $nx
          incr y $ny
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      lappend located [list $inst [expr {$x / $count}] [expr {$y / $count}]]
    } else {
      lappend later $inst
    }
  }
  foreach entry $located {
    lassign $entry inst x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set pending $later
}
if {[llength $pending]} { utl::error FLW 968 "[llength $pending] new cells connect to nothing placed." }

# The legalizer moves a FIRM cell to make room, so start cells are LOCKED
# around it and get their own status back afterwards.
proc hold_start_cells {hold} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_insts $name]} continue
    if {$hold} {
      if {[dict get $::start_insts $name] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      $inst setPlacementStatus [dict get $::start_insts $name]
    }
  }
}

proc legalize {} {
  restore_start_cells "an earlier step"
  hold_start_cells 1
  detailed_placement
  hold_start_cells 0
  if {[restore_start_cells legalization]} { utl::error FLW 974 "Legalization moved locked start cells." }
  check_placement
}

legalize
note "placement: [llength $new_insts] new cells"

# Clocks
# A new flop joins the tree at the leaf of the nearest scan flop below the same
# clock root, and takes that flop's scan enable net. The leaf's own net keeps
# its sinks and wires: the new flops of each leaf get a copy of its buffer,
# fed from the same net and placed among them, at most CLOCK_GROUP to a copy.
# New sinks on the leaf itself would make its wire longer and its flops' clock
# later, which took 6 ps of hold from start paths in a first trial.
proc tree_sinks {root_net} {
  set sinks {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"
                && [$inst getName] ni $::new_flop_names} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set new_flop_names [lmap inst $new_flops {$inst getName}]
set sinks_of [dict create]
set leaf_flops [dict create]
foreach inst $new_flops {
  set root_net [dict get $clock_roots [$inst getName]]
  if {![dict exists $sinks_of $root_net]} {
    dict set sinks_of $root_net [tree_sinks [eco_old_net $root_net]]
    note "clock root $root_net: [llength [dict get $sinks_of $root_net]] registers"
  }
  set neighbour [nearest $inst [dict get $sinks_of $root_net]]
  set leaf_net [[$neighbour findITerm CLK] getNet]
  dict lappend leaf_flops [$leaf_net getName] $inst
  set enable [[$neighbour findITerm SE] getNet]
  eco_connect $inst SE $enable
}

set clock_buffers {}
dict for {leaf_name flops} $leaf_flops {
  set leaf_net [$block findNet $leaf_name]
  set driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    # No buffer to copy: the flops join the leaf itself.
    foreach inst $flops { eco_connect $inst CLK $leaf_net }
    note "clock: [llength $flops] new flops on leaf $leaf_name itself"
    continue
  }
  set feed [[$driver findITerm A] getNet]
  set flops [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
  for {set first 0} {$first < [llength $flops]} {incr first $::env(CLOCK_GROUP)} {
    set group [lrange $flops $first [expr {$first + $::env(CLOCK_GROUP) - 1}]]
    set index [llength $clock_buffers]
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_$index"]
    set net [odb::dbNet_create $block "eco_clock_net_$index"]
    $net setSigType CLOCK
    eco_connect $buffer A $feed
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach inst $group {
      eco_connect $inst CLK $net
      lassign [centre $inst] fx fy
      incr x $fx
      incr y $fy
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
        [expr {$y / [llength $group] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    lappend new_insts $buffer
  }
  note "clock: [llength $flops] new flops below a copy of [$driver getName] ([[$driver getMaster] getName]) on $leaf_name"
}
legalize
global_connect
note "clock: [llength $clock_buffers] leaf buffers added"

# Functional and shift constraints, as the flow reads them behind the tree
set ::functional_sdc $::env(SDC_FILE)
source $::env(PROJECT_ROOT)/flow/shift_mode.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan
# Each new flop enters the chain of its clock in front of the nearest start
# flop of that chain that can still grow, so the longest chain stays within
# the limit of chain_limit flops.
set chain_limit $::env(CHAIN_LIMIT)
set start_lengths $lengths

proc chain_clock {chain} {
  if {$chain < 13} { return clk }
  return [lindex {clk_div2 clk_div4 pclk} [expr {$chain - 13}]]
}

proc clock_of {inst} {
  set clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
  if {[llength $clocks] != 1} { utl::error FLW 970 "[$inst getName] is clocked by [llength $clocks] clocks." }
  return [get_name [lindex $clocks 0]]
}

set chain_flops [dict create]
dict for {name chain} $chain_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 971 "Chain flop $name is not in the layout." }
  dict lappend chain_flops [chain_clock $chain] [list $inst $chain]
}

set joined [dict create]
foreach inst $new_flops {
  set clock [clock_of $inst]
  if {![dict exists $chain_flops $clock]} { utl::error FLW 972 "No chain runs on $clock for [$inst getName]." }
  set candidates {}
  foreach entry [dict get $chain_flops $clock] {
    lassign $entry flop chain
    if {[dict get $lengths $chain] < $chain_limit} { lappend candidates $flop }
  }
  if {![llength $candidates]} { utl::error FLW 973 "Every chain on $clock is full for [$inst getName]." }
  set next [nearest $inst $candidates]
  set chain [dict get $chain_of [$next getName]]

  set next_si [$next findITerm SI]
  set before [$next_si getNet]
  $next_si disconnect
  touch $before
  set si [$inst findITerm SI]
  $si disconnect
  eco_connect $inst SI $before
  eco_connect $next SI [[$inst findITerm QN] getNet]
  lappend eco_pins [list $next SI]

  dict incr lengths $chain
  dict lappend joined $chain [$inst getName]
}
foreach chain [lsort -integer [dict keys $lengths]] {
  set added [expr {[dict exists $joined $chain] ? [llength [dict get $joined $chain]] : 0}]
  note [format "chain %2d on %-8s %5d flops, %3d new, %5d before" $chain [chain_clock $chain] \
      [dict get $lengths $chain] $added [dict get $start_lengths $chain]]
}

# Repair
# Only new cells and the buffers that repair adds may change: every start cell
# and start net is dont_touch, and no cell moves but by legalization.
set was_dont_touch [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    dict set was_dont_touch [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves -skip_placing_again -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again
legalize
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} { lappend repair_cells $inst }
}
note "repair: [llength $repair_cells] buffers and cells added"

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was_dont_touch $name]} { $inst setDoNotTouch [dict get $was_dont_touch $name] }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 0 }
}

if {[restore_start_cells repair]} { legalize }

# Routing
# The wires of every start net that gained or lost a pin go, and the router
# takes those nets again with the new ones.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
note "routing: wires of $rerouted start nets removed"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_placement

# Hold on the routed ECO
# The repair before routing sees estimated wires, and the new flops hang on
# leaves whose wires grow to reach them, so their clocks come later than it
# saw. Each input that the ECO made or rewired is timed on extracted wires, in
# both modes at both corners, and gets delay buffers in front of it where its
# hold slack is under HOLD_TARGET and its setup slack allows. Every other cell
# is locked meanwhile, so that no routed cell moves.
set hold_target $::env(HOLD_TARGET)
set hold_buffer [$db findMaster $::env(HOLD_BUFFER)]
set hold_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set short {}
  foreach entry $eco_pins {
    lassign $entry inst pin
    set sta_pin [sta::db_to_sta_pin [$inst findITerm $pin]]
    set hold [get_property $sta_pin slack_min]
    set setup [get_property $sta_pin slack_max]
    if {$hold < $hold_target} { lappend short [list $inst $pin $hold $setup] }
  }
  note "hold round $round: [llength $short] ECO inputs under $hold_target ps"
  if {![llength $short]} break

  set rewired [dict create]
  set locked_new [dict create]
  global_route -start_incremental
  foreach entry $short {
    lassign $entry inst pin hold setup
    set count [expr {int(ceil(($hold_target - $hold) / $::env(HOLD_BUFFER_PS)))}]
    if {$setup - $count * 2 * $::env(HOLD_BUFFER_PS) < $::env(SETUP_MARGIN)} {
      note [format "hold: %s/%s at %.1f ps keeps it, setup %.1f ps" [$inst getName] $pin $hold $setup]
      continue
    }
    lassign [centre $inst] x y
    for {set n 0} {$n < $count} {incr n} {
      set net [[$inst findITerm $pin] getNet]
      touch $net
      dict set rewired [$net getName] 1
      set buffer [insert_buffer -load_pins [list [sta::db_to_sta_pin [$inst findITerm $pin]]] \
          -buffer_cell [$hold_buffer getName] -buffer_name eco_hold -net_name eco_hold_net \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      lappend hold_buffers [sta::sta_to_db_inst $buffer]
    }
    note [format "hold: %s/%s at %.1f ps, setup %.1f ps: %d buffers" [$inst getName] $pin $hold $setup $count]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $hold_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      dict set locked_new [$inst getName] 1
    }
  }
  detailed_placement
  foreach name [dict keys $locked_new] { [$block findInst $name] setPlacementStatus PLACED }
  if {[restore_start_cells "hold legalization"]} { utl::error FLW 975 "Hold legalization moved locked cells." }
  check_placement
  foreach name [dict keys $rewired] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
note "hold: [llength $hold_buffers] delay buffers on the routed ECO"

# Record
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} { lappend added [list [$inst getName] [[$inst getMaster] getName]] }
}
set record [open $::env(REPORT_DIR)/eco_cells.tsv w]
foreach entry $added { puts $record "added\t[join $entry \t]" }
foreach entry $swept { puts $record "swept\t[join $entry \t]" }
foreach name [dict keys $touched] { puts $record "rerouted\t$name" }
foreach chain [lsort -integer [dict keys $lengths]] {
  set names [expr {[dict exists $joined $chain] ? [dict get $joined $chain] : {}}]
  puts $record "chain\t$chain\t[dict get $start_lengths $chain]\t[dict get $lengths $chain]\t[join $names { }]"
}
close $record
note "added [llength $added] cells, swept [llength $swept]"
close $report

write_db $::env(OUT_DB)
