# After the clock tree, at the speed grade: release 1.0's steps, then the
# divider's clock loads placed beside the core gate

source $::env(PROJECT_ROOT)/flow/cts_finish.tcl

# Divider at the core gate, placed
# The core gate is an x1 cell, and besides its tree it drives the divider flops
# and the heads of the shift delay stages, which global placement left 14 to
# 19 um away in the trial. That wire gave the divider's clock pins 71.7 ps of
# slew at TT, against the limit of 60, so these cells move beside the gate and
# the legalizer finds them sites there.
set block [ord::get_db_block]
set gate_net [[[lindex $dividers 0] findITerm CLK] getNet]
set gate_box [[[driver_of $gate_net] getInst] getBBox]
set moved {}
foreach iterm [$gate_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match clkbuf* [$inst getName]]} continue
  set was_dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setLocation [$gate_box xMax] [$gate_box yMin]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch $was_dont_touch
  lappend moved [$inst getName]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 954 "Beside the core gate: [join $moved {, }]."
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
