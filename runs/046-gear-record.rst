Run 046: releases 1.3 and 3.2 with the tracking gear, recorded
==============================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
f699504 with an empty build folder. The call built both layouts from the
patched RTL, then ran the sign-off command, the own checks and the hand-off
for release 1.3 (signoff/vistula_cdr_capture.toml) and then for release 3.2
(signoff/vistula_cdr_compact_capture.toml). The final DEFs (1.3 49560936…,
3.2 5957645a…) equal those of the working builds of run 045 byte for byte.
The call took 146 min, 50 and 52 of them in the gate-level runs.

Release 1.3
-----------

.. code-block:: none

   PASS  gatesim      24 of 24 items passed, 3003 s
   PASS  mutants      2 of 2 items passed, 2295 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vistula_cdr_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OWN PASS capture_scan_flush
   OWN PASS capture_xcheck
   OWN PASS capture_latency
   OWN PASS capture_clock_reports
   OWN PASS capture_check_floorplan
   OWN PASS capture_equiv
   OWN PASS capture_sim_final
   OWN PASS capture_reset_cones
   CAPTURE HANDOFF PASS

Release 3.2
-----------

.. code-block:: none

   PASS  gatesim      24 of 24 items passed, 3098 s
   PASS  mutants      2 of 2 items passed, 2340 s
   SIGNOFF PASS vistula_cdr_compact_capture: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OWN PASS compact_capture_scan_flush
   OWN PASS compact_capture_xcheck
   OWN PASS compact_capture_latency
   OWN PASS compact_capture_clock_reports
   OWN PASS compact_capture_check_floorplan
   OWN PASS compact_capture_equiv
   OWN FAIL compact_capture_sim_final
   OWN PASS compact_capture_reset_cones
   COMPACT CAPTURE HANDOFF PASS

The capture simulation stopped before simulating:

.. code-block:: none

   capture_patterns: bank 4: clearing needs load bit 493 of chain 11, which another register already sets

The mask list itself came out as before (1,152 flops, 96 a bank, none
reached from the nine unloaded flops). The pattern that opens every bank's
unknown paths sets ``clearing`` one shift before the end, so that the macro's
read enable is low at the last shift edge, and sets ``read_stage`` after the
load. On this chain order bank 4's ``clearing`` sits at position 622 of chain
11 and its ``read_stage`` at 623, behind an inverting link, so the bit that
sets ``clearing`` one shift early is the one that ``read_stage`` ends with,
inverted. No load can give both. Run 047 follows.

Figures
-------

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
clk insertion, SS (own reports)        278.4 ps              287.5 ps
worst tree-pin slew, SS (own reports)  58.5 ps               55.8 ps
=====================================  ====================  ====================

The least setup slack of both lies in the loop filter (``upper_gap`` to
``next_jump``), 7.1 and 2.3 ps below run 042's on the same outlines. That
path does not pass the gear's new logic, and the placements differ throughout,
so the change was not traced further. Every figure of the README's table comes from this run, but for release
3.2's capture simulation.
