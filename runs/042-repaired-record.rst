Run 042: releases 1.3 and 3.2 recorded
======================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
19aefe7 with an empty build folder. The call built both layouts from the
patched RTL, then ran the sign-off command, the own checks and the hand-off
for release 1.3 (signoff/vistula_cdr_capture.toml) and then for release 3.2
(signoff/vistula_cdr_compact_capture.toml). The final DEFs (1.3 cfbe8658…,
3.2 5e76f789…) equal those of the working builds of run 041 byte for byte.

Release 1.3
-----------

.. code-block:: none

   PASS  gatesim      24 of 24 items passed, 3031 s
   PASS  mutants      2 of 2 items passed, 2067 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vistula_cdr_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OWN PASS capture_scan_flush
   OWN PASS capture_xcheck
   OWN PASS capture_latency
   OWN PASS capture_clock_reports
   OWN PASS capture_check_floorplan
   OWN PASS capture_equiv
   OWN FAIL capture_sim_final
   OWN PASS capture_reset_cones
   CAPTURE HANDOFF FAIL

Release 3.2
-----------

.. code-block:: none

   PASS  gatesim      24 of 24 items passed, 3116 s
   PASS  mutants      2 of 2 items passed, 2083 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vistula_cdr_compact_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OWN PASS compact_capture_scan_flush
   OWN PASS compact_capture_xcheck
   OWN PASS compact_capture_latency
   OWN PASS compact_capture_clock_reports
   OWN PASS compact_capture_check_floorplan
   OWN PASS compact_capture_equiv
   OWN FAIL compact_capture_sim_final
   OWN PASS compact_capture_reset_cones
   COMPACT CAPTURE HANDOFF FAIL

The call took 141 min, 51 and 52 of them in the gate-level runs.

The mask-list derivation refused both lists: under capture's constants its
trace from the engine synchronizer reached 652 D pins on 1.3 (and as many on
3.2), through one AO32 whose other inputs are related (a repair buffer copies
A1 into B1, and ``scan_mode`` on B2 makes the output A1 whatever the
synchronizer holds). The per-cell trace could not see that. Commit dde2359
closes such a path when the cell's other inputs, unfolded three cells back,
leave its output independent of the reached input, and run 043 repeats the
failed own checks and the hand-offs on this run's build at that commit.
Nothing else failed.

Figures
-------

=====================================  ====================  ====================
Figure (sign-off unless named)         Release 1.3           Release 3.2
=====================================  ====================  ====================
setup, func SS                         +23.5 ps              +15.9 ps
hold, func FF / shift FF               +7.4 / +7.3 ps        +8.7 / +3.0 ps
capture setup, SS / FF                 +3.26 / +3.99 ns      +3.22 / +3.97 ns
capture hold, SS / FF                  +22.5 / +7.3 ps       +25.5 / +3.0 ps
port registers from the mean, SS / FF  9.2 / 6.4 ps          9.3 / 9.1 ps
static drop, VDD / VSS                 0.98% / 0.93%         1.13% / 1.12%
power on the workload, TT              33.0 mW               32.9 mW
placed cells                           82,261                81,795
registers proved by the RTL check      15,206 of 15,253      15,205 of 15,253
skew within clk, SS (own)              26.9 ps               35.0 ps
insertion of clk, SS (own)             290.5 ps              280.4 ps
worst tree-pin slew, SS (own)          59.6 ps               55.8 ps
SLVT share (own)                       6.3%                  8.3%
=====================================  ====================  ====================

The least setup slack of both layouts is the phase loop's ``div2_toggle`` to
``next_jump[20]`` path, and the least hold slack the APB data inputs at FF.
The worst clock-tree pin of 1.3 has 0.4 ps of slew in hand at SS
(``clkbuf_0__016012_/A``), against 4.2 ps on 3.2. runs/signoff.csv holds the
16 recorded figures of each configuration.
