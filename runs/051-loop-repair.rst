Run 051: rounded integral step and the lock monitor
===================================================

With the tracking gear, relock after a phase step got slower than the
figures that the specification gave before it (run 044: worst step relock at
8 samples a UI 1,820 words against 534). Run 050 showed that releasing the
gear at the step did not help, because the slow relocks came from the state
in which the step found the loop. This run found that state's cause, and a
second cause of slow relocks that the loop had before the gear too.

All development ran on a scratch copy of the reference model, not kept, with
the loop study's records: its own step, burst, acquisition and tracking
records (seed 1) and further records drawn the same way (seed 7). The
scratch copy skips the crossings and bins, which the loop does not use.

Cause 1: a truncated integral step
----------------------------------

``E >>> s`` rounds toward minus infinity, so the integral step is on average
half a unit of 2^-16 samples too low every update, and T creeps down. On flat
symbol tops the detector returns nothing until the instants reach the early
edge of the top, so the loop rests there. The gear doubles the error that is
needed to cancel the half unit, and the rest moves further out. Mean offset of
the instants from the symbol centres over the 1,000 words before the step, on
the study's step records (300 for each PERIOD):

========  ===============  =========  ===================
PERIOD    Before the gear  With gear  Gear, rounded step
========  ===============  =========  ===================
4.0       −0.012 UI        −0.034 UI  +0.001 UI
6.0       −0.039 UI        −0.083 UI  +0.005 UI
8.0       −0.063 UI        −0.115 UI  +0.000 UI
========  ===============  =========  ===================

Rounding the step to nearest, halves up, removes the drift. On 40 records
like the one in which the gear was seen to relock slowly (PERIOD 8.0, UI
8.008 samples, ramps 0.676 UI, first boundary at 13.32, step of 1.982 samples
later at word 5,000) the worst relock fell from 882 words (5 of 40 over 534)
to 51.

Cause 2: the detector's false lock
----------------------------------

With the rounded step the worst step relock at 6.0 was still 1,107 words.
That record rests near the centre, and the step of −1.989 samples takes the
instants 0.35 UI late, where they stay for 1,100 words deciding a third of the
symbols wrong. The detector's average error with the loop open (PERIOD equal
to the UI, ramps 0.94 UI) crosses zero there with a restoring slope:

.. code-block:: none

   offset   +0.350  +0.375  +0.400  +0.425  +0.450 UI
   error    +1007   +474    −163    −803    −1513
   wrong    35%     36%     39%     37%     36%

The loop before the gear had the same false lock and escaped it by the luck
of where the step found it. The lock monitor (specification, Phase detector
and loop filter) detects the state from marginal instants and moves the phase
half a UI. The same record then relocks in 54 words.

The choice of the monitor
-------------------------

Every candidate was measured on the study's step and burst records (300 each
for every PERIOD, seed 1), then on its acquisition records near the edge of
the pull-in range, and finally on records made to jump in lock (below). Worst
relock in words after a step and after a burst at 4.0, 4.7, 6.0 and 8.0
samples a UI:

================================  ====================  ========================  =======================================
Loop                              Step                  Burst                     Other outcome
================================  ====================  ========================  =======================================
Before the gear (run 040)         311, 865, 809, 534    305, 980, 2,799, 4,182
Gear (run 044)                    423, 821, 854, 1,820  301, 2,609, 3,603, 2,729
Gear, rounded step                432, 610, 1,107, 285
Monitor on blocks of 16 updates,  168, 378, 218, 89     237, 191, 418, 170        1 and 7 of 200 acquisitions at 0.19%
T held on pairs with a quarter                                                    not locked at 4.7 and 6.0 (T held while
marginal                                                                          the loop slips cycles)
Same, T returned to PERIOD at a                                                   92 of 300 step records at 15.5 not
jump                                                                              locked before the step
Blocks of 16 updates, errors of                                                   6 step records at 6.0 not locked before
marginal instants left out                                                        the step, a burst at 4.7 at 3,910
Band 1/8 of the span, blocks of   141, 325, 189, 67     119, 434, 504, 679        jumps in lock (review row N1)
64 instants, lost at 3/8
Band 1/16, lost at 1/4            340, 474, 351, 285                              acquisition at 8.0 and 0.14% at 7,182
Band 1/16, lost at 3/16           264, 367, 252, 285    238, 420, 1,548, 808      39 jumps in lock on transitions 1.6 UI
                                                                                  long
Band 1/16, lost at 7/32 (taken)   326, 367, 252, 285    167, 569, 1,247, 1,488
================================  ====================  ========================  =======================================

Holding T on marginal pairs, which kept T from being driven to the far bound
while the loop slipped cycles, also kept it from pulling in at large offsets
once jumps broke up the slip, so the monitor only moves the phase. Blocks
counted in instants rather than updates detect the false lock in 32 words at
4 samples a UI, where blocks of 16 updates needed 64.

Jumps in lock
-------------

Records of 6,000 words, four of each kind, counting the jumps and the words
with an instant decided wrong after word 1,000 (summed over the four):

=====================================  ==============  ====================  ===========
Records                                No monitor      Band 1/8, lost 3/8    Taken
=====================================  ==============  ====================  ===========
cosine ramps 1.6 UI, 4 samples a UI    0, 391          106, 3,281            0, 384
cosine ramps 1.3 UI, 4 samples a UI    0, 0            0, 0                  0, 0
cosine ramps 1.6 UI, 8 samples a UI    0, 290          0, 0                  0, 0
THRESH (48, 128, 172), ramps 0.8 UI    0, 171          330, 6,315            1, 159
linear, 0.15 UI rms jitter, 2 LSB      0, 0            0, 0                  0, 0
linear, 0.1 UI rms jitter, 2 LSB       0, 0            0, 0                  0, 0
ramps 0.8 UI, 10 LSB of noise          0, 66           0, 81                 0, 79
=====================================  ==============  ====================  ===========

Study
-----

``python3 model/loop_study.py`` at its default options on the changed model
(commit ca9908e, 1,621 s on four processes) gives the table that the
specification now holds:

.. code-block:: none

   PERIOD  pull-in  lock worst  step worst  burst worst  bursts lost  tracking wrong
   4.0     0.19%    352         326         167          0            0
   4.7     0.19%    1804        367         569          0            0
   6.0     0.19%    2199        252         1247         0            0
   8.0     0.19%    3694        285         1488         0            0
   11.0    0.19%    4090        58          1194         0            0
   15.5    0.19%    9681        111         1767         0            0

Against the loop before the gear, the worst step relock is higher at 4.0
(326 against 311, one record) and at 15.5 (111 against 0). Every other worst
lock, step and burst figure is lower, and the pull-in range is 0.19% at every
PERIOD, where it was 0.14% at 8.0, 0.05% at 11 and none at 15.5. On further
records (scratch copy, seed 7, 1,200 step and 600 burst records for each
PERIOD), relock in words after the event, 90th and 99th percentile and
worst:

==========  ====================  ====================
Records     Before the gear       Taken
==========  ====================  ====================
step 4.0    110, 232, 468         103, 200, 248
step 4.7    192, 583, 1,487       136, 349, 676
step 6.0    35, 453, 1,351        27, 159, 579
step 8.0    7, 598, 1,603         0, 84, 668
burst 4.0   66, 192, 318          54, 133, 256
burst 4.7   248, 599, 1,310       144, 333, 635
burst 6.0   362, 938, 2,445       164, 488, 906
burst 8.0   390, 1,622, 3,543     159, 538, 712
==========  ====================  ====================

Tracking records drawn with seed 2 at 4.0 samples a UI (``loop_study.py
--seed 2 --periods 4.0 --records 0 --steps 0 --bursts 0 --tracking 700``,
1,476 s) all locked and none decided wrong after locking. The 700 at the UI
locked by word 316 (counted on the scratch copy, which gives the same
outcomes), but of the 700 with the UI 0.05% above PERIOD 12 locked after
word 352, the study's worst, and three after word 1,086 (1,353, 1,378 and
1,457). The loop swings across the flat tops in these records until
the gear engages, which neither change touches, so the specification states
about 1,500 words for them.

Tests
-----

The testbench's ``phase_step`` run plays ``step_relock`` (4,096 words, the
step at word 3,000) and checks the relock against 534 words. On the RTL
before the change (commit 75b1376), with that RTL's model outputs in the
case folder so that the beats match, it fails:

.. code-block:: none

   ERROR at 390440 ns: step_relock: word 3543 slot 0, 543 words after the step, decides 1 where the waveform holds 0
   step_relock: step at word 3000, relock at word 4055, 1055 words after the step (limit 534), 625 of 2191 instants from the step on decided wrong

On the changed RTL it passes, with all 17 runs of the testbench:

.. code-block:: none

   step_relock: step at word 3000, relock at word 3000, 0 words after the step (limit 534), 0 of 2190 instants from the step on decided wrong

The loop filter's unit bench (``make loop_gear``) follows the new law and
fails on 30 mutants of the filter, 25 of them new (rounding, block ends, the
7/32 rule, jump length and the jump's effects). The model tests check the
rounding at exact halves, that jumps follow two lost blocks as counted from
the trace, that T holds during a jump, that no case in lock jumps, and that
``step_relock`` with a truncated step and no monitor relocks only at word
4,055.

Not checked: the monitor was not tried on waveforms other than the
project's raised-cosine and linear records, and a register to turn it off or
to count its jumps was not added.
