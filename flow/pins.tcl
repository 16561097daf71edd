# Pin placement, by side, from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_llx [expr {[$die xMin] / double($dbu)}]
set die_lly [expr {[$die yMin] / double($dbu)}]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Spreads pins evenly, in the order given, along a span of the die edge from
# one point to another.
proc spread_pins {names layer from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set count [llength $names]
  set index 0
  foreach name $names {
    set share [expr {($index + 0.5) / $count}]
    set location [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

set macro_height 0.0
set macro_row_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    set macro_row_width [expr {6 * [$master getWidth] / double($dbu) + 30.0}]
  }
}

# West: sample stream over the whole edge
spread_pins [concat [ports smp_data*] [ports smp_valid] [ports smp_ready]] M4 \
    [list $die_llx [expr {$core_lly + 2}]] [list $die_llx [expr {$core_ury - 2}]]

# East: edge-time stream in the band between the macro rows
spread_pins [concat [ports edg_data*] [ports edg_valid] [ports edg_ready]] M4 \
    [list $die_urx [expr {$core_lly + $macro_height + 4}]] \
    [list $die_urx [expr {$core_ury - $macro_height - 4}]]

# North: clocks and resets at the centre, above the clock root, with APB west of them
spread_pins {pclk presetn clk rst_n scan_clk} M5 \
    [list [expr {$centre_x - 2.5}] $die_ury] [list [expr {$centre_x + 2.5}] $die_ury]
set apb [concat [ports paddr*] [ports psel] [ports penable] [ports pwrite] [ports pwdata*] \
                [ports prdata*] [ports pready] [ports pslverr]]
spread_pins $apb M5 [list [expr {$centre_x - 3.0 - 0.6 * [llength $apb]}] $die_ury] \
    [list [expr {$centre_x - 3.0}] $die_ury]

# South: each chain's input beside its output, west of the south macro row
set scan {}
foreach input [ports scan_in*] output [ports scan_out*] { lappend scan $input $output }
lappend scan scan_mode scan_en
spread_pins $scan M5 [list [expr {$die_llx + 4}] $die_lly] \
    [list [expr {$die_urx - $macro_row_width - 4}] $die_lly]
