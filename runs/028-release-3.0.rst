Run 028: the release run of release 3.0, at commit b99f841
==========================================================

Commit b99f841 is commit 9782d20 with run 027's figures in runs/signoff.csv
and run records. It was cloned into an empty folder beside the project, with
an empty build folder, and built by one ``make signoff_compact
SIGNOFF_ARGS=--release``. The release bars allow nothing open, and the
configuration compares its figures with runs/signoff.csv as run 027 wrote
them. The call took 81 min.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 380 s
    PASS  clocks       19 of 19 items passed, 1391 s
    PASS  gatesim      24 of 24 items passed, 3161 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vistula_cdr_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN PASS compact_scan_flush
    OWN PASS compact_xcheck
    OWN PASS compact_latency
    OWN PASS compact_clock_reports
    OWN PASS compact_check_floorplan_final
    COMPACT HANDOFF PASS

Release 3.0 is signed off at commit b99f841. The final DEF is byte for byte
that of runs 026 and 027 (b6689603…), and every figure of the sign-off report
equals run 027's. From a second clean checkout of b99f841, ``make
released_defs`` rebuilt the final DEFs of releases 1.0, 1.1 and 2.0 in 16 min,
beside the end of the release run, and found them byte for byte as released:

::

    build/flow/final/vistula_cdr.def: OK
    build/eco/flow/final/vistula_cdr.def: OK
    build/grade/flow/final/vistula_cdr.def: OK

=============================================  ======================
Figure                                         Run 028
=============================================  ======================
Die area (goal at most 24,000 um²)             23,967.8 um²
Setup, func at SS / shift at SS                +17.6 ps / +3.47 ns
Hold, func at FF / shift at FF                 +7.7 / +7.0 ps
Port registers from the mean, SS / FF          11.8 / 8.1 ps
Clock-pin slew at TT                           34.1 ps
Worst clock-tree pin, SS / FF, both modes      56.1 / 41.6 ps
Power on the workload, TT                      33.1 mW
Static drop, VDD / VSS                         1.14% / 1.12%
=============================================  ======================
