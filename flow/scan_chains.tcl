# Scan chains, stitched by location after global placement
# Chains 0 to 12 run on clk, 13 on clk_div2, 14 on clk_div4 and 15 on pclk, so
# that each chain stays within one clock tree and needs no lockup latch. SDFH
# has QN only, so every stage inverts.

set block [ord::get_db_block]
set chain_clocks [concat [lrepeat 13 clk] clk_div2 clk_div4 pclk]

# Scan flops by clock, with their centres
set flops [dict create]
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
  set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 920 "Scan flop [get_full_name $cell] is clocked by [llength $clocks] clocks."
  }
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  dict lappend flops [get_name $clocks] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops as a U: north along the west half, back south along the east
# half, so that a chain starts and ends near its pins on the south edge.
proc u_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $west $east] {lindex $flop 0}]
}

# Clock of the flop that drives a flop's D pin directly, if any
proc feeding_clock {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} { return "" }
    set clocks [get_property [sta::db_to_sta_pin $clock_pin] clocks]
    return [lmap clock $clocks {get_name $clock}]
  }
  return ""
}

# Split clk's flops into 13 strips of equal count, west to east
set strips {}
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
for {set strip 0} {$strip < 13} {incr strip} {
  set first [expr {$strip * $count / 13}]
  set last [expr {($strip + 1) * $count / 13 - 1}]
  lappend strips [lrange $clk_flops $first $last]
}
lappend strips [dict get $flops clk_div2] [dict get $flops clk_div4] [dict get $flops pclk]

# A buffer at a scan port, placed at the pin
proc port_buffer {name input output bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Removes a tie, or a buffer and the tie behind it
proc remove_driver {inst} {
  set behind {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { lappend behind [$driver getInst] }
      }
    }
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
    utl::error FLW 922 "A scan output is driven by $master [$inst getName]."
  }
  odb::dbInst_destroy $inst
  foreach driver $behind {
    set loads 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    if {$loads == 0} { remove_driver $driver }
  }
}

# Stitch
set chain 0
foreach strip $strips clock $chain_clocks {
  set order [u_order $strip]

  # No chain ends on a synchronizer's first stage. The synchronizers of a
  # domain sit together, so the nearest flop fed from its own domain is moved
  # to the end.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $order $index]
    set feeding [feeding_clock $candidate]
    set first_stage [string match {*_sync.stage*} [$candidate getName]]
    if {!$first_stage && ($feeding eq "" || $feeding eq $clock)} { break }
  }
  if {$index >= 0 && $index < [llength $order] - 1} {
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
  }

  # Input port to the first SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $port_net
  }
  port_buffer "scan_in_${chain}_buffer" $port_net $source $scan_in

  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # Last QN to the output port, in place of the tie that held it low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { remove_driver [$iterm getInst] }
  }
  port_buffer "scan_out_${chain}_buffer" $source $port_net $scan_out

  utl::info FLW 921 "Scan chain $chain on $clock: [llength $order] flops."
  incr chain
}

# Buffers on the test controls, which port buffering leaves out because they
# are held by case analysis
foreach port {scan_en scan_mode} {
  insert_buffer -net [get_name [get_nets -of_objects [get_ports $port]]] \
      -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# The port and control buffers made here join the supply nets like every other cell
global_connect
