Run 016: the release run of release 1.1, at commit 0b17085
===========================================================

Commit 0b17085 was cloned once more into an empty folder, with an empty build
folder, and built by one ``make signoff SIGNOFF_ARGS=--release``. The release
bars allow nothing open, and each configuration compares its figures with
runs/signoff.csv as run 015 wrote it at the same commit. The call took
2 h 5 min on 12 sign-off threads and peaked at 11.8 GB in one process.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vistula_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN PASS scan_flush
    OWN PASS xcheck
    OWN PASS latency
    OWN PASS clock_reports
    OWN PASS check_floorplan_final
    HANDOFF PASS
    PASS  frozen       6 of 6 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 2163 s
    PASS  gatesim      24 of 24 items passed, 3006 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vistula_cdr_holdoff: 30 passed; not applicable: antenna, rebuilt, levels, faults
    OWN PASS eco_scan_flush
    OWN PASS eco_xcheck
    OWN PASS eco_latency
    OWN PASS eco_clock_reports
    OWN PASS eco_check_floorplan
    OWN PASS eco_release_bench
    ECO HANDOFF PASS

This is the run that signs off release 1.1. Both final DEFs equal those of
run 015 byte for byte, and every figure of both reports equals run 015's
except the testbench's time on the RTL (15.6 s against 24.8 s for 1.0, 34.8 s
against 35.5 s for the ECO), which follows the machine's load. The figures are
those that run 015 gives and the README lists.

The ECO's frozen table held ports, pins, pin order, outline and placement
against 1.0's final DEF with only the 228 swept cells changed, and its goals
held 0 moved cells and 1,128 added against at most 1,392. The release 1.0
testbench, unchanged, passed its 12 runs on the ECO's RTL and final netlist.
Both hand-off sets were written, 1.0's into build/handoff and the ECO's into
build/eco/handoff, and the ECO's abstract equals 1.0's in outline and in all
322 pins. Their file lists name commit 0b17085.

Nothing went unchecked that the configurations list. The notes of both runs
are the same as in run 015: mutant 0 survives, 49 (1.0) and 44 (ECO) of about
47,000 compare points of the RTL check rest on random cycles, and power and
drop on the macros rest on their stated 2.0 mW.
