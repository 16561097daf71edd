Run 045: the layouts of the loop repair, and capture in the last fixes
======================================================================

``make full_final compact_final`` on the RTL with the tracking gear (commit
cdf5e3a), then ``signoff run --only slack,crossings,electrical`` on each
final layout. The full-size layout passed all three. The compact one failed
electrical and capture hold:

.. code-block:: none

   FAIL  electrical   16 of 19 items passed, 545 s
           fail slew/capture/SS: 15 pins over; worst g_bank[5].u_bank.above_step[0]$_DFF_P_/SE 0.3761 ns (at most 0.32)
   FAIL  slack        57 of 60 items passed, 548 s
           fail hold/capture/FF: -0.017351 ns (at least 0), scan_en to g_bank[6].u_bank.below_count[12]$_DFFE_PP_/SE

Both sit on the ``scan_en`` tree. Tracing it back from the first pin gave the
port buffer, an INVx4 and a BUFx3 from placement's repair, and an INVx1 that
drove 14 enable pins and five more buffers of the tree, at 389 ps of slew.
The flow repairs in func and shift, where ``scan_en`` is a constant, so no
repair stage ever saw this net's slew or its hold at the enable pins. The
stage's own timing with the capture constraints loaded showed the 15 misses
and bank 6 at -16.5 ps, and none in func or shift. The compact layout of
run 041 had met both.

The last fixes (``flow/route_fix.tcl``) now load capture as a third mode,
count slew and capacitance misses in every mode, and run ``repair_design`` in
a round that finds one, before the setup and hold fixes of that round. On the
compact layout:

.. code-block:: none

   round 1: worst setup 4.9 ps, worst hold -16.5 ps; 1 endpoints under 5 ps setup, 37 under 10 ps hold; 45 slew or capacitance misses
   round 1: 16 cells added, 2 resized, 0 moved; 35 nets routed again
   round 2: worst setup 5.1 ps, worst hold 10.1 ps; 0 endpoints under 5 ps setup, 0 under 10 ps hold; 0 slew or capacitance misses

The full-size layout had nothing to fix (worst hold 8.1 ps against its target
of 4) and came out unchanged. Sign-off's trial on the new compact layout:

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 367 s
   PASS  slack        60 of 60 items passed, 369 s
   figures: period_ns=0.88889 setup_slack_ns=0.013564 hold_slack_ns=0.009382

==========================  ===============  ===============
Compact layout              Before the fix   After
==========================  ===============  ===============
Slew misses (capture, SS)   15               0
Capture hold, FF            -17.4 ps         met
Least setup (sign-off)      met              +13.6 ps
Least hold (sign-off)       -19.9 ps         +9.4 ps
==========================  ===============  ===============

The own clock reports hold the trees to 60 ps of slew in func and shift only,
as before; the ``scan_en`` tree is a data net there and is judged by
sign-off's electrical check.
