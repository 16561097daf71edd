# After the floorplan: M7 corridors for the chip's buses, then scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# M7 corridors
# Three vertical corridors, each a ninth of the core width, centred at 1/6,
# 1/2 and 5/6 of it, carry the chip's buses: the block puts no M7 there.
set m7 [[ord::get_db_tech] findLayer M7]
set core_width [expr {[$core xMax] - [$core xMin]}]
foreach centre {0.16666667 0.5 0.83333333} {
  set middle [expr {[$core xMin] + $centre * $core_width}]
  set x1 [expr {round($middle - $core_width / 18.0)}]
  set x2 [expr {round($middle + $core_width / 18.0)}]
  odb::dbObstruction_create $block $m7 $x1 [$die yMin] $x2 [$die yMax]
}

# Scan flops
# Every DFFHQN becomes the SDFH of its size and threshold. The reset
# synchronizers and the divider have asynchronous resets, which no scan flop
# has, so they keep their cells and stay out of the chains. SI is tied to the
# flop's own output until the chains are stitched after global placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} { utl::error FLW 901 "No SDFHx${size} for [$inst getName]." }
  # The scan flop has more pins, so it replaces the flop as a new instance
  # under the same name.
  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $instance_name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_qn"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $output
  incr swapped
}
utl::info FLW 903 "Swapped $swapped flops for scan flops."
