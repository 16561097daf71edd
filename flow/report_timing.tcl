# Timing of a placed stage at the slow corner (0.63 V, 100 C), with the
# functional constraints and their derates and uncertainty

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if {![string match *DFFHQN*X* $file]} { read_liberty $file }
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
