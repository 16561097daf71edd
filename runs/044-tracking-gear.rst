Run 044: the loop's tracking gear
=================================

With PERIOD near 4.0 samples and transitions of about half a UI, the bounded
loop decided symbols wrong after thousands of right words. The instants sit
on flat symbol tops where the Mueller-Muller detector sees no phase error, and
at KI = 6 the integral path turned T around so hard at each edge of the top
that the phase crossed the whole top and T swung between its bounds. A swing
now and then ended with instants 0.3 UI or more from the symbol centre. On
the model (records of 60,000 words, ramps 0.5 to 0.6 UI, 1 LSB of noise), a
record counts as failing when it had locked before word 12,000 and decided
wrong after it:

==============================  ====================  ===============================
Records                         Bounded loop          With the tracking gear
==============================  ====================  ===============================
PERIOD 0x40000, UI 0.05% above  6 of 36               0 of 36
PERIOD 0x40083, equal to UI     14 of 59, 1 unlocked  0 of 60, all locked by word 379
==============================  ====================  ===============================

A trace of one failing record showed T jumping from its floor of 4.0 to about
0.1% above the UI at the early edge of the top and back at the late edge,
every 400 words or so, for thousands of words at a time. With the lower bound
taken away (a scratch change), 28 of 35 records failed, so the bound was not
the cause but kept the swing short. KP = 1 made it worse (29 of 34), and
KI = 7 removed it (0 of 36): the loop had too little damping at 4 samples a
UI, where a pair holds eight instants and the integral path moves the phase
twice as fast as at 8 samples.

The choice of the mend
----------------------

Every candidate was a change of the loop law in a scratch copy of the model
that is not kept, measured on the records above, on 4,096-word records like
``short_ramps`` (20 seeds that fail without a mend) and on the loop study.
The committed records that are locked for the project (``t4_cross``,
``adapt``, ``split_window`` and the hold-off cases among them) must keep their
outputs, so a law that changes the first 500 updates of a record could not be
taken.

============================================  ==========================================================
Candidate                                     Outcome
============================================  ==========================================================
Integral step limited to PERIOD/8192          Swing gone, but six locked cases change, and the worst
                                              step relock at 4.0 rises from 311 to 602 words
KI + 1 after 512 updates, from START on       Pull-in falls to 0.14% at 4.7, 0.10% at 8 and none at 11
KI + 1 after 512 updates with pair sums       Acquisition unchanged, but 8 of the 20 short records still
within ±4096                                  fail: the swing's own errors keep the gear off
KI + 1 after 512 updates with pair sums       Short records fixed, but pull-in is lost at 11 and 15.5,
within ±8192                                  where slow acquisitions have small errors
KI + 1 after 512 updates with pair sums       Acquisition unchanged at every PERIOD, 19 of the 20 short
within ±1024 for each instant of the pair     records right to the end (the 20th errs at words 833 to
(taken)                                       835, before the gear engages, and is locked from 836)
Same with 768 for each instant, or with       Relock a little closer to the bounded loop, but 5 and 13
hysteresis once engaged                       of the 20 short records still fail
============================================  ==========================================================

The quiet limit scales with the instants because the error sum of a pair
grows with the number of transitions in it. The gear costs some relock
speed: with the gear engaged, a step or a burst whose errors stay under the
limit is recovered at KI + 1. On 300 step and 300 burst records for each
PERIOD, drawn apart from the study's own (seed 7), the relock times compare
as follows (words after the event, 90th and 99th percentile, records over
1,000, records not relocked):

==========  ==========================  ==========================
Record      Bounded loop                With the gear
==========  ==========================  ==========================
step 4.0    111, 197, 0, 0              137, 259, 0, 0
step 4.7    170, 586, 1, 0              180, 615, 1, 0
step 6.0    89, 454, 1, 0               115, 629, 0, 0
step 8.0    12, 417, 2, 0               36, 587, 1, 0
step 11     0, 53, 1, 0                 0, 462, 3, 0
step 15.5   0, 0, 0, 0                  0, 35, 0, 0
burst 4.0   56, 149, 0, 0               74, 195, 0, 0
burst 4.7   269, 699, 1, 0              222, 748, 0, 0
burst 6.0   375, 704, 2, 0              186, 881, 2, 0
burst 8.0   390, 1207, 7, 0             415, 2294, 12, 0
burst 11    0, 2131, 7, 0               185, 1747, 14, 1
burst 15.5  0, 313, 2, 0                0, 1841, 4, 2
==========  ==========================  ==========================

Relock after a step gets slower in the tail at every PERIOD, and three of
1,800 burst records relocked in none of their remaining words. The study
below gives the figures on the specification's records.

Tests
-----

The new case ``short_ramps`` (4,096 words, PERIOD 0x40083 equal to the UI,
ramps 0.53 UI, first boundary at sample 14.62) carries the symbol at every UI
and the lock word. The testbench's ``phase_step`` run plays it and forms the
decision at every reported instant from the samples, as the specification
defines it, and compares it with the waveform's symbol. On the RTL with the
gear:

.. code-block:: none

   short_ramps: 16372 instants from word 1 on, 0 decided wrong

On the RTL of commit a669ac1 (no gear), with the outputs of the model without
the gear in the case folder so that the beats match, the check fails:

.. code-block:: none

   ERROR at 4940 ns: short_ramps: word 2075 slot 1 at 6.469 samples decides 2 where the waveform holds 3
   ERROR at 4940 ns: short_ramps: word 2078 slot 2 at 10.547 samples decides 2 where the waveform holds 3
   ...
   short_ramps: 16372 instants from word 1 on, 5 decided wrong

The testbench, coverage and mutants passed on the RTL with the gear
(``make bench``, 29 of 30 mutants caught, the survivor being mutant 0 of
``cdr_interp`` as before).

Study
-----

``python3 model/loop_study.py`` on the repaired model, with the tracking
records added (50 records of 60,000 words for each PERIOD and each of the UI
at PERIOD and 0.05% off):

======  =======  ============  ===========  ============  ==========  ========  =========
PERIOD  Pull-in  Lock worst    Step worst   Burst worst   Bursts not  Tracking  Tracking
                                                          relocked    wrong     wrong,
                                                                                bounded
======  =======  ============  ===========  ============  ==========  ========  =========
4.0     0.19%    1,086         423 (311)    301 (305)     0 (0)       0         14 of 99
                 (11,146)
4.7     0.19%    2,894 (=)     821 (865)    2,609 (980)   0 (0)       0         0
6.0     0.19%    7,724 (=)     854 (809)    3,603         0 (0)       0         0
                                            (2,799)
8.0     0.14%    5,704 (=)     1,820 (534)  2,729         0 (0)       0         0
                                            (4,182)
11.0    0.05%    6,660 (=)     2,265 (=)    4,833         3 (2)       0         0
                                            (4,465)
15.5    0.00%    9,891 (=)     81 (0)       4,111         1 (0)       0         0
                                            (4,301)
======  =======  ============  ===========  ============  ==========  ========  =========

Figures in brackets are those of the bounded loop in run 040, and its
tracking column a run of the tracking records alone on the bounded loop
(scratch, not kept). The acquisition columns are the same record for record
at 4.7 to 15.5, since those acquisitions are decided before the gear engages
or are not changed by it; at 4.0 the three slow acquisitions of run 040
(8,181 to 11,146 words) now lock by word 1,086, and 200 acquisitions of
24,000 words at 4.0 and 0.05% all locked by word 313 (17,633 before). The
worst relock figures moved both ways. The larger set above shows the tail
of step relock slower at every PERIOD and three bursts lost, and the
specification states it.

Not run
-------

The loop task of the proof of mutant 0 (tools/proofs), which shows the loop
filter's outputs in range as a premise of the other tasks, took the new input
but did not finish: abc pdr ran for 50 minutes without an answer and was
stopped, where it proved the RTL of run 010 in 6 seconds. The gear's count
adds state that the proof must cover. Mutant 0's equivalence therefore rests
on the loop filter of run 010 and is not shown for this RTL.
