# Picture of a layout from its DEF: cells, macros and signal routing, with
# the supply nets hidden

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
" false
