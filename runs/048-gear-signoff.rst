Run 048: releases 1.3 and 3.2 signed off at one commit
=======================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
a26e5d9 with an empty build folder. The call built both layouts from the
patched RTL, then ran the sign-off command, the own checks and the hand-off
for release 1.3 (signoff/vistula_cdr_capture.toml) and then for release 3.2
(signoff/vistula_cdr_compact_capture.toml). It took 156 min, 54 and 55 of
them in the gate-level runs, and exited 0. Run 046 at commit f699504 had
passed everything but 3.2's capture simulation, whose pattern generator
commit 9606765 mended (run 047). This run is the one that shows every check
of both releases passing at one commit.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 2622 s
   PASS  gatesim      24 of 24 items passed, 3264 s
   SIGNOFF PASS vistula_cdr_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OWN PASS capture_scan_flush
   OWN PASS capture_xcheck
   OWN PASS capture_latency
   OWN PASS capture_clock_reports
   OWN PASS capture_check_floorplan
   OWN PASS capture_equiv
   CAPTURE SIM PASS: 5 patterns, no unknown outside the 1152 listed flops, and all 1152 unknown in pattern banks
   OWN PASS capture_sim_final
   OWN PASS capture_reset_cones
   CAPTURE HANDOFF PASS
   PASS  mutants      2 of 2 items passed, 2579 s
   PASS  gatesim      24 of 24 items passed, 3328 s
   SIGNOFF PASS vistula_cdr_compact_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OWN PASS compact_capture_scan_flush
   OWN PASS compact_capture_xcheck
   OWN PASS compact_capture_latency
   OWN PASS compact_capture_clock_reports
   OWN PASS compact_capture_check_floorplan
   OWN PASS compact_capture_equiv
   capture_patterns: 5 patterns of 1117 shifts (random1, random2, random3, random4, banks), 97 load bits set for the X conditions of 12 banks, bank 4 idle by an empty queue
   CAPTURE SIM PASS: 5 patterns, no unknown outside the 1152 listed flops, and all 1152 unknown in pattern banks
   OWN PASS compact_capture_sim_final
   OWN PASS compact_capture_reset_cones
   COMPACT CAPTURE HANDOFF PASS

The final DEFs (1.3 49560936…, 3.2 5957645a…), the layout pictures and the
3.2 mask list (88ce2462…) are byte for byte those of runs 045 to 047, and
runs/signoff.csv came out unchanged, so every figure of run 046 stands:

=====================================  ====================  ====================
Figure (sign-off unless named)         Release 1.3           Release 3.2
=====================================  ====================  ====================
setup, func SS                         +16.4 ps              +13.6 ps
hold, func FF / shift FF               +7.9 / +7.9 ps        +9.4 / +9.4 ps
capture setup, SS / FF                 +3.37 / +4.03 ns      +3.55 / +4.11 ns
capture hold, SS / FF                  +22.9 / +7.9 ps       +26.5 / +9.4 ps
placed cells                           81,632                81,738
static drop, VDD                       0.98%                 1.13%
power on the workload, TT              33.0 mW               32.9 mW
=====================================  ====================  ====================

Not run: the release bars (``--release``) of either configuration. The loop
gear's unit bench and the lemmas of mutant 0's proof (run 049) came after this
commit. They add a make rule, its bad-input tests and a CI target, and change
no RTL, constraint, layout script or sign-off configuration.
