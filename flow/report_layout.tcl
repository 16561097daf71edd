# Timing, clock tree and cell figures of a stage behind the clock tree, at the
# slow and fast corners, on the parasitics that the stage has: PARASITICS is
# placement, global_routing (inside the flow) or extraction.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

if {[ord::get_db_block] eq "NULL"} {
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
  read_db $::env(ODB_FILE)
  source $platform/setRC.tcl
  set ::functional_sdc $::env(SDC_FILE)
  source [file dirname [info script]]/shift_mode.tcl
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
}

# Timing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  puts "hold at $scene"
  report_checks -path_delay min -scenes $scene -format slack_only -digits 1
}
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Clock trees
# Mean, earliest and latest register arrival of each clock at each corner,
# the widest gap of a port register from its clock's mean, and the macro
# clock pins. Macros and the divider flops are no registers of the tree.
set port_registers {}
set data_inputs [delete_from_list [all_inputs] [get_ports {clk pclk scan_clk scan_mode scan_en rst_n presetn}]]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential]} { lappend port_registers [get_full_name $cell] }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set port_registers [lsort -unique $port_registers]

# Latency of a rising clock at a pin, midway between early and late
proc clock_arrival {pin corner clock} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set dividers {}
foreach clock {clk_div2 clk_div4} {
  foreach pin [get_fanin -to [get_property [get_clocks $clock] sources] -startpoints_only] {
    lappend dividers [get_full_name [get_cells -of_objects $pin]]
  }
}

foreach clock {clk clk_div2 clk_div4 pclk} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[get_full_name $cell] in $dividers} continue
    lappend pins $pin
  }
  foreach corner {slow fast} {
    set times {}
    set ports 0.0
    set port_count 0
    foreach pin $pins {
      set time [clock_arrival $pin $corner $clock]
      if {$time eq ""} continue
      lappend times [list [get_full_name [get_cells -of_objects $pin]] $time]
    }
    set values [lmap entry $times {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach entry $times {
      if {[lindex $entry 0] in $port_registers} {
        set ports [expr {max($ports, abs([lindex $entry 1] - $mean))}]
        incr port_count
      }
    }
    puts [format "clock %-8s %-4s registers %5d mean %6.1f earliest %6.1f latest %6.1f spread %5.1f port registers %4d within %5.1f" \
        $clock $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $port_count $ports]
  }
}
# Crossing flops between clk and each divided clock: the widest gap between
# the clock arrivals of the two ends of any crossing path
foreach divided {clk_div2 clk_div4} {
  set divided_pins [all_registers -clock $divided -edge_triggered -clock_pins]
  set ends {}
  foreach pin [get_fanin -to [all_registers -clock $divided -edge_triggered -data_pins] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] >= 0} { lappend ends $pin }
  }
  foreach pin [get_fanout -from [get_pins -of_objects [get_cells -of_objects $divided_pins] -filter "direction == output"] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential]} continue
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[lsearch -exact [get_property $clock_pin clocks] [get_clocks clk]] >= 0} { lappend ends $clock_pin }
  }
  foreach corner {slow fast} {
    set clk_times [lmap pin [lsort -unique $ends] {clock_arrival $pin $corner clk}]
    set divided_times [lmap pin $divided_pins {clock_arrival $pin $corner $divided}]
    set clk_times [lsearch -all -inline -not $clk_times {}]
    set divided_times [lsearch -all -inline -not $divided_times {}]
    if {![llength $clk_times] || ![llength $divided_times]} continue
    set gap [expr {max([tcl::mathfunc::max {*}$divided_times] - [tcl::mathfunc::min {*}$clk_times],
                       [tcl::mathfunc::max {*}$clk_times] - [tcl::mathfunc::min {*}$divided_times])}]
    puts [format "clock crossing clk-%s %-4s clk registers %4d widest gap %5.1f" $divided $corner [llength $clk_times] $gap]
  }
}

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      lappend macro_pins [sta::db_to_sta_pin $iterm]
    }
  }
}
foreach corner {slow fast} {
  set times {}
  foreach pin $macro_pins {
    set time [clock_arrival $pin $corner clk]
    if {$time ne ""} { lappend times $time }
  }
  if {[llength $times]} {
    puts [format "clock macros   %-4s pins %d earliest %6.1f latest %6.1f" $corner [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
report_clock_latency -digits 1
report_clock_skew -digits 1

# Cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "slvt %d of %d logic cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_design_area
