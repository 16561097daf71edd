Run 011: make signoff with the record, at commit 4f0c607
========================================================

Commit 4f0c607 carries the locked die-area goal, the scan capture phase of the
``adapt`` run, the loop latency probe, the divider-flop lines of the clock
report and the complete hand-off. It was cloned into an empty folder and built
by one ``make signoff SIGNOFF_ARGS=--record``, which took 80 minutes on eight
threads and peaked at 9.4 GB.

A first call with ``SIGNOFF_ARGS="--release --record"`` stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``, after the layout had been built. It was stopped and this
run started again from an empty folder. The release bars therefore get a run
of their own (run 012), which compares with the record written here.

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3516 s
            note: survivor 0 (all): rtl/cdr_interp.sv:38: 'index == 5'(i)' stuck at 1 ...
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vistula_cdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN PASS scan_flush
    OWN PASS xcheck
    OWN PASS latency
    OWN PASS clock_reports
    OWN PASS check_floorplan_final
    HANDOFF PASS

The goals check now holds the die area, 27,563.66 um2 against at most
27,563.7. Synthesis and the final DEF came out equal byte for byte to run 009's,
so every layout figure is unchanged, and the 16 recorded figures equal those
that runs/signoff.csv already held. The hand-off check passed the abstract
(320 signal pins on their sides, 13 VDD and 12 VSS straps, none of 1,076 M7
shapes in the corridors) and the reports, and the file list names commit
4f0c607.

=====================================  ===================  ===================
figure                                 run 009              run 011
=====================================  ===================  ===================
sign-off verdict                       PASS, 29 checks      PASS, 28 checks
die area against the goal              not a goal           27,563.66 um2, pass
mutants, all / control                 26 of 30 / 20 of 20  29 of 30 / 20 of 20
coverage, lines / branches             98.2% / 97.7%        98.4% / 97.9%
bench time on the RTL                  24.9 s               27.6 s
setup / hold slack                     +23.3 / +6.2 ps      +23.3 / +6.2 ps
own checks                             4 of 4               5 of 5, and hand-off
=====================================  ===================  ===================

Run 009 compared its figures with the record, which this run wrote instead, so
it counts one check fewer. Mutant 0 is the one survivor.
