Run 032: release 1.2 recorded
=============================

``make signoff_capture SIGNOFF_ARGS=--record`` from a clean checkout of
commit bb0e06c with an empty build folder. The call rebuilt 1.0's and 1.1's
layouts and the capture ECO and took 61 min. Its final DEF equals runs 030
and 031 (723ebf63…).

.. code-block:: none

   PASS  gatesim      24 of 24 items passed, 2713 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vistula_cdr_capture: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OWN PASS capture_scan_flush
   OWN PASS capture_xcheck
   OWN PASS capture_latency
   OWN PASS capture_clock_reports
   OWN PASS capture_check_floorplan
   OWN PASS capture_equiv
   OWN PASS capture_sim_final
   CAPTURE HANDOFF PASS

With 1.1's synthesized netlist in the configuration (the fix after run 031),
size, equiv and gatesim passed. The figures written to runs/signoff.csv are
committed unchanged. Setup is +24.4 ps (func, SS) and hold +4.0 ps (func, FF),
as in 1.1, and capture has +3.34 ns of setup and +21.2 ps of hold at SS, +6.1
ps at FF. The frozen table and the goals held: 4 cells added, none moved,
removed or resized.
