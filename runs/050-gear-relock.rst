Run 050: where the gear's slower relocks come from
==================================================

The tracking gear slows the slowest recoveries from steps and bursts (run
044). If that came only from the gear staying engaged through a step whose
errors stay under the quiet limit, a better test for a loud update would
restore the bounded loop's relock times. We tried that on a scratch copy of
the reference model, which is not kept, with the step and burst records of
run 044 (seed 7, 300 of each for every PERIOD) and 40 tracking records each
at PERIOD 0x40000 with the UI 0.05% above and at PERIOD 0x40083 equal to the
UI. Every variant only changes when the quiet count is cleared, so no record
of up to 1,025 words changes. The unchanged gear reproduced run 044's figures.

=========================  ==========================================================
Variant                    Also counted loud
=========================  ==========================================================
released at the event      every pair from the step or burst to 64 words after it,
                           given by the record (no detector could do better)
window of 8 pairs          a sum over the last 8 pairs above 512 for each instant
window of 4 pairs          a sum over the last 4 pairs above 256 for each instant
=========================  ==========================================================

99th percentile of relock in words after the event, and tracking records that
decided wrong after locking (of 40 each):

===========  =========  =========  ===========  ===========  ===========
Records      Bounded    Gear       Released at  Window of 8  Window of 4
             (run 044)             the event
===========  =========  =========  ===========  ===========  ===========
step 4.0     197        259        192          259          189
step 4.7     586        615        420          666          587
step 6.0     454        629        575          629          629
step 8.0     417        587        587          587          527
step 11      53         462        462          462          426
step 15.5    0          35         35           35           0
burst 4.0    149        195        159          195          239
burst 8.0    1207       2294       1679         2075         1701
burst 11     2131       1747       2075         1716         2116
tracking     6 and 14   0 and 0    0 and 0      0 and 0      0 and 2,
                                                             1 unlocked
===========  =========  =========  ===========  ===========  ===========

The bounded loop's tracking figures are run 044's, of 36 and 59 records.
The window of 8 pairs changed almost nothing, so a step's errors stay small
for each instant even when summed over 16 words. The window of 4 pairs
released the gear often enough that the swing came back on two tracking
records. Most telling is the gear released at the event: it restores the
bounded loop's step relock at 4.0 and beats it at 4.7, but at 6.0, 8.0, 11 and
15.5 the tails stay as slow as with the gear. Those slow recoveries therefore
come from the state in which the loop, running at KI + 1 before the event,
meets it, not from a late release, and no test for loud updates can mend
them. The gear is kept as it is, and the specification's relock figures
stand.
