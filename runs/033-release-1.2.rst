Run 033: release 1.2
====================

``make signoff_capture SIGNOFF_ARGS=--release`` from a clean checkout of
commit 22246a8 with an empty build folder. 22246a8 adds to bb0e06c, run 032's
commit, only run records, the recorded figures and a document fix. The call
rebuilt 1.0's and 1.1's layouts and the capture ECO and took 58 min. Its final
DEF equals runs 030 to 032 (723ebf63…).

.. code-block:: none

   PASS  frozen       5 of 5 items passed, 210 s
   PASS  mutants      2 of 2 items passed, 1723 s
   PASS  gatesim      24 of 24 items passed, 2531 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vistula_cdr_capture: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OWN PASS capture_scan_flush
   OWN PASS capture_xcheck
   OWN PASS capture_latency
   OWN PASS capture_clock_reports
   OWN PASS capture_check_floorplan
   OWN PASS capture_equiv
   OWN PASS capture_sim_final
   CAPTURE HANDOFF PASS

The release bars held with nothing open, and every figure lay within 2% of
run 032's record. The hand-off's manifest names commit 22246a8 and lists the
capture constraints and the mask list (1,152 flops) beside 1.1's views.

From a second clean checkout of 22246a8, ``make released_defs`` rebuilt the
final DEFs of 1.0, 1.1, 2.0 and 3.0 and found each equal to
grade/released_defs.sha256 (26 min 50 s, at the lowest priority beside this
run):

.. code-block:: none

   build/flow/final/vistula_cdr.def: OK
   build/eco/flow/final/vistula_cdr.def: OK
   build/grade/flow/final/vistula_cdr.def: OK
   build/compact/flow/final/vistula_cdr.def: OK

3.0's DEF is b6689603…, the DEF of runs 026 to 028, so removing the unused
variable from flow/clock_slew_repair.tcl left the compact layout unchanged.
