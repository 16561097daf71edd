# Last fixes on the routed database: setup, hold, slew and capacitance on
# extracted wires in func, shift and capture at both corners, and where an
# endpoint is under its target or a pin over its limit, repair with every
# routed cell held in place, then incremental routing. Writes a routed
# database without filler cells, which finishing puts back.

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
read_db $::env(ROUTE_DB)
source $platform/setRC.tcl
set ::functional_sdc $::env(SDC_FILE)
source $::env(PROJECT_ROOT)/flow/shift_mode.tcl

# Capture: scan_en is constant in func and shift, so the slews of its tree and
# its hold at the scan enable pins are seen only here.
set_mode capture
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(CAPTURE_SDC)
set_mode func
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_DIR)/route_fix.txt w]

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 980 $text
}

proc electrical_misses {} {
  set count 0
  foreach mode {func shift capture} {
    set_mode $mode
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
  }
  set_mode func
  return $count
}

proc worst {kind} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack]
  if {![llength $paths]} { utl::error FLW 981 "No $kind path to time." }
  return [get_property [lindex $paths 0] slack]
}

set setup_target $::env(SETUP_TARGET)
set hold_target $::env(HOLD_TARGET)
remove_fillers

# The round after the last repair only measures.
for {set round 1} {$round <= $::env(ROUNDS) + 1} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set setup [worst max]
  set hold [worst min]
  set short_setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_target]]
  set short_hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_target]]
  set electrical [electrical_misses]
  note [format "round %d: worst setup %.1f ps, worst hold %.1f ps; %d endpoints under %g ps setup, %d under %g ps hold; %d slew or capacitance misses" \
      $round $setup $hold $short_setup $setup_target $short_hold $hold_target $electrical]
  if {($short_setup == 0 && $short_hold == 0 && $electrical == 0) || $round > $::env(ROUNDS)} break

  # Routed cells stay where they are, so that only new and resized cells move
  # at legalization and only their nets are routed again.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$electrical} {
    repair_design
  }
  if {$short_setup} {
    repair_timing -setup -setup_margin $setup_target -skip_gate_cloning -skip_pin_swap
  }
  # Hold: delay buffers in front of each short endpoint, as many as its gap
  # needs and its setup slack allows. The resizer's own hold repair added
  # hundreds of buffers for a single endpoint here.
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set count [expr {int(ceil(($hold_target - $hold) / $::env(HOLD_BUFFER_PS)))}]
    if {$setup - $count * 2 * $::env(HOLD_BUFFER_PS) < $setup_target} {
      note [format "hold: %s at %.1f ps keeps it, setup %.1f ps" [get_full_name $pin] $hold $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set n 0} {$n < $count} {incr n} {
      insert_buffer -load_pins [list $pin] -buffer_cell $::env(HOLD_BUFFER) -buffer_name fix_hold \
          -net_name fix_hold_net -location $location
    }
    note [format "hold: %s at %.1f ps, setup %.1f ps: %d buffers" [get_full_name $pin] $hold $setup $count]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [$inst getMaster]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  # Nets of every new or changed cell lose their wires, and the router takes
  # them again.
  set added 0
  set resized 0
  set moved 0
  set rerouted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } else {
      lassign [dict get $before $name] master location
      if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} continue
      if {$master ne [$inst getMaster]} { incr resized } else { incr moved }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set rerouted [$net getName] $net
    }
  }
  foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  note "round $round: $added cells added, $resized resized, $moved moved; [dict size $rerouted] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/route_fix_drc.rpt -droute_end_iter 64 -verbose 1
}
close $report

write_db $::env(OUT_DB)
