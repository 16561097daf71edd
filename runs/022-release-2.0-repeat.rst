Run 022: the release run of release 2.0 repeated on a new machine
=================================================================

The machine that ran 020 and 021 was replaced by a fresh install of the same
kind (Debian 13.6, the same tool versions as tools/README.rst lists). Commit
b6e4f22 was cloned into an empty folder with an empty build folder, and the
release call was repeated exactly: ``make signoff_grade SIGNOFF_ARGS=--release``.
It took 1 h 13 min, against 1 h 26 min for run 021.

::

    build/flow/final/vistula_cdr.def: OK
    build/eco/flow/final/vistula_cdr.def: OK
    PASS  slack        42 of 42 items passed, 477 s
    PASS  clocks       19 of 19 items passed, 1337 s
    PASS  ir           2 of 2 items passed, 1800 s
    PASS  mutants      2 of 2 items passed, 2010 s
    PASS  gatesim      24 of 24 items passed, 2820 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vistula_cdr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN PASS grade_scan_flush
    OWN PASS grade_xcheck
    OWN PASS grade_latency
    OWN PASS grade_clock_reports
    OWN PASS grade_check_floorplan_final
    GRADE HANDOFF PASS

1.0's and 1.1's final DEFs rebuilt byte for byte as in run 016, and the
grade's final DEF is byte for byte that of runs 019 to 021 (98efc457…). The
sign-off figures (setup +17.86 ps, hold +3.93 ps, power 35.07 mW) and the
clock reports at SS and FF are run 021's, so the release stands as recorded.

The path-class table of the released layout in run 017's record was made on
this run's build, from its final database and its SS parasitics.
