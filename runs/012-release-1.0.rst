Run 012: the release run of release 1.0, at commit 4f0c607
==========================================================

Commit 4f0c607 was cloned into an empty folder and built by one
``make signoff SIGNOFF_ARGS=--release``, which holds the release bars: nothing
may be open, and the figures are compared with runs/signoff.csv, which run 011
wrote at the same commit. It took 83 minutes on eight threads, while CI ran on
another clone of the same commit beside it (19 minutes, passed).

::

    PASS  mutants      2 of 2 items passed, 3704 s
            note: survivor 0 (all): rtl/cdr_interp.sv:38: 'index == 5'(i)' stuck at 1 ...
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vistula_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN PASS scan_flush
    OWN PASS xcheck
    OWN PASS latency
    OWN PASS clock_reports
    OWN PASS check_floorplan_final
    HANDOFF PASS

The final DEF and the layout picture equal run 011's byte for byte, and so do
the figures of the README's table, which it takes from this run. The hand-off
file list names commit 4f0c6079ee0bd9dc4ab97e700c9169e9ffc140c4 with no
uncommitted changes.

=====================================  ===================  ===================
figure                                 run 011              run 012
=====================================  ===================  ===================
sign-off verdict                       PASS, 28 checks      PASS, 29 checks, release
record                                 written              18 of 18 compared
setup / hold slack                     +23.3 / +6.2 ps      +23.3 / +6.2 ps
mutants, all / control                 29 of 30 / 20 of 20  29 of 30 / 20 of 20
own checks and hand-off                5 of 5, pass         5 of 5, pass
=====================================  ===================  ===================
