Run 031: first whole sign-off of release 1.2
============================================

``make signoff_capture SIGNOFF_ARGS=--record`` from a clean checkout of
commit 9127283 with an empty build folder. It rebuilt 1.0's and 1.1's layouts
and the capture ECO from the committed files, and its final DEF equals run
030's (723ebf63…). The call took 59 min.

Sign-off failed three checks, all on the same configuration fault:

.. code-block:: none

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/capture/flow/synth/vistula_cdr.v
   ERROR equiv        0 of 1 items passed, 54 s
   ERROR gatesim      12 of 13 items passed, 2598 s
           error synth/build: files.synth: there is no file build/capture/flow/synth/vistula_cdr.v
   SIGNOFF FAIL vistula_cdr_capture (not signed off): 26 passed; failed: gatesim, size, equiv

The configuration took its synthesized netlist from the capture build, which
has none, since the ECO adds no logic. Commit bb0e06c points ``files.synth`` at
1.1's synthesized netlist, and ``--only size,equiv`` then passed (58 s). Every
other check passed, slack among them with capture at +21.2 ps hold at SS and
+6.1 ps at FF, and so did the six own checks and the hand-off:

.. code-block:: none

   OWN PASS capture_scan_flush
   OWN PASS capture_xcheck
   OWN PASS capture_latency
   OWN PASS capture_clock_reports
   OWN PASS capture_check_floorplan
   OWN PASS capture_sim_final
   CAPTURE HANDOFF PASS

The equivalence of the final netlist with 1.1's patched RTL (``capture_equiv``)
joined the own checks after this run was started. The figures that this run
wrote with ``--record`` were not kept, and run 032 records them again.
