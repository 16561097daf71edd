# Congestion map of a placed DEF: the RUDY estimate of routing demand from
# each net's box, over the cells with the supply nets hidden

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

gui::show "
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Heat Maps/Estimated Congestion (RUDY)} visible true
  gui::set_heatmap RUDY ShowLegend 1
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
" false
