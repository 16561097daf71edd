# Before the clock tree: macro clock pins off the tree, clock wire values

# Macro clock pins
# The tree builder would put the 24 macro clock pins on a macro tree of their
# own, clocked apart from the bank registers. They are disconnected here and
# hung on drivers after their bank gates once the tree is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![sta::is_clock [sta::db_to_sta_pin $iterm]]} continue
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { set gate [[$driver getInst] getName] }
    }
    if {$gate eq ""} { utl::error FLW 940 "No driver on the clock of [$inst getName]." }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $gate]
    $iterm disconnect
  }
}
utl::info FLW 941 "Took [llength $::macro_clock_pins] macro clock pins off the tree."

# Clock wires
# The platform prices clock wires at 51 ohm/um; the trunks and leaves run on
# M4 to M7, at about 19.
set_wire_rc -clock -layer M5
