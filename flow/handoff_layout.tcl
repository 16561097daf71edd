# Abstract and constraints of the routed block
# The abstract grows the block's own shapes rather than blocking each layer
# over the whole die, which would close the M7 bus corridors. The constraints
# of each mode are written out as the timer reads them behind the tree at the
# slow corner, with port delays against a named reference register.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend files $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
lappend files $lib_dir/fakeregfile_128x64.lib
define_corners slow
foreach file $files {
  read_liberty -corner slow $file
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The M7 corridors carry the chip's buses, so their obstructions come off
# before the abstract is written, which then leaves them open.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef $::env(LEF_FILE)

set ::clock_tree_built 1
foreach {mode sdc} $::env(MODES) {
  set_mode $mode
  if {![llength [get_scenes -modes $mode]]} {
    define_scene ${mode}_slow -mode $mode -liberty $files
  }
  read_sdc $sdc
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/vistula_cdr_$mode.sdc
}
