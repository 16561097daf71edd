Run 007: the first whole sign-off, and the chain end on a synchronizer
=====================================================================

The restaged RTL went from a fresh build folder to GDS in one call of
``make final`` (six minutes on eight threads), and the whole sign-off ran on
that layout in both modes at SS, TT and FF with extracted parasitics.

Two faults of the back end stopped the way there and were fixed first. The
global-route stage stopped when the router wrote no congestion report, which
it does only where an edge overflows. The tap buffer at each bank gate had the
same name as its output net, so the sign-off command could not read the final
netlist::

    ERROR: Cannot add cell `\g_bank[0].u_bank.u_ram.u_macro_clock_tap' because
    a signal with the same name was already created

Results of the whole run (checks that had finished when this record was
written; the rest are in the README's status):

==========  ======  ===============================================
check       result  figure
==========  ======  ===============================================
slack       pass    42 of 42 items, both modes, SS and FF
electrical  pass    13 of 13
corners     pass    11 of 11
parasitics  pass    3 of 3
lvs         pass    7 of 7
drc         pass    3 of 3
routing     pass    6 of 6, no router marker, open or short
equiv, rtl  pass    6 of 6, 7 of 7
bench       pass    17 of 17 (ui_per_cycle 4.00, loop latency 10)
coverage    pass    lines and branches over 90%
power       pass    4 of 4
crossings   fail    878 crossings unlisted; then one chain end
==========  ======  ===============================================

The crossings were not yet listed in the configuration. Once they were, the
check, run on its own, found one real fault::

    fail synchroniser/u_advance.engine_ready: u_resets.engine_hold to
    u_resets.u_engine_seen_sync.stage: stage 1 of 2 must feed one flip-flop of
    its own clock and nothing else, and feeds scan_out[15]

The pclk chain ended on the first stage of a synchronizer. The stitching
script swapped the last flop with the one before it when the last was a first
stage, but the pclk synchronizers sit together, so the swap landed on another
first stage, and the test for a first stage missed flops whose D pin is driven
through a buffer. It now walks back to the nearest flop that is not a first
stage (by its clock and by its name) and moves that flop to the end. The
layout rebuilt with that change (setup +15.5 ps, hold +6.8 ps at the flow's
own report, no router violation) passed crossings, 7 of 7 items. The other
checks were not run again on the rebuilt layout, which differs only in the
order at the end of the pclk chain.
