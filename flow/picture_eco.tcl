# Picture of an ECO's layout from its DEF, with the cells that the ECO added
# highlighted and the supply nets hidden

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# Added cells from the ECO's record. Brackets would be read as a pattern, so
# they match any character.
set added {}
set record [open $::env(MARK_CELLS)]
foreach line [split [read $record] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "added"} { lappend added [string map {\\[ ? \\] ? [ ? ] ?} [lindex $fields 1]] }
}
close $record
if {![llength $added]} { error "$::env(MARK_CELLS) lists no added cells" }

gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Clock} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  foreach name {$added} { select -type Inst -name \$name -highlight 0 }
  gui::fit
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
" false
