Run 020: the speed grade's record at the release commit
=======================================================

Commit b6e4f22 was cloned into an empty folder, with an empty build folder,
and built by one ``make signoff_grade SIGNOFF_ARGS=--record``. Commits after
run 019's 1f35d14 changed only the clock report and the documents, so this
run records the grade at the commit that release 2.0 is built from. It took
1 h 30 min and peaked at 9.9 GB in one process.

::

    build/flow/final/vistula_cdr.def: OK
    build/eco/flow/final/vistula_cdr.def: OK
    SIGNOFF PASS vistula_cdr_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN PASS grade_scan_flush
    OWN PASS grade_xcheck
    OWN PASS grade_latency
    OWN PASS grade_clock_reports
    OWN PASS grade_check_floorplan_final
    GRADE HANDOFF PASS

- Releases 1.0 and 1.1 were rebuilt from the committed files, and both final
  DEFs equal run 016's byte for byte (``make released_defs``).
- The grade's final DEF equals run 019's byte for byte (98efc457…), and so
  does its layout picture.
- ``--record`` wrote runs/signoff.csv again, and the file came out unchanged:
  the grade's 16 figures equal run 019's.
- All five own checks passed in the same call, the clock report among them
  (it had stopped on a fault of its own script in run 019). Its figures equal
  those that run 019 gave after the fix: clk skew 25.2 ps at SS and 18.0 ps
  at FF, crossing skew 40.5 and 46.6 ps at SS, insertion 285.3, 304.8 and
  310.7 ps at SS, port registers 14.7 ps (SS) and 9.0 ps (FF) from the mean.
- The hand-off passed, with its abstract holding 1.0's outline and all 322
  pins. Its file list names commit b6e4f22.

The sign-off notes are those of run 019: mutant 0 survives, 46 of 47,332
compare points of the RTL check rest on random cycles, and power and drop on
the macros rest on their stated 2.14 mW.
