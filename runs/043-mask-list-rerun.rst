Run 043: the mask lists and hand-offs on run 042's build
========================================================

Run 042 refused both mask lists, so the capture simulations and the
hand-offs failed. Commit dde2359 changes only checks/mask_list.py and its
tests (a path that related inputs of a cell close is not followed), and no
input of either layout. In run 042's checkout, brought to dde2359, make found
every layout stage current by content and ran the failed steps again:

.. code-block:: none

   make capture_sim_final capture_handoff compact_capture_sim_final compact_capture_handoff

.. code-block:: none

   non-scan flops traced: 9
     reached among them: 6 D pins
     paths closed by related inputs of the cells they pass: 1
   total:    1152 flops, on chains 9 10 11 12
   CAPTURE SIM PASS: 5 patterns, no unknown outside the 1152 listed flops, and all 1152 unknown in pattern banks
   RERUN PASS capture_sim_final
   RERUN PASS capture_handoff
   RERUN PASS compact_capture_sim_final
   RERUN PASS compact_capture_handoff

Each list has 96 flops in every bank on chains 9 to 12, as in 1.2 and 3.1,
at positions of the new chains. The one closed path is the AO32 of run 042
on each layout. The hand-offs hold the views, the constraints of the three
modes, the crossing and clock reports of run 042 and the mask lists, and
their abstracts pass the outline, pin, supply and corridor checks.

The own checks that passed in run 042 were not repeated, and the sign-off
command was not run again at this commit.
