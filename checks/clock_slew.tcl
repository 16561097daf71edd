# Slew at every pin of the clock trees in one corner and mode, for checks/clock_summary.py

proc fail {message} {
  puts stderr "clock_slew: $message"
  exit 1
}

foreach name {CORNER MODE DEF_FILE SDC_FILE SPEF_FILE REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DEF_FILE SDC_FILE} {
  if {![file readable $::env($name)]} { fail "cannot read $name $::env($name)" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
switch $corner {
  slow { set lib_corner SS }
  fast { set lib_corner FF }
  default { fail "unknown corner $corner (slow or fast)" }
}
file mkdir $::env(REPORT_DIR)

# Libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT RVT SLVT} {
  set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_*.lib*]
  if {[llength $files] < 5} { fail "missing $vt libraries at $lib_corner" }
  foreach file $files {
    if {![string match *DFFHQN*X* $file]} { read_liberty $file }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Layout, constraints of the mode and parasitics
# SPEF_FILE=none estimates the wires from placement, for a look at a stage
# before routing. The summary takes only extracted parasitics.
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef $::env(SPEF_FILE)
if {$spef eq "none"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  if {![file readable $spef]} { fail "cannot read SPEF_FILE $spef" }
  if {[file mtime $spef] < [file mtime $::env(DEF_FILE)]} { fail "$spef is older than the layout" }
  read_spef $spef
  set parasitics "extracted ($spef)"
}

# Worst slew by class: register and macro clock pins, and the pins of the
# tree's buffers, gates and muxes
set worst_slew [dict create]
proc worse_slew {class pin} {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { fail "no slew at clock pin [get_full_name $pin]" }
  if {![dict exists $::worst_slew $class]} { dict set ::worst_slew $class [list 0 -1.0 ""] }
  lassign [dict get $::worst_slew $class] count worst where
  incr count
  if {$slew > $worst} { set worst $slew; set where [get_full_name $pin] }
  dict set ::worst_slew $class [list $count $worst $where]
}
set blocks [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} { dict set blocks [string map {\\ {}} [$instance getName]] 1 }
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  if {[dict exists $blocks [get_full_name [$pin instance]]]} {
    worse_slew macro $pin
  } else {
    worse_slew [expr {[get_property $pin is_register_clock] ? "register" : "tree"}] $pin
  }
}

set report [open $::env(REPORT_DIR)/clock_slew_${corner}_$mode.txt w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "layout $::env(DEF_FILE)"
puts $report "parasitics $parasitics"
foreach class {register macro tree} {
  if {![dict exists $worst_slew $class]} { fail "no $class pin on the clock trees in $mode" }
  lassign [dict get $worst_slew $class] count worst where
  puts $report [format "slew %s pins %d worst %.1f %s" $class $count $worst $where]
}
close $report
