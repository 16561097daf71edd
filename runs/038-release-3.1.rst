Run 038: release 3.1
====================

``make signoff_compact_capture SIGNOFF_ARGS=--release`` from a clean checkout
of commit 1d006c3 with an empty build folder. 1d006c3 adds only run 037's
figures, its record and its row to f574bbc, the commit of the record run. The
call built 3.0's layout (final DEF b6689603…, as released), the capture ECO and
its finishing (final DEF 693563df…, as in runs 035 and 037), and took 70 min.

.. code-block:: none

   PASS  slack        60 of 60 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 2961 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vistula_cdr_compact_capture: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OWN PASS compact_capture_scan_flush
   OWN PASS compact_capture_xcheck
   OWN PASS compact_capture_latency
   OWN PASS compact_capture_clock_reports
   OWN PASS compact_capture_check_floorplan
   OWN PASS compact_capture_equiv
   OWN PASS compact_capture_sim_final
   COMPACT CAPTURE HANDOFF PASS

Every figure equals run 037's: setup +17.6 ps (func, SS), hold +7.7 ps (func,
FF) and +7.0 ps (shift and capture, FF), capture setup +3.13 ns at SS and
+3.93 ns at FF, capture hold +25.7 ps at SS, drop 1.14% on VDD and 1.12% on
VSS, 33.1 mW on the workload at TT, 3 cells added and none moved. The hand-off's
file list names commit 1d006c3, and its mask list names the hand-off's netlist
by SHA-256 (ff6aa58a…).

From a second clean checkout of 1d006c3, started at the same time, ``make
released_defs`` rebuilt the final DEFs of 1.0, 1.1, 2.0, 3.0, 1.2 and 3.1 and
found each byte for byte as released (33 min). CI (``.ci/run`` with an empty
HOME) passed on a third clean checkout of 1d006c3 in 19 min, beside this run.
