# Clock latencies, crossing flops and crossing paths of one corner, for checks/clock_summary.py

set started [clock seconds]
proc step {name} {
  puts "clock_report: $name, [expr {[clock seconds] - $::started}] s"
}

proc fail {message} {
  puts stderr "clock_report: $message"
  exit 1
}

foreach name {CORNER DEF_FILE SDC_FILE REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CORNER)
foreach name {DEF_FILE SDC_FILE} {
  if {![file readable $::env($name)]} { fail "cannot read $name $::env($name)" }
}
switch $corner {
  slow { set lib_corner SS }
  fast { set lib_corner FF }
  default { fail "unknown corner $corner (slow or fast)" }
}
file mkdir $::env(REPORT_DIR)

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
# The macro has a typical view only.
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Layout, constraints and parasitics
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef ""
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} { set spef $::env(SPEF_FILE) }
if {$spef ne "" && [file readable $spef] && [file mtime $spef] >= [file mtime $::env(DEF_FILE)]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  if {$spef ne "" && [file readable $spef]} { append parasitics " ($spef is older than the layout)" }
}

step "read, parasitics $parasitics"

set report [open $::env(REPORT_DIR)/clock_$corner.txt w]
puts $report "corner $corner"
puts $report "layout $::env(DEF_FILE)"
puts $report "parasitics $parasitics"
set domains {clk clk_div2 clk_div4 pclk}
foreach clock $domains {
  if {[llength [get_clocks -quiet $clock]] != 1} { fail "the constraints define no clock $clock" }
  puts $report "period $clock [format %.2f [get_property [get_clocks $clock] period]]"
}

# Register clock pins by domain
# Latencies are those of the rising edge, midway between early and late
# arrival, as the sign-off port budgets count them. Registers that drive a
# generated clock (the divider) belong to its tree, not to a domain.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { fail "no clock arrival at [get_full_name $pin]" }
  return [expr {($early + $late) / 2.0}]
}

set tree_registers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach start [get_fanin -to [get_property $clock sources] -startpoints_only -flat -trace_arcs all] {
    if {[get_property $start is_register_clock]} { lappend tree_registers [get_full_name [$start instance]] }
  }
}

set domain_of [dict create]
set clock_pins [dict create]
set sinks [dict create]
foreach clock $domains {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set instance [$pin instance]
    if {[lmap other [get_property $pin clocks] { get_name $other }] ne [list $clock]} continue
    if {[get_full_name $instance] in $tree_registers} continue
    dict set domain_of [get_full_name $instance] $clock
    dict lappend clock_pins [get_full_name $instance] $pin
    lappend pins $pin
  }
  if {![llength $pins]} { fail "no register on $clock" }
  dict set sinks $clock $pins
}

set macro_pins {}
foreach instance [get_cells -filter "is_macro == 1"] {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { fail "macro pin [get_full_name $pin] is clocked by [llength $clocks] clocks" }
    dict set domain_of [get_full_name $instance] [lindex $clocks 0]
    dict lappend clock_pins [get_full_name $instance] $pin
    lappend macro_pins $pin
  }
}

foreach clock $domains {
  set count 0
  set mean 0.0
  set low ""
  set high ""
  foreach pin [dict get $sinks $clock] {
    set latency [latency $pin]
    incr count
    set mean [expr {$mean + $latency}]
    if {$low eq "" || $latency < [lindex $low 0]} { set low [list $latency [get_full_name $pin]] }
    if {$high eq "" || $latency > [lindex $high 0]} { set high [list $latency [get_full_name $pin]] }
  }
  puts $report [format "domain %s registers %d mean %.1f earliest %.1f %s latest %.1f %s" \
                  $clock $count [expr {$mean / $count}] {*}$low {*}$high]
}
# The divider flops sit early on clk, ahead of the divided trees that start at
# them, so they would dominate a plain spread of clk's arrivals. They are kept
# out of clk's skew only if every timed path from them ends on another of them.
foreach name [lsort -unique $tree_registers] {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  if {[llength $pin] != 1} { fail "divider flop $name has [llength $pin] clock pins" }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set outside 0
  foreach end [find_timing_paths -from $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    set instance [[$end pin] instance]
    if {$instance eq "NULL" || [get_full_name $instance] ni $tree_registers} { incr outside }
  }
  puts $report [format "tree_register %s %s latency %.1f paths_outside %d" \
                  [join $clocks ,] [get_full_name $pin] [latency $pin] $outside]
}
foreach pin $macro_pins {
  puts $report [format "macro_pin %s %s latency %.1f" \
                  [dict get $domain_of [get_full_name [$pin instance]]] [get_full_name $pin] [latency $pin]]
}

step "domains measured"

# Port registers
# Registers on the paths of ports timed on clk, against the mean arrival that
# the port budgets count from. Reset ports carry only a maximum delay and are
# left out.
set clk_mean [mean_clock_arrival clk]
puts $report [format "mean_arrival clk %.1f" $clk_mean]
set port_registers [dict create]
set ends [find_timing_paths -from [all_inputs] -to [get_clocks clk] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  if {[$end is_path_delay] || [$end is_unconstrained]} continue
  set instance [[$end pin] instance]
  if {$instance eq "NULL"} continue
  set clock_pin [get_pins -of_objects $instance -filter "is_register_clock == 1"]
  if {[llength $clock_pin] == 1} { dict set port_registers [get_full_name $clock_pin] $clock_pin }
}
set ends [find_timing_paths -from [get_clocks clk] -to [all_outputs] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1]
foreach end $ends {
  if {[$end is_path_delay] || [$end is_unconstrained]} continue
  set start [[[$end path] start_path] pin]
  if {[sta::is_clock $start]} { dict set port_registers [get_full_name $start] $start }
}
if {![dict size $port_registers]} { fail "no register on a port path of clk" }
dict for {name pin} $port_registers {
  set latency [latency $pin]
  puts $report [format "port_register clk %s latency %.1f offset %.1f" $name $latency [expr {$latency - $clk_mean}]]
}

step "port registers measured"

# Crossing flops
# Found by structure, so that a path that an exception removes from timing
# still counts. clk_div2 and clk_div4 are small, so every search starts or
# ends on their side.
proc domain {pin} {
  set instance [$pin instance]
  if {$instance eq "NULL" || $instance eq ""} { return "" }
  set name [get_full_name $instance]
  if {[dict exists $::domain_of $name]} { return [dict get $::domain_of $name] }
  return ""
}

set synchronous {clk clk_div2 clk_div4}
foreach from $synchronous {
  foreach to $synchronous {
    if {$from eq $to} continue
    set senders [dict create]
    set receivers [dict create]
    if {$to ne "clk"} {
      foreach data [all_registers -rise_clock $to -data_pins] {
        set found 0
        foreach start [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] {
          if {[domain $start] eq $from} {
            dict set senders [get_full_name [$start instance]] 1
            set found 1
          }
        }
        if {$found} { dict set receivers [get_full_name [$data instance]] 1 }
      }
    } else {
      foreach output [all_registers -rise_clock $from -output_pins] {
        if {[domain $output] ne $from} continue
        set found 0
        foreach end [get_fanout -from $output -endpoints_only -flat -trace_arcs enabled] {
          if {[domain $end] eq $to} {
            dict set receivers [get_full_name [$end instance]] 1
            set found 1
          }
        }
        if {$found} { dict set senders [get_full_name [$output instance]] 1 }
      }
    }
    foreach role {sender receiver} names [list $senders $receivers] {
      foreach name [lsort [dict keys $names]] {
        foreach pin [dict get $clock_pins $name] {
          puts $report [format "crossing_%s %s %s %s latency %.1f" $role $from $to [get_full_name $pin] [latency $pin]]
        }
      }
    }
  }
}

step "crossing flops found"

# SLVT share of the cells with a logic function (taps, fill and decaps have none)
set cells 0
set slvt 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts $report [format "slvt %d cells %d" $slvt $cells]

# Slew at every pin of the clock trees: register and macro clock pins, and the
# pins of the tree's buffers, gates and muxes
set worst_slew [dict create]
proc worse_slew {class pin} {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { fail "no slew at clock pin [get_full_name $pin]" }
  if {![dict exists $::worst_slew $class]} { dict set ::worst_slew $class [list 0 -1.0 ""] }
  lassign [dict get $::worst_slew $class] count worst where
  incr count
  if {$slew > $worst} { set worst $slew; set where [get_full_name $pin] }
  dict set ::worst_slew $class [list $count $worst $where]
}
# The macros are found as blocks of the layout, since their Liberty does not
# mark them as macros.
set blocks [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} { dict set blocks [string map {\\ {}} [$instance getName]] 1 }
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  if {[dict exists $blocks [get_full_name [$pin instance]]]} {
    worse_slew macro $pin
  } else {
    worse_slew [expr {[get_property $pin is_register_clock] ? "register" : "tree"}] $pin
  }
}
foreach class {register macro tree} {
  if {![dict exists $worst_slew $class]} { fail "no $class pin on the clock trees" }
  lassign [dict get $worst_slew $class] count worst where
  puts $report [format "slew %s pins %d worst %.1f %s" $class $count $worst $where]
}
close $report

# Every path between the synchronous domains
# One path to each endpoint, setup and hold, with the launch and capture edges
# written out so that a multicycle path shows in its edges.
set paths_file $::env(REPORT_DIR)/crossing_paths_$corner.txt
set paths [open $paths_file w]
puts $paths "Paths between clk, clk_div2 and clk_div4 at the $corner corner, worst path to each endpoint"
puts $paths "Layout $::env(DEF_FILE), parasitics $parasitics"
close $paths
foreach from $synchronous {
  foreach to $synchronous {
    if {$from eq $to} continue
    foreach {check delay} {setup max hold min} {
      set paths [open $paths_file a]
      puts $paths "\n=== $check from $from to $to\n"
      close $paths
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -format full_clock_expanded -digits 2 >> $paths_file
    }
  }
}
step "paths reported"
