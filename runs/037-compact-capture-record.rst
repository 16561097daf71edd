Run 037: release 3.1 recorded
=============================

``make signoff_compact_capture SIGNOFF_ARGS=--record`` from a clean checkout of
commit f574bbc with an empty build folder. The call built 3.0's layout from
1.1's patched RTL (final DEF b6689603…, as released), ran the capture ECO on
its final database and the finishing, and took 65 min, 45 of them in the
gate-level runs. The ECO's final DEF equals run 035's (693563df…).

.. code-block:: none

   PASS  gatesim      24 of 24 items passed, 2692 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vistula_cdr_compact_capture: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OWN PASS compact_capture_scan_flush
   OWN PASS compact_capture_xcheck
   OWN PASS compact_capture_latency
   OWN PASS compact_capture_clock_reports
   OWN PASS compact_capture_check_floorplan
   OWN PASS compact_capture_equiv
   OWN PASS compact_capture_sim_final
   COMPACT CAPTURE HANDOFF PASS

The configuration takes 3.0's synthesized netlist, so size, equiv and gatesim
found it (the review's case K2, and the fault of 1.2's run 031). The figures
written to runs/signoff.csv are committed unchanged. Setup is +17.6 ps (func,
SS) and hold +7.0 ps (shift, FF), as in 3.0, and capture has +3.13 ns of setup
and +25.7 ps of hold at SS, +3.93 ns and +7.0 ps at FF. The goals held: 3 cells
added, none moved, the die at 23,968 um² and 4.00 UI a cycle on the workload.
The clock reports on the ECO's layout give 3.0's figures (skew within clk
28.6 ps at SS, 56.1 ps of slew at the worst tree pin at SS, 41.6 ps at FF),
and the drop is 1.14% on VDD and 1.12% on VSS.

The hand-off in build/compact_capture/handoff holds the three modes'
constraints and the mask list, whose header names the final netlist it was
derived from (build/compact_capture/flow/final/vistula_cdr.v) with its
SHA-256, which equals that of the hand-off's vistula_cdr.v (review case K3).
The abstract is held to 3.0's released outline and 322 pins.
