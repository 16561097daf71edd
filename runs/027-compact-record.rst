Run 027: the compact part's record, at commit 9782d20
=====================================================

Commit 9782d20 was cloned into an empty folder beside the project, with an
empty build folder, and built by one ``make signoff_compact
SIGNOFF_ARGS=--record``. The call built the compact layout from 1.1's patched
RTL, signed it off, wrote the part's 16 figures into runs/signoff.csv, ran the
five own checks and made the hand-off, whose abstract check needed 1.0's
layout and views, built in the same call. It took 79 min.

::

    PASS  slack        42 of 42 items passed, 332 s
    PASS  clocks       19 of 19 items passed, 1202 s
    PASS  gatesim      24 of 24 items passed, 2973 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vistula_cdr_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN PASS compact_scan_flush
    OWN PASS compact_xcheck
    OWN PASS compact_latency
    OWN PASS compact_clock_reports
    OWN PASS compact_check_floorplan_final
    PASS  pin order as released         130 west, 66 east, 90 north, 34 south, with the same directions and layers
    COMPACT HANDOFF PASS

The lock was compared (3 of 3). The final DEF is byte for byte run 026's
(b6689603…), and so is the layout picture, so every figure of run 026 holds
for this layout: setup +17.6 ps in func at SS, hold +7.7 ps in func and
+7.0 ps in shift at FF, 33.1 mW on the workload, a die of 23,967.8 um². The
clock reports gave every clock-tree pin at most 56.1 ps at SS and 41.6 ps at
FF in both modes. The figures that the call wrote were committed unchanged as
b99f841, which is the commit that the release run builds.

The hand-off's file list names commit 9782d20. The only surviving mutant is
mutant 0 in the interpolator's sample pick, as in releases 1.0 to 2.0.
