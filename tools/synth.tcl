# Synthesis of vistula_cdr: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# Libraries at the slow corner
# LVT comes first: it sets the units and is the only one that keeps flops,
# because SLVT flops would spend the SLVT share and RVT flops add clock-to-output
# on every path.
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Cells
# DFFHQx4 and the falling-edge flops have no scan twin the layout can swap in,
# and scan flops themselves are put in after the floorplan. The full-adder and
# majority cells are barred too, because sums built from them came out as ripple
# chains: 165 ps short of the clock after placement, where sums without them at
# high effort met it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL FAx1* MAJ*}

# Design
read_rtl -top vistula_cdr {*}$rtl_files

# Registers
# Every register of the RTL stays under its own name and polarity, so that the
# sign-off check and the equivalence check find them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those that are always open.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Synthesis builds every path to just meet the clock, and placement then
# spreads it by 15 to 30 ps either way. Aiming at 90% of the period left the
# core's worst placed endpoint at +48 ps for 0.5% more area.
set_layout_estimate -figures {aim 0.9}

# The stages guide the equivalence check from the RTL to the placed netlist,
# which does not finish without them. They leave the netlist unchanged.
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 10 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/vistula_cdr.v
