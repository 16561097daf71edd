# Setup endpoints of a stage at the slow corner up to SLACK_MAX ps (default
# 0, the failing ones), one line each: slack, launch and capture clocks, start
# and end pins. PARASITICS is placement (ideal clocks), propagated (behind the
# tree, placement wires) or spef (a routed layout with SPEF_FILE).

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if {![string match *DFFHQN*X* $file]} { read_liberty $file }
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB_FILE)
if {$::env(PARASITICS) ne "placement"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
if {$::env(PARASITICS) eq "spef"} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {$::env(PARASITICS) eq "propagated"} { set_wire_rc -clock -layer M5 }
  estimate_parasitics -placement
}

report_tns -digits 1
report_wns -digits 1

set slack_max 0.0
if {[info exists ::env(SLACK_MAX)]} { set slack_max $::env(SLACK_MAX) }
set out [open $::env(ENDPOINTS_FILE) w]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name $start] [get_full_name $end]]
}
close $out
puts "endpoints up to $slack_max ps of slack: [llength $paths]"

report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
