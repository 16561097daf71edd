Run 021: the release run of release 2.0, at commit b6e4f22
==========================================================

Commit b6e4f22 was cloned once more into an empty folder, with an empty build
folder, and built by one ``make signoff_grade SIGNOFF_ARGS=--release``. The
release bars allow nothing open, and the configuration compares its figures
with runs/signoff.csv as run 020 wrote it at the same commit. The call took
1 h 26 min and peaked at 9.9 GB in one process.

::

    build/flow/final/vistula_cdr.def: OK
    build/eco/flow/final/vistula_cdr.def: OK
    PASS  slack        42 of 42 items passed, 537 s
    PASS  clocks       19 of 19 items passed, 2060 s
    PASS  ir           2 of 2 items passed, 2311 s
    PASS  mutants      2 of 2 items passed, 2582 s
    PASS  gatesim      24 of 24 items passed, 3229 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vistula_cdr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN PASS grade_scan_flush
    OWN PASS grade_xcheck
    OWN PASS grade_latency
    OWN PASS grade_clock_reports
    OWN PASS grade_check_floorplan_final
    GRADE HANDOFF PASS

This is the run that signs off release 2.0. In the same call:

- 1.0's and 1.1's final DEFs rebuilt byte for byte equal to run 016's
  (ae786819… and d5b4880e…).
- The grade's final DEF equals that of runs 019 and 020 byte for byte
  (98efc457…). Every figure of the sign-off report equals run 020's except
  the testbench's time on the RTL (34.4 s against 37.0 s), which follows the
  machine's load.
- The own checks passed on the grade's layout: the scan flush through all 16
  chains (longest 1,117 flops, 0 wrong bits), the four-state reset run on RTL
  and netlist, the latency probe at 0.832 ns, the clock reports at SS and FF
  (the same figures as run 020) and the floorplan check on the final DEF
  (start 52.34%, at most 56%, corridors clear).
- The hand-off was written into build/grade/handoff and its abstract equals
  1.0's in outline and in all 322 pins. Its file list names commit b6e4f22.
  Against run 020's hand-off, the LEF, both timing models, netlist, SPEF and
  SDC files are byte for byte the same. The GDS differs only in the dates of
  its library and structure records (compared record by record), and the
  reports only in the build folder's path that they name.

The sign-off notes are those of runs 019 and 020: mutant 0 survives, 46 of
47,332 compare points of the RTL check rest on random cycles, and power and
drop on the macros rest on their stated 2.14 mW.
