# Timing view of the routed block at one corner (CORNER: slow or fast)
# Only that corner's libraries are loaded: with both, the fast view takes the
# slow clock-to-output. The constraints have no driving cells, which the
# model would otherwise count into every arc.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $::env(CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The clocks' source latency lies outside the block.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vistula_cdr_$::env(CORNER) $::env(LIBERTY_FILE)
