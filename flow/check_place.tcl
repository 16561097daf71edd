# Placed-layout checks for CI, one mode a run: every endpoint constrained,
# every constraint matching an object, macros legal, every supply pin on its net

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if {![string match *DFFHQN*X* $file]} { read_liberty $file }
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB_FILE)

set failures {}

# Constraints that match nothing
# get_* on a missing name only warns, so every lookup of the SDC is wrapped
# and an empty result counts as a failure.
set ::empty_matches {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command _orig_$command
  proc $command {args} [string map [list CMD $command] {
    set result [_orig_CMD {*}$args]
    if {[llength $result] == 0} {
      lappend ::empty_matches "CMD $args"
    }
    return $result
  }]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach match $::empty_matches {
  puts "FAIL $::env(SDC_FILE): matches nothing: $match"
  lappend failures sdc
}

# Unconstrained endpoints, unclocked registers, orphan generated clocks
set setup_report $::env(CHECK_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $setup_report
set handle [open $setup_report]
set setup_lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $setup_lines {
  if {[string trim $line] ne ""} {
    puts "FAIL check_setup: $line"
    lappend failures constrained
  }
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] is not placed inside the core"
    lappend failures macro
  }
  foreach other [$block getInsts] {
    if {$other == $inst || ![[$other getMaster] isBlock]} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "FAIL macro [$inst getName] overlaps [$other getName]"
      lappend failures macro
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  lappend failures placement
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      lappend failures supply
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL check_power_grid $net: $message"
    lappend failures supply
  }
}

if {[llength $failures] > 0} {
  puts "CHECK FAIL: [lsort -unique $failures]"
  exit 1
}
puts "CHECK PASS"
