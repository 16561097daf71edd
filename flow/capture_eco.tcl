# Capture-mode hold ECO on release 1.1's final layout: delay in the trunk of
# the scan_en tree, placed in free sites around locked start cells, and
# incremental routing. Writes a routed database without filler cells.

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
}
read_db $::env(START_DB)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/eco.txt w]

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 980 $text
}

# Start cells
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}
note "start: [dict size $start_insts] cells without fillers and fill"

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7

# Capture constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)

# scan_en tree
# The port drives one buffer, whose output net is the trunk.
set port_net [$block findNet scan_en]
if {$port_net eq "NULL"} { utl::error FLW 981 "No net scan_en." }
set port_loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
if {[llength $port_loads] != 1} { utl::error FLW 982 "scan_en drives [llength $port_loads] pins, not one port buffer." }
set port_buffer [[lindex $port_loads 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 983 "scan_en drives [$port_buffer getName], which is no buffer."
}

proc trunk_net {} {
  foreach iterm [$::port_buffer getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  utl::error FLW 984 "The port buffer of scan_en drives no net."
}

# Worst hold and setup slack of the paths from scan_en, at one corner. Every
# such path ends at an enable pin.
proc enable_slack {corner} {
  set result {}
  foreach side {min max} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $paths]} { utl::error FLW 988 "No path from scan_en at the $corner corner." }
    lappend result [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]
  }
  return $result
}

# Start cells stay where they are: they are LOCKED around each legalization
# and get their own status back afterwards.
proc legalize {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_insts $name] && [lindex [dict get $::start_insts $name] 0] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_insts $name]} continue
    lassign [dict get $::start_insts $name] status location orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
  }
  if {$moved} { utl::error FLW 985 "Legalization moved $moved start cells." }
  check_placement
}

# Trunk delay
# Each round times the paths from scan_en on extracted wires and puts as many
# delay buffers at the head of the trunk as the larger of the two corners'
# hold misses under HOLD_TARGET needs, at HOLD_BUFFER_PS each (slow, fast),
# while setup keeps SETUP_MARGIN. The delay moves every enable pin of the tree
# alike, so the branches and the endpoints need none of their own.
set target $::env(HOLD_TARGET)
set delay_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set count 0
  set setup_least ""
  foreach corner {slow fast} buffer_ps $::env(HOLD_BUFFER_PS) {
    lassign [enable_slack $corner] hold($corner) hold_pin setup
    note [format "round %d, %s: worst enable hold %.1f ps at %s, setup %.1f ps, %d delay buffers" \
        $round $corner $hold($corner) $hold_pin $setup [llength $delay_buffers]]
    if {$hold($corner) < $target} {
      set count [expr {max($count, int(ceil(($target - $hold($corner)) / $buffer_ps)))}]
    }
    if {$setup_least eq "" || $setup < $setup_least} { set setup_least $setup }
  }
  if {!$count} break
  if {$setup_least - $count * 2 * [lindex $::env(HOLD_BUFFER_PS) 0] < $::env(SETUP_MARGIN)} {
    utl::error FLW 986 "The trunk cannot take $count more buffers: enable setup slack is [format %.1f $setup_least] ps."
  }
  global_route -start_incremental
  lassign [$port_buffer getLocation] x y
  # The port buffer is dont_touch from the floorplan on, so that repair leaves
  # the ports alone. It stays as it is, and only its output gains a load.
  set port_buffer_held [$port_buffer isDoNotTouch]
  $port_buffer setDoNotTouch 0
  for {set n 0} {$n < $count} {incr n} {
    set trunk [trunk_net]
    set trunk_held [$trunk isDoNotTouch]
    $trunk setDoNotTouch 0
    set buffer [insert_buffer -net [get_nets [$trunk getName]] -buffer_cell $::env(HOLD_BUFFER) \
        -buffer_name capture_delay -net_name capture_delay_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    $trunk setDoNotTouch $trunk_held
    lappend delay_buffers [sta::sta_to_db_inst $buffer]
  }
  $port_buffer setDoNotTouch $port_buffer_held
  legalize
  foreach inst $delay_buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
if {$count} {
  utl::error FLW 987 "Enable hold is under the target of $target ps after three rounds."
}
check_placement

# Record
set record [open $::env(REPORT_DIR)/eco_cells.tsv w]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} continue
  puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]\t[join [$inst getLocation] { }]"
  incr added
}
close $record
note "added $added cells"
close $report

write_db $::env(OUT_DB)
