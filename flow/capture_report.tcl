# Capture-mode endpoints by class and the scan_en network, one corner a session

proc fail {message} {
  puts stderr "capture_report: $message"
  exit 1
}

foreach name {CORNER DEF_FILE SDC_FILE SPEF_FILE REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DEF_FILE SDC_FILE SPEF_FILE} {
  if {![file readable $::env($name)]} { fail "cannot read $name $::env($name)" }
}
switch $::env(CORNER) {
  slow { set lib_corner SS }
  fast { set lib_corner FF }
  default { fail "unknown corner $::env(CORNER) (slow or fast)" }
}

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

# Layout, constraints and extracted parasitics
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Endpoint classes
# An endpoint's slack is the worst of the paths that end at it. SI pins are
# listed apart from the functional D pins, since the chains shift through them.
proc endpoint_class {master pin} {
  if {[string match SDF* $master]} {
    switch $pin { SE { return scan_enable } SI { return scan_input } D { return functional_d } }
  } elseif {[string match ICG* $master]} {
    switch $pin { SE { return gate_test_input } ENA { return functional_d } }
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    if {$pin eq "D"} { return functional_d }
  } elseif {$master eq "fakeregfile_128x64"} {
    return macro_pin
  }
  return ""
}

set classes {scan_enable gate_test_input functional_d scan_input macro_pin port}
foreach class $classes {
  foreach side {setup hold} {
    set count($class,$side) 0
    set failing($class,$side) 0
    set worst($class,$side) ""
    set worst_pin($class,$side) ""
  }
}

set bounds {0 5 10 20 50}
foreach bound $bounds { set below($bound) 0 }

proc record {class pin setup hold} {
  if {$class in {scan_enable gate_test_input} && $hold ne ""} {
    foreach bound $::bounds {
      if {$hold < $bound} { incr ::below($bound) }
    }
  }
  foreach side {setup hold} slack [list $setup $hold] {
    if {$slack eq "" || $slack > 1e20 || $slack < -1e20} continue
    incr ::count($class,$side)
    if {$slack < 0} { incr ::failing($class,$side) }
    if {$::worst($class,$side) eq "" || $slack < $::worst($class,$side)} {
      set ::worst($class,$side) $slack
      set ::worst_pin($class,$side) $pin
    }
  }
}

foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set class [endpoint_class $master [get_property $pin lib_pin_name]]
    if {$class eq ""} continue
    if {[sta::is_clock $pin]} continue
    record $class [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]
  }
}
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  record port [get_full_name $port] [get_property $pin slack_max] [get_property $pin slack_min]
}

# scan_en network
# The buffers and inverters from the port to the pins that it enables.
set port_net [[ord::get_db_block] findNet scan_en]
if {$port_net eq "NULL"} { fail "no net scan_en" }
set pending [list $port_net]
set sinks {}
set buffers 0
set depth($port_net) 0
set levels 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $name]} {
      incr buffers
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set next [$out getNet]
        set depth($next) [expr {$depth($net) + 1}]
        if {$depth($next) > $levels} { set levels $depth($next) }
        lappend pending $next
      }
    } else {
      lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $depth($net)]
    }
  }
}
if {![llength $sinks]} { fail "scan_en drives nothing" }

# Arrivals count from the port's own arrival.
set first_load [lindex [$port_net getITerms] 0]
set port_pin [get_pins [[$first_load getInst] getName]/[[$first_load getMTerm] getName]]
set port_max [get_property $port_pin arrival_max_fall]
set port_min [get_property $port_pin arrival_min_fall]
set latest ""
set earliest ""
set slew_worst 0
foreach sink $sinks {
  lassign $sink name level
  set pin [get_pins $name]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $slew_worst} { set slew_worst $slew; set slew_pin $name }
  if {$latest eq "" || $late > $latest} { set latest $late; set latest_pin $name; set latest_slew $slew; set latest_level $level }
  if {$earliest eq "" || $early < $earliest} { set earliest $early; set earliest_pin $name; set earliest_level $level }
}

# Report
set out [open $::env(REPORT_FILE) w]
puts $out "corner\t$lib_corner"
puts $out "layout\t$::env(DEF_FILE)"
puts $out "parasitics\t$::env(SPEF_FILE)"
puts $out "class\tendpoints\tsetup_worst_ps\tsetup_failing\thold_worst_ps\thold_failing\thold_worst_pin"
foreach class $classes {
  set cells [list $class $count($class,hold)]
  foreach side {setup hold} {
    lappend cells [expr {$worst($class,$side) eq "" ? "-" : [format %.1f $worst($class,$side)]}] $failing($class,$side)
  }
  lappend cells [expr {$worst_pin($class,hold) eq "" ? "-" : $worst_pin($class,hold)}]
  puts $out [join $cells \t]
}
puts $out "scan_en_hold_below_ps\t[join [lmap bound $bounds { format "%s:%s" $bound $below($bound) }] \t]"
puts $out "scan_en_sinks\t[llength $sinks]"
puts $out "scan_en_buffers\t$buffers"
puts $out "scan_en_levels\t$levels"
puts $out "scan_en_latest\t[format %.1f [expr {$latest - $port_max}]]\t$latest_pin\tslew [format %.1f $latest_slew]\tlevel $latest_level"
puts $out "scan_en_earliest\t[format %.1f [expr {$earliest - $port_min}]]\t$earliest_pin\tlevel $earliest_level"
puts $out "scan_en_slew_worst\t[format %.1f $slew_worst]\t$slew_pin"
close $out

report_checks -path_delay min -through [get_ports scan_en] -group_path_count 5 -fields {slew cap fanout} -digits 1
