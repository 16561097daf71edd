Run 047: release 3.2's capture simulation on run 046's build
============================================================

Commit 9606765 lets the X pattern keep a bank's read port idle at the last
shift edge by an empty queue (``queue_level[0]`` clear) and no read pending,
where the chain order ties ``clearing``'s bit to a register of the X
conditions. On run 046's build, in the same checkout, ``make
compact_capture_sim_final`` and ``make compact_capture_handoff``:

.. code-block:: none

   capture_patterns: 5 patterns of 1117 shifts (random1, random2, random3, random4, banks), 97 load bits set for the X conditions of 12 banks, bank 4 idle by an empty queue
   CAPTURE SIM PASS: 5 patterns, no unknown outside the 1152 listed flops, and all 1152 unknown in pattern banks
   COMPACT CAPTURE HANDOFF PASS

The hand-off's mask list is the one of run 046 (SHA-256 88ce2462…). On
release 1.3's chain order every bank still takes ``clearing``, and the
generator wrote the same load and input files byte for byte as in run 046,
so its capture simulation there stands.

Not done: a whole ``make signoff`` at commit 9606765 or later. No single
call has yet passed every own check of both releases at one commit.
