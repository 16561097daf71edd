Run 009: make signoff again, with the record compared
=====================================================

After run 008 three commits changed the checks, the records and a default of
the tool settings (FLOW_HOME), which is an input of synthesis. Commit dd3a29d
was cloned into an empty folder and built by one plain ``make signoff``, so
that the record check compares with the committed runs/signoff.csv instead of
writing it, and the floorplan check on the final layout runs inside the call.
It took 76 minutes on eight threads.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vistula_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN PASS scan_flush
    OWN PASS xcheck
    OWN PASS clock_reports
    OWN PASS check_floorplan_final

Every stage came out as in run 008: setup +23.3 ps, hold +6.2 ps, 79,720
placed cells, 32.9 mW, 0.98% drop, and a layout picture equal byte for byte.
The figures in the README hold for both runs.
