Run 052: releases 1.3 and 3.2 with the loop repair, signed off at one commit
============================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
e017fdc with an empty build folder. The call built both layouts from the
patched RTL with the rounded integral step and the lock monitor, then ran the
sign-off command, the own checks and the hand-off for release 1.3
(signoff/vistula_cdr_capture.toml) and then for release 3.2
(signoff/vistula_cdr_compact_capture.toml). It took 186 min, with CI and
model runs beside it, and exited 0. Working builds of the same RTL had
passed slack, electrical and
crossings on both layouts first (setup +22.5 and +14.9 ps).

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 3481 s
   PASS  gatesim      24 of 24 items passed, 4280 s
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
   PASS  mutants      2 of 2 items passed, 2783 s
   PASS  gatesim      24 of 24 items passed, 3814 s
   SIGNOFF PASS vistula_cdr_compact_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OWN PASS compact_capture_scan_flush
   OWN PASS compact_capture_xcheck
   OWN PASS compact_capture_latency
   OWN PASS compact_capture_clock_reports
   OWN PASS compact_capture_check_floorplan
   OWN PASS compact_capture_equiv
   CAPTURE SIM PASS: 5 patterns, no unknown outside the 1152 listed flops, and all 1152 unknown in pattern banks
   OWN PASS compact_capture_sim_final
   OWN PASS compact_capture_reset_cones
   COMPACT CAPTURE HANDOFF PASS

Figures
-------

=====================================  ====================  ====================
Figure (sign-off unless named)         Release 1.3           Release 3.2
=====================================  ====================  ====================
setup, func SS                         +22.5 ps              +14.9 ps
hold, func FF / shift FF               +6.8 / +6.8 ps        +8.7 / +9.6 ps
capture setup, SS / FF                 +3.05 / +3.90 ns      +3.23 / +3.99 ns
capture hold, SS / FF                  +22.1 / +6.8 ps       +23.5 / +9.6 ps
placed cells                           82,815                82,802
static drop, VDD                       0.98%                 1.13%
power on the workload, TT              33.3 mW               33.1 mW
clk insertion, SS (own reports)        289.8 ps              290.6 ps
worst tree-pin slew, SS (own reports)  59.2 ps               55.6 ps
mutants caught (all / control)         28 of 30 / 20 of 20   28 of 30 / 20 of 20
=====================================  ====================  ====================

Against run 048, the least setup margin of 1.3 rose from +16.4 to +22.5 ps
and stays on the loop's update path (``integral_step`` to ``next_jump``),
which the change does not touch. The new logic adds 1,183 placed cells to
1.3 and 1,064 to 3.2. The final DEFs are 1.3 748dfd2f… and 3.2 037dc184….

The sign-off command's mutation test left one more mutant alive than in run
048: mutant 14 forces bit 7 of the marginal band in one slot's upper compare,
which no record of the testbench can see, because no marginal count changes
an output there. Commit aca6887, after this run, adds ``make marginal``, a
unit bench of the phase detector's marginal count, which fails on that kind
of mutant and on ten others; the command's own test runs the testbench only
and will still count it as surviving.

Mutant 0's proof (``tools/proofs/mutant0.sh formal``) passed on this RTL:
loop task 22 s, phase 3 s, step 864 s. Its equivalence step was not rerun.

Not run: the release bars (``--release``) of either configuration.
