Vistula-CDR specification
=========================

Vistula-CDR is the PAM4 clock-recovery engine of the oscilloscope's analysis
ASIC. It replays a record from acquisition memory at 16 8-bit samples a clk
cycle, recovers the symbol clock with a Mueller-Muller phase detector and a
second-order loop, and returns the recovered UI instants on an edge-time stream.
It also keeps twelve histograms of time-interval error (TIE), one for each
transition type, which the host reads over APB. The block is one flat level,
``vistula_cdr``, in ASAP7 at 1.125 GHz, with about 50,000 placed cells and 12
fakeregfile_128x64 macros. Ports and registers are specified in the interface
specification.

Data path
---------

A sample word is captured in the input buffer, whose eight entries are the port
registers, and the core takes at most one word a cycle. Every step of the core
is one edge of its gated clock ``gclk``. The core advances in a cycle only when
all of these hold:

* It has a record word and the engine is running, or an empty word is needed
  (during a drain, an idle commit or the START sequence).
* The edge buffer has room for every record word in the core plus one.
* Every histogram queue is at or below ``QUEUE_START``.

In any other cycle the core's clock gates stay closed. The divider that makes
``clk_div2`` and ``clk_div4`` is clocked by ``gclk`` as well, so the divided
clocks count core advances rather than clk cycles. The loop filter therefore
sees two words an update and the adaptation four, whatever the stalls, and a
record with a given configuration gives the same beats, bins and counters under
any backpressure. Core outputs hold between advances. The hit and beat
consumers take them only in the cycle after an advance (``adv_q``, the advance
registered on the free clk), so a held output is never taken twice. At full rate
the core advances every cycle.

An empty word carries no samples and changes no state (P, T, loop, levels,
history or counters). It only moves the pipeline. After a record ends the core
advances on empty words until every taken word has left the core, its hits are
written to the banks and its beats are in the edge buffer, and then reports
IDLE.

Record word w enters the core's first stage at the ``gclk`` edge after which the
divider phase is (w + 1) mod 4. ``clk_div2`` is phase bit 0 and ``clk_div4``
phase bit 1, so ``clk_div2`` rises as each even word enters and ``clk_div4`` as
each word 4g + 1 enters. Pair m is words 2m and 2m + 1, and group g is words 4g
to 4g + 3. START brings the phase to 0 with empty words, then holds
the core's reset (``core_rst``) for 8 edges with the gate open, which returns
the phase to 0, and then admits word 0.

==========================  ==============================  =========  ===================================================
Unit                        Module                          Clock      Function
==========================  ==============================  =========  ===================================================
Input and advance control   ``cdr_input``, ``cdr_advance``  clk        8-word buffer, ``smp_ready``, records, gates
Phase accumulator           ``cdr_phase``                   gclk       P, T, up to four instants a word
Interpolators (4)           ``cdr_interp``                  gclk       sample value and decision at each instant
Slicer                      ``cdr_slicer``                  gclk       48 comparators, crossing search, four dividers
Classifier, phase detector  ``cdr_classify``,               gclk       type, symmetric flag, MM error, word sum
                            ``cdr_phase_detect``
Loop filter                 ``cdr_loop``                    clk_div2   proportional and integral paths
Threshold adaptation        ``cdr_adapt``                   clk_div4   level means and threshold midpoints
Binning                     ``cdr_bin``                     clk        bin, below or above, routing to 12 banks
Histogram banks (12)        ``cdr_hist_bank``               clk        queue, merge, read-modify-write, clear, readout
Edge output                 ``cdr_edge_out``                clk        16-beat buffer, ``edg_*`` stream
APB and configuration       ``cdr_apb``,                    pclk, clk  registers, command and readout handshakes
                            ``cdr_config_sync``
Clocks and resets           ``cdr_clocks``, ``cdr_resets``  all        scan muxes, core gate, divider, synchronizers
==========================  ==============================  =========  ===================================================

Clock gates, clock muxes, clock delays, synchronizers and the macros stand
behind the wrappers ``cdr_clock_gate``, ``cdr_clock_mux``, ``cdr_clock_delay``,
``cdr_sync``, ``cdr_reset_sync`` and ``cdr_hist_ram``. The reset synchronizer
asserts asynchronously and releases at the second clock edge. The clock delay
is three buffers that match the divider stage (see Clock trees). The ASAP7
libraries have no MUX2 cell, so the clock mux is an AO22 cell with an inverted
select. The number of UI slots a word, ``UI_SLOTS``, is 4. The throughput
target needs 4, because 16 samples at four samples a UI hold four UI.

Positions and instants
~~~~~~~~~~~~~~~~~~~~~~

Positions and periods are in samples. The position P of the first UI instant of
a word, relative to the word's sample 0, is 22-bit signed with 16 fractional
bits. The UI period T is 20-bit unsigned with 16 fractional bits and is held in
[4.0, 16 − 2^-16]. The data path uses 6 fractional bits, p6 = p >>> 10 (floor).

For word w the phase accumulator forms p_k = P + k·T(w) for k = 0 to 4, exactly.
Instant k (k ≤ 3) is valid when p_k < 15, the valid instants form a prefix, and
n is their number. The next word starts from the first instant that was not
taken::

    next = p_n - 16                    (p_4 = P + 4·T(w) when n = 4)
    next = next + corr_m               if word w + 1 = 2m + 9
    if next < -5:  next = next + T(w + 1),  SLIPS = SLIPS + 1
    P(w + 1) = next

This is the carry rule. A word takes at most four instants, and a fifth that
falls inside it is carried into the next word as that word's instant 0. The
bounds follow from the rule. With n = 4, next = P + 4T − 16 ≥ −5 because P ≥ −5
and T ≥ 4. With n < 4, p_n ≥ 15, so next ≥ −1. A correction of at most half a
sample can bring next to −5.5, and the slip rule then lifts it to at least −1.5.
From above, p_n = p_(n−1) + T < 31, so next < 15 and at most 15.5 after a
correction. P therefore lies in [−5, 15.5), a P in [15, 15.5) gives a word with
no instant, and every valid instant lies in [−5, 15). A slip drops one instant,
so a symbol is skipped rather than taken twice. Slips only occur with T below
4.125, because they need n = 4 and p_4 < 11.5.

The recurrence from P through the instants and their count to the next P is a
one-cycle loop that cannot be pipelined, so ``cdr_phase`` is designed and timed
first.

The example below runs at T = 4.0, the throughput case of review finding R1.
Word 5 receives a loop correction of −1/32 sample.

====  =========  =======================================  ======  ==========  =========
Word  P          Instants                                 p_4     Correction  Next P
====  =========  =======================================  ======  ==========  =========
4     −0.984375  −0.984, 3.016, 7.016, 11.016             15.016  −0.03125    −1.015625
5     −1.015625  −1.016, 2.984, 6.984, 10.984             14.984              −1.015625
6     −1.015625  −1.016, 2.984, 6.984, 10.984             14.984              −1.015625
====  =========  =======================================  ======  ==========  =========

In word 5 the instant at 14.984 is a fifth one. It is not taken there but
becomes instant 0 of word 6 at −1.016, so no UI is lost or repeated. That
instant has p6 = −65, hence i = −2 and f = 63, and it interpolates between
samples −2 and −1 of the previous word. Word 5 sends the beat
0xF000557E6FC5FFBF (mask 0xF, sequence number 5, positions −65, 191, 447 and 703
in 1/64 sample). If the loop keeps pushing P down, a word with P = −4.75 that
receives a correction of −0.5 computes next = −5.25. That instant is dropped,
the next word starts at −1.25 and SLIPS counts one.

Interpolation and decision
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each valid instant is interpolated from the sample window s[−32..15], where
s[0..15] is the current word and s[−16..−1] and s[−32..−17] are the two words
before it (zeros after START). With i = p6 >>> 6 (−5 to 14) and f = p6 & 63::

    y = 64·s[i] + f·(s[i+1] - s[i])            (1/64 units, 0 to 16320)
    d = [y >= 64·T0] + [y >= 64·T1] + [y >= 64·T2]

The thresholds are the set Θ(w) = (T0, T1, T2) of the word w that holds the
instant. Each word carries its own set through the pipeline.

Transitions and types
~~~~~~~~~~~~~~~~~~~~~

Symbols are ordered across words, and the first instant of a record has no
predecessor. Every instant whose decision d differs from the previous symbol's
d_prev makes a transition of type (a, b) = (d_prev, d) and one histogram hit.
The bank index is 3a + b when b < a and 3a + b − 1 otherwise, so banks 0 to 11
hold 0>1, 0>2, 0>3, 1>0, 1>2, 1>3, 2>0, 2>1, 2>3, 3>0, 3>1 and 3>2.

The crossing table XTABLE gives each bank a 2-bit threshold select,
sel = XTABLE[2·bank+1 : 2·bank], where 0, 1 and 2 choose T0, T1 and T2 and 3
is read as 2. By default 0↔1 crosses on T0, 1↔2 and 0↔3 on T1, 2↔3 and 1↔3 on
T2, and 0↔2 on T0. A type is symmetric when its selected threshold is the middle
one for its levels, that is T0 for {0, 1}, T1 for {1, 2} and {0, 3}, and T2 for
{2, 3}. The flag is derived from the table, so a changed table takes a type out
of the phase detector. The types {0, 2} and {1, 3} are never symmetric.

Crossings and TIE
~~~~~~~~~~~~~~~~~

Let a6 be the previous instant and b6 this instant, both in the current word's
frame (an instant of word w − 1 sits at its own p6 − 1024, of word w − 2 at
p6 − 2048). Each sample is compared with the selected threshold c_i taken from
the set of the word that holds sample i, f[i] = (s[i] ≥ c_i). These are the 48
comparators, 16 samples against three thresholds, and each word keeps its flags
with its own set. The slicer searches the sample pairs (j, j + 1) for j from
a6 >>> 6 to ((b6 + 63) >>> 6) − 1. A rising type flags a pair with !f[j] and
f[j+1], a falling type one with f[j] and !f[j+1], and the lowest flagged j wins.
With c the selected threshold from the set of the word that holds sample j::

    rising:   num = c - s[j],  den = s[j+1] - s[j]
    falling:  num = s[j] - c,  den = s[j] - s[j+1]
    frac = 0 if den <= 0 or num <= 0, else min(63, floor(64·num / den))
    x6   = 64·j + frac
    TIE  = 2·x6 - a6 - b6                  (13-bit signed, 1/128 sample)

TIE is the crossing time less the midpoint of the two instants. If no pair is
flagged, the hit is still made with TIE = 0 and NOCROSS counts it. Four
pipelined dividers, one a slot, compute the fractions.

The clamp and the choice of set matter only where a transition spans a
threshold update. Take a rising 0>1 edge with s[−2] = 70 and s[−1] = 102 in the
previous word, whose T0 is 100, and s[0] = 130 in the current word, whose T0 is
104, with a6 = −256 and b6 = 0. The flags give f[−2] = 0 and f[−1] = 1, so j =
−2, and the fraction uses T0 = 100, which gives floor(64·30/32) = 60, x6 = −68
and TIE = 120. Had the divider used the newer set, 64·34/32 = 68 would not fit
in six bits.

Phase detector and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symmetric transition gives the Mueller-Muller error::

    e = -s·wgt·(y_prev + y - 128·c)

Here s is +1 for a rising and −1 for a falling type, wgt is 3 for 0↔3 and 1
otherwise, and c is the selected threshold from Θ(w) of the word of this
instant. Other transitions give e = 0. This is e = y[k]·d[k−1] − y[k−1]·d[k]
with the levels centred on c. The word sum WS(w) adds the errors decided in word
w, and pair m gives E_m = WS(2m) + WS(2m + 1), 22-bit signed. A lone word at the
end of a record never completes its pair and makes no update.

The loop filter runs once a ``clk_div2`` cycle. With LOOP_EN set::

    corr_m = clamp(E_m >>> KP, -32768, 32768)
    T_m'   = clamp(T + ((E_m + h_m) >>> s_m), T_lo, T_hi)

Here s_m = KI + g_m is the integral shift and h_m = 2^(s_m − 1) (0 for
s_m = 0), so the integral step is E_m / 2^s_m rounded to the nearest integer,
halves upward, in exact integer arithmetic (0 for every shift of 21 or more). Rounding matters here. A truncated step is on average half a
unit of 2^-16 samples too low every update, so T creeps downward until the
detector returns that half unit. On flat symbol tops the detector returns
nothing until the instants reach the early edge of the top, so a truncating
loop rests there, 0.1 UI or more early, and a later step toward the far side
carries it near half a UI, where the detector has no gain.

The bounds on T are set at START from T_0, the programmed PERIOD floored at
4·2^16::

    T_lo = max(T_0 - (T_0 >> 9), 4·2^16)
    T_hi = min(T_0 + (T_0 >> 9), 16·2^16 - 1)

The integral path can therefore move T by at most T_0/512 (0.195%) from
PERIOD. For example, PERIOD = 0x4B388 (4.7013 samples) gives T_0 >> 9 = 601,
so T stays between 0x4B12F and 0x4B5E1. The bound is needed because the
detector has little gain while the phase error is near half a UI. At KI = 6
the integral path can move T out of the pull-in range in that time, before the
proportional path has moved the phase, and once the loop slips cycles the
integral path drifts T further from the UI instead of back.

g_m is the tracking gear, which adds one bit to the integral shift once the
loop has been quiet for 512 updates. Here, and in the lock monitor below,
updates are the pairs made with LOOP_EN set, counted from START, so that m is
the pair number as long as LOOP_EN stays set. An update is quiet when
``|E_m| <= 1024·n_m``, where n_m is the number of instants in words 2m and
2m + 1. Update m uses KI + 1 (g_m = 1) exactly when m ≥ 512, updates
m − 511 to m are all quiet and none of updates m − 512 to m − 1 is a jump
(below), and KI otherwise. The first 512 updates of a record, and a loud
update and the 511 after it, therefore use KI, and a record of at most 1,025
words never reaches the gear. In the RTL a count of quiet updates, saturating
at 512, is cleared at START, set to 1 by a loud update and to 0 by a jump
update, loud or not. COMMIT leaves it as it is, and a pair made with LOOP_EN clear is no
update and leaves it alone.

The gear is there for symbols with flat tops. With transitions of about half a
UI, an instant anywhere on the flat middle of a symbol gives no error, so the
loop learns of a phase drift only when the instants reach the edge of the top.
A pair holds eight instants at 4 samples a UI, and at KI = 6 the integral path
then turns T around so fast, and so far, that the phase crosses the whole top
before the proportional path has pulled it back. T swings between its bounds,
and a swing can end with instants 0.3 UI or more from the symbol centre, where
they decide wrong after thousands of right words. At KI + 1 the swing dies
out. The same shift from the 512th update on, whatever the errors, narrowed
the pull-in range, so the gear returns to KI whenever the errors grow. The
quiet limit grows with the instants of the pair because the error sum does.
The committed ``short_ramps`` record (PERIOD 0x40083, equal to the UI, ramps
of 0.57 UI) decides every instant right from word 0 to its end. Without the
gear, instants in words 1,689 to 1,694 decide wrong.

Marginal instants and the lock monitor
""""""""""""""""""""""""""""""""""""""

The Mueller-Muller detector has a false lock. Its average error crosses zero
with a restoring slope about 0.4 UI from the symbol centres (0.39 UI at 6
samples a UI with ramps of 0.94 UI), where a third or more of the decisions
are wrong and the detector holds the instants rather than pulling them back to
the centre. A step or a burst that leaves the loop there can hold it there for
a thousand words or more. The lock monitor finds this state from the decided
levels and moves the phase by half a UI, which from either false lock lands
within about 0.2 UI of the centre.

An instant is marginal when its level lies close to a threshold, that is when
``|y − 64·Θ_j| < 4·(Θ_2 − Θ_0)`` for some j, with the thresholds Θ(w) of the
instant's word. At the default thresholds (64, 128 and 192) the band is 8 LSB
on either side of each threshold, an eighth of the level spacing. Let a_m be
the marginal instants in words 2m and 2m + 1. In lock on a clean waveform
with transitions up to 1 UI long no instant is marginal. Longer transitions,
jitter and noise make some marginal, and so do thresholds set far from the
midpoints between the levels. Near the false lock the share depends on where
exactly the instants sit (0 to 40% at 6 samples a UI with ramps of 0.94 UI),
and while the waveform carries no symbols about 18% are.

Updates outside a jump are counted in blocks from START. A block ends with the
update that brings its instants to 64 or more (8 updates at 4 samples a UI, 32
at 16), and it is lost when a of its n instants are marginal with
``32·a ≥ 7·n``. When a block is lost and the block before it was lost too, the
next floor(T) updates are a jump, with floor(T) taken from T at the update
that ends the second block, before that update applies (4 to 15). Every jump
update has corr_m = 32768, half a sample, and T_m' = T, and it clears the
quiet count of the tracking gear. After the jump a new block starts, and the
lost block before the jump does not count again. floor(T) steps of half a
sample move the phase by 0.40 to 0.5 UI. The first half sample of a jump
reaches the phase at the earliest 41 words after the loop reaches a false lock
at 4 samples a UI (two blocks of 16 words and the loop's 9-word delay), and
137 words after it at 16. START clears the block, the lost flag and any jump
in progress. COMMIT leaves them, and a pair made with LOOP_EN clear neither
counts nor ends a jump. Thresholds with Θ_2 ≤ Θ_0 give an empty band, and
the monitor then never jumps.

The band and the share are set against jumps in lock. With a band of an
eighth of the span and a share of 3/8, four records of 6,000 words with
transitions 1.6 UI long at 4 samples a UI jumped 106 times after word 1,000,
and four with THRESH at (48, 128, 172) and the default levels 330 times, each
jump costing a burst of wrong decisions. With the values above the same
records, and others with longer transitions, jitter of up to 0.15 UI rms or
10 LSB of noise, made one jump in all after word 1,000 (run 051).

The committed ``step_relock`` record shows the rounding. Its UI is 0.1%
above PERIOD = 8.0, its ramps are 0.676 UI long, and the waveform steps 1.982
samples (0.248 UI) later at word 3,000. With a truncated integral step and no
lock monitor the instants rest 0.16 UI early before the step, and after it
they decide wrong up to word 4,054. With the rounded step they wander across
the flat tops, here from 0.16 UI early to 0.16 UI late, and every instant
after the step decides right. The ``relock`` record (step of 0.37 UI at word
1,200) ends near the false lock and relocks after a jump at updates 620 to
623, and ``offset_step`` after three jumps.

With LOOP_EN clear, corr_m = 0 and T is unchanged. The update from pair m
applies from word 2m + 9 (``LOOP_WORDS``). T(w) = T_m' for w ≥ 2m + 9 until the
next update, and corr_m is added to P(2m + 9) in the carry rule. The correction
is limited to half a sample an update. Because the delay is counted in words, it
holds under stalls, and at full rate it gives the loop latency of 10 clk cycles
derived under Sizes and margins.

LOOP resets to KP = 0, KI = 6 and LOOP_EN = 1. A phase error of one sample
gives the detector about 6,000 to 7,000 units a pair, and the correction is
counted in 2^-16 samples, so even KP = 0, the strongest setting, corrects only
about a tenth of the error a pair at T = 4. That gain is already near the
stability limit of a loop with a 9-word delay. A longer UI has fewer and
flatter transitions a word, so the detector's gain falls as the UI grows and
lock takes longer.

We measured the loop at the reset configuration with ``python3
model/loop_study.py`` (its default options, 10,200 records on the reference
model, 27 minutes on four processes). The records hold random PAM4 symbols
at the default levels, with raised-cosine transitions, a random phase and
1 LSB rms of noise. Acquisition, step and burst records have 12,000 words and
transitions 0.5 to 1.0 UI long. For acquisition the UI is 0 to 0.19% off
PERIOD, with 200 records at each offset. Step records are 0.1% off and move
the waveform 1 to 2 samples earlier or later at word 5,000. Burst records are
0.1% off and replace 100 to 400 words from word 5,000 with random samples.
There are 300 records of each kind for every PERIOD. Tracking records have
60,000 words and transitions 0.5 to 0.6 UI long, with the UI at PERIOD or
0.05% off, 50 records of each for every PERIOD. The UI lies above PERIOD at
PERIOD = 4.0, because T cannot follow it below 4 samples, and on either side
elsewhere. A record is locked from the first word after which every instant
decides the symbol that the waveform holds there, up to the end of the record
or to the step or burst, provided that at least 2,000 instants follow. A run
of right decisions alone does not show lock at long UIs, because a loop that
slips cycles slowly there can decide right for 500 words between slips. Lock
time is counted in words from START, and relock from the end of the step or
burst. The 2,000 instants that must follow cap what a record can show: a lock
later than about word 11,500 at PERIOD = 4.0, or word 10,000 at 15.5, counts
as no lock, and the worst times are those seen within a 12,000-word record. A
tracking record counts when it locked before word 12,000, and fails if it
decides any instant wrong after that word. The pull-in range is the largest
offset up to which every acquisition record locked within its record.

======  ========================  =======  ==========  ===========  ============  ==========  ========  ========
PERIOD  Locked at 0, 0.05, 0.10,  Pull-in  Lock        Step relock  Burst relock  Bursts not  Tracking  Tracking
        0.14 and 0.19% (of 200)            (median,    (median,     (median,      relocked    lock      records
                                           worst)      worst)       worst)                    worst     wrong
======  ========================  =======  ==========  ===========  ============  ==========  ========  ========
4.0     200, 200, 200, 200, 200   0.19%    0, 352      29, 326      0, 167        0           236       0 of 100
4.7     200, 200, 200, 200, 200   0.19%    0, 1,804    10, 367      13, 569       0           238       0 of 100
6.0     200, 200, 200, 200, 200   0.19%    0, 2,199    0, 252       0, 1,247      0           323       0 of 100
8.0     200, 200, 200, 200, 200   0.19%    0, 3,694    0, 285       0, 1,488      0           431       0 of 100
11.0    200, 200, 200, 200, 200   0.19%    97, 4,090   0, 58        0, 1,194      0           765       0 of 100
15.5    200, 200, 200, 200, 200   0.19%    149, 9,681  0, 111       0, 1,767      0           1,452     0 of 100
======  ========================  =======  ==========  ===========  ============  ==========  ========  ========

The median lock time is 0 at 4 to 8 samples a UI because in most records the
starting phase already decides every symbol right. Every step and burst
record was locked before its event and locked again after it. The pull-in
range is therefore 0.19% of the record's UI from 4 to 15.5 samples a UI, the
largest offset measured, and PERIOD must be programmed within it.

The table's worst lock at 4 samples a UI holds for its own records only.
Tracking records drawn with another seed (``--seed 2 --periods 4.0
--tracking 700``, 1,400 records of 60,000 words with transitions 0.5 to
0.6 UI long, half at the UI and half 0.05% above it) all locked and none
decided wrong after locking, but 12 of the 700 at 0.05% locked later than
word 352, three of them after word 1,086 and the latest at word 1,457. In
these records the loop swings across the flat tops until the tracking gear
engages from update 512 on. Over such records the worst lock at 4 samples a
UI is therefore about 1,500 words.

Before the tracking gear (run 040) the worst relock after a step was 311,
865, 809 and 534 words at 4.0, 4.7, 6.0 and 8.0 samples a UI, and after a
burst 305, 980, 2,799 and 4,182 words, with two bursts at 11 not relocked.
Against those figures, and the lock and pull-in figures of that loop, two
figures here are higher: the worst step relock at 4.0 (326 words, one record)
and at 15.5 (111 words, where that loop relocked every record it had locked
at once but left 22 of 300 unlocked before the step). Every other worst
figure is lower, and the pull-in range is wider at 8 samples a UI and above.
The median lock times at 11 and 15.5 samples a UI (97 and 149 words,
against 0) are taken over offsets up to 0.19%, and that loop's within its
narrower pull-in ranges (0.05% and none).
On
4,800 further step records and 2,400 further burst records at 4.0 to 8.0
samples a UI, drawn the same way (run 051), the 90th and 99th percentiles
and the worst relock are lower than those of the loop before the gear at
every PERIOD, for example 103, 200 and 248 words against 110, 232 and 468
after a step at 4.0.

Threshold adaptation
~~~~~~~~~~~~~~~~~~~~

The four levels L[0..3] are 14-bit unsigned in 1/64 units and START sets them
to 64·LEVELS[d]. Over group g every instant adds y to SUM[d] and 1 to CNT[d] for
its decision d. At the end of the group, with ADAPT_EN set::

    L[d] = clamp(L[d] + ((SUM[d] - CNT[d]·L[d]) >>> KA), 0, 16320)

SUM[d] − CNT[d]·L[d] is CNT[d] times the distance from L[d] to the group's
mean, so an update multiplies the level's error by 1 − CNT[d]·2^-KA. A group
holds at most 16 instants at T = 4, and CNT[d] reaches 16 when all of them
decide d. KA must therefore lie between 4 and 15. That keeps the factor in
[0, 1) for every CNT[d] from 1 to 16, and the level approaches the mean without
overshoot. At KA = 3 a full group gives a factor of −1 and the level
oscillates, and below 3 it can diverge to the clamps. For example KA = 4 with
CNT[d] = 16 moves the level onto the group's mean in one update.

With ADAPT_EN set, Θ(w) holds the midpoints Tj = (L[j] + L[j+1]) >> 7, computed
from the levels after the updates of every group g with 4g + 12 ≤ w
(``ADAPT_WORDS``). From START until the first update they come from the initial
levels. With ADAPT_EN clear, Θ(w) is the THRESH register. The update of group g
first applies to word 4g + 12, the first word of group g + 3, so a set always
covers a whole group. That leaves nine words after the group's last word, one
more than the loop has, and the schedule under Sizes and margins uses all of
them. A COMMIT that changes THRESH or ADAPT_EN during a record applies from the
word 4g that enters at the commit's group boundary.

Beats and binning
~~~~~~~~~~~~~~~~~

A word with at least one instant sends one edge beat with a slot mask, its
record word index modulo 2^16 and its instants' p6 as 11-bit two's complement
(5 integer and 6 fractional bits, which covers [−5, 15)). A word with no
instant sends nothing. The interface specification gives the bit layout.

Every transition makes a hit with its bank and TIE. The bank bins it::

    TIE <  WIN_LO                          below counter
    TIE >= WIN_HI                          above counter
    bin = (TIE - WIN_LO) >> BIN_SHIFT      above counter if bin > 255

The rules apply in the order given, so with WIN_LO above WIN_HI a TIE that meets
both of the first two is counted below.

Bins and the below and above counters are 32-bit and saturate at 2^32 − 1. Bin
b sits in macro word b/2, in bits 31:0 for even b and 63:32 for odd b. The
defaults (WIN_LO = −512, WIN_HI = 512, BIN_SHIFT = 2) give 256 bins of 1/32
sample over ±4 samples, one UI either side at T = 4.0.

A bank takes up to two hits a cycle, since a type recurs at most every other
UI. Two hits to one macro word merge into one entry with an increment of 0 to 3
on each half. Other hits enter the queue, and a new hit merges with the queue's
tail only while neither half's increment would pass 3. The read-modify-write
reads at one edge and writes the sum at the next, and a read of the word being
written takes the forwarded sum. The macro model returns X on a read that meets
a write to the same word, so any reliance on the macro's collision behaviour
fails in simulation. A readout takes the read port for one cycle ahead of the
queue. A clear erases every hit that has reached the bank when it starts, in
the input register and the queue included, and zeroes the below and above
counters. It then writes zeros to all 128 words while the queue holds the later
hits, which are counted after the clear.

Hold-off
~~~~~~~~

Release 1.1 leaves the words 0 to HOLDOFF − 1 of a record out of the
histograms, as the interface specification describes. ``cdr_advance`` loads a
32-bit down-counter from HOLDOFF at START and decrements it for every record
word that it takes into the core, down to 0. A word taken while the counter is
not 0 is marked as held off. The mark enters the core's first stage with its
word and moves down a 9-stage shift register on ``gclk`` beside the word's data
and then through the output register beside its hits, so that it arrives in
binning as ``hit_held`` in the same cycle as the word's hit valids. The first
binning stage clears the valid bits of a marked word's hits. They then reach
no queue, no bin and no below or above counter, and HITS, which counts the hits
that leave binning for the banks, leaves them out as well. NOCROSS is counted
from the core's hit outputs ahead of binning and still includes them.

The core makes every hit in the word that holds its later instant, which is the
word the specification assigns it to. A transition that ends on an instant
carried into the next word at a negative position is therefore marked with that
next word, with no extra logic.

A gate that compared the live WORDS counter with HOLDOFF at the binning input
would be simpler, but it would open early. WORDS counts a word as it enters the
input buffer, and at full rate that word's hits reach the first binning stage
about 11 cycles later (one in the buffer, 9 core stages and the output
register), so the gate would open about 11 words early. Under stalls the gap
changes with the buffer's fill and the core's stops, and the histograms would
then depend on backpressure. The mark travels with its word instead, like
everything else the core carries, and the hold-off gives the same result under
any stalls.

Verification
------------

The reference model ``model/cdr_model.py`` gives every output of the engine
word by word, and ``tests/gen_cases.py`` writes the cases in ``tests/cases``
from it. The ``short_ramps`` and ``step_relock`` cases also hold the symbol
that the waveform holds at every UI, the word from which the loop decides
every instant right and, for ``step_relock``, the step and a relock limit of
534 words, the worst relock after a step at 8 samples a UI that this
specification gave before the tracking gear. For these records the
testbench forms the decision at every reported instant from the samples, as
the interpolators define it, and compares it with the waveform's symbol.
Before a step every instant from the lock word on must decide right. After
it the testbench finds the relock word and fails when it lies more than the
limit after the step.

No record gives a pair whose sum lies exactly on the gear's quiet limit, or a
block exactly on the lock monitor's 3/8, so ``make loop_gear`` runs the loop
filter alone and drives its word sums, instant counts and marginal counts
directly. It checks the period, the correction and the next jump against the
loop law above at every clock edge, over the count of quiet updates, the
limit itself (E = ±1024·n quiet, ±(1024·n + 1) loud, for n = 0 to 8), the
rounding at exact halves, block ends and lost blocks at their edges, jumps at
several T, START, LOOP_EN clear, a lone word and both clamps. ``make
checks_test`` runs it on 30 mutants of the filter and requires each to fail.

Sizes and margins
-----------------

Loop latency
~~~~~~~~~~~~

Loop latency runs from the port register of word 2m, the first word of a pair,
to the phase accumulator's P of word 2m + 9, the first word that uses the
pair's correction. The table counts clk edges at full rate from the one that
loads word 2m into its port register. From edge 3 on it follows the pair's
second word, because the pair sum waits for that word's sum.

====  ============================================  ======================  ===================
Edge  Stage                                         Clock                   Register
====  ============================================  ======================  ===================
1     word 2m enters the core's first stage, P(2m)  ``gclk``                ``position``
2     second word of the pair enters                ``gclk``                ``current``
3     interpolation, sample pick                    ``gclk``                ``sample_low``
4     interpolation, level                          ``gclk``                ``level``
5     decision, type and centred levels             ``gclk``                ``centred_3``
6     MM error, word sum and pair sum               ``gclk``                ``pair_total``
7     KP and KI shifts, correction clamp            ``clk_div2``            ``correction_step``
8     period update and jump to the next word       ``gclk``                ``next_jump``
9     phase operands and loop period                ``gclk``, ``clk_div2``  ``step``, ``period``
10    new P                                         ``gclk``                ``position``
====  ============================================  ======================  ===================

The two ``clk_div2`` edges come as words 2m + 6 and 2m + 8 enter. Word 2m + 9
enters at edge 10 with its P already corrected, so the latency is 10 clk
cycles, which is the limit. The second word of the pair is loaded one edge
later, so its latency is 9 cycles. Beats and hits leave the core
``CORE_DEPTH`` = 9 edges after their word entered.

The ``phase_step`` run of the testbench infers the latency from port timing,
because the testbench may not reach inside the design. ``make latency`` measures
it at the registers in a probe that runs on the RTL only. It counts from the
clk edge that writes a word into its input buffer entry to the first edge at
which ``position`` holds a P that includes the correction of that word's pair.
At full rate it counts clk edges. Under stalls it counts the edges at which the
core advanced (``gclk`` edges) after the load edge, up to and including the
position edge, and gives the clk cycles as well. The limit of 10 applies to the
full-rate count and to every advance count. ``make checks_test`` runs the probe
with ``+limit=9`` to see it fail.

The probe keeps the phase error of every word before the measured one at zero,
so that P stays exactly 0 at T = 4.0. Its record holds each symbol for two UI,
steps the levels 0, 1, 2, 3, 2, 1 and ramps linearly from one symbol to the
next, so every transition is symmetric and both of its instants sit on nominal
levels. From the measured word on, the waveform is one sample late, and each
transition then gives an error of +1024. The probe checks that the measured
word makes the record's first nonzero word sum, that its pair makes the first
nonzero pair sum, and that the first P other than 0 is exactly that pair's
correction (KP = 0). We measure pair 8 (words 16 and 17) of a 32-word record.

Input stalls drop ``smp_valid`` in about half of the cycles. Output stalls hold
``edg_ready`` low in about three cycles of four from the load of the measured
word until its correction, so the core stops with the pair inside it. Each
stall case runs three seeds and fails if no stall falls between the load and
the position edge. ``make latency`` measured:

==============  ===========  ========  ==========
Stalls          Word         Advances  clk cycles
==============  ===========  ========  ==========
none            first (16)   10        10
none            second (17)  9         9
input           first        10        17 to 19
input           second       9         16 to 18
output          first        10        16 to 22
output          second       9         14 to 17
==============  ===========  ========  ==========

In every case the correction lands in P of word 25 (2m + 9). The probe does not
cover a word that is loaded while earlier words wait in the input buffer, which
happens under sustained backpressure on the edge stream. Such a word enters the
core one advance later for each word ahead of it, up to seven.

Adaptation delay
~~~~~~~~~~~~~~~~

The adaptation of group g is timed in the same way, with edge 4g + k being the
one at which word 4g + k enters the core at full rate.

================  =========================================================
Edge              Stage
================  =========================================================
4g + 4 to 4g + 7  level sums of each word, by decision
4g + 5 to 4g + 8  group sums
4g + 9            group sums held
4g + 10           product CNT·L
4g + 11           deviation SUM − CNT·L
4g + 12           step, shifted by KA
4g + 13           levels, on ``clk_div4``
4g + 14           thresholds into the decision stage with word 4g + 12
================  =========================================================

The product uses the levels of group g − 1, which change at edge 4g + 9. Word
4g + 12 is the first whose decisions see the levels of group g, as specified
under Threshold adaptation.

History depths
~~~~~~~~~~~~~~

An instant can sit as early as −5, and its interpolation reads s[i] with
i ≥ −5, so the interpolators keep the previous word's last five samples. The
slicer needs every sample between a transition's two instants. The later
instant can be at −5 and the earlier one up to T + 0.5 < 16.5 samples before
it, so the search can start at sample −22. That sample lies in the word before
the previous one, and the slicer therefore keeps two previous words with their
flags and threshold sets. After a slip the gap is up to 2T + 0.5, which the
same two words cover because slips only occur below T = 4.125.

Histogram queues
~~~~~~~~~~~~~~~~

A queue at its start threshold must still take every hit that can arrive
before the core stops. No entry is assumed to drain, because a clear holds the
queue for 128 cycles, and each word can add two entries to a bank. The hits
still to come belong to the ``CORE_DEPTH`` + ``BIN_DEPTH`` words between the
core's input and the bank and to two more words, the one whose entries take the
queue across the threshold and the one in the bank's input register. The
package sets::

    CORE_DEPTH  = 9
    BIN_DEPTH   = 2
    QUEUE_START = 4
    QUEUE_DEPTH = QUEUE_START + 2·(CORE_DEPTH + BIN_DEPTH + 2) = 30

The words inside the core are counted although the gated core holds them while
it is stopped, so the depth has margin and no queue can overflow from any state.
The start threshold sets the throughput cost. On random PAM4 about one word in
nine leaves an entry queued for a cycle, so a threshold of 0 or 1 would stall
the core about once in nine words (3.6 UI a cycle). With a threshold of 4 a
queue stops the core only after several two-hit words to one bank in close
succession, which is rare on random PAM4. The ``workload`` run prints QSTALL
to show what remains.

Input and edge buffers
~~~~~~~~~~~~~~~~~~~~~~

``smp_ready`` comes from a flop, so the buffer must take the word that arrives
in the cycle after it falls. Two entries are enough for full rate. The other six
let the buffer ride through short core stops without dropping ``smp_ready``.

The edge buffer holds ``EDGE_DEPTH`` = 16 beats. Its count is registered, so a
beat made at one advance is in flight for one cycle before the count includes
it. The core advances only while the free entries cover the record words in
the core plus one, and every record word is counted as a beat whether or not it
makes one, so the buffer can never overflow. Empty words make no beat. At full rate with ``edg_ready`` high it holds one or
two beats and never stops the core. The remaining entries absorb short stalls
of the edge stream.

Clocks, modes and resets
------------------------

=========  ============================================  =========  ==========================  =================
Clock      Source                                        Period     Domain                      Setup uncertainty
=========  ============================================  =========  ==========================  =================
clk        port, north                                   888.9 ps   most logic, macro ports     26.7 ps
clk_div2   divider flop on ``gclk``, then its clock mux  1777.8 ps  loop filter                 53.3 ps
clk_div4   divider flop on ``gclk``, then its clock mux  3555.6 ps  threshold adaptation        106.7 ps
pclk       port, north                                   10 ns      APB registers               300 ps
scan_clk   port, north                                   10 ns      every flop in shift         300 ps
=========  ============================================  =========  ==========================  =================

Hold uncertainty is 8 ps on every clock. The divided clocks are created on their
clock-mux outputs, never on the divider flop. Their edges coincide with clk
edges, and a stall only lengthens their periods, so every path among clk,
``clk_div2`` and ``clk_div4`` is timed as a synchronous single-cycle path. No
false path and no multicycle path is planned between them. A multicycle path
added later needs an RTL enable, a reason in the SDC and a proof or bench
assertion. ``pclk`` is asynchronous to all others. Its crossings use
synchronizers and held, qualified data, bounded by ``set_max_delay`` with
``set_false_path -hold``.

=======  =============  ===========  =====================================================
Mode     ``scan_mode``  ``scan_en``  Clocks
=======  =============  ===========  =====================================================
func     0              0            clk, clk_div2, clk_div4, pclk
shift    1              1            scan_clk only, selected by every clock-root mux
capture  1              from tester  scan_clk only, one pulse with ``scan_en`` at 0
=======  =============  ===========  =====================================================

In shift, ``scan_mode`` holds every reset inactive and each clock gate is
enabled through its test input, ``scan_en``. Capture has the same set-up with
``scan_en`` left to the tester, which drops it after the last shift edge,
gives one capture pulse and raises it again to unload. Release 1.2 constrains
and signs off capture (section Scan capture), and the releases before it time
func and shift only.

Reset sequence
~~~~~~~~~~~~~~

``rst_n`` resets the engine (clk, ``clk_div2`` and ``clk_div4``) and
``presetn`` the APB registers. The engine synchronizer asserts at once, through
an asynchronous clear, and releases on clk. Every other copy of a reset acts on
clock edges only. ``presetn`` passes a two-flop synchronizer without a clear on
pclk, the clk end of the handshakes takes that APB reset one pclk edge later
(``apb_late_n``, then a clk synchronizer), and it takes the engine reset from
``engine_hold``, one or two clk edges after ``rst_n`` falls. These copies gate
the loads of registers that they do not reset (the configuration fields, the
APB snapshot, the held answer and ``bank_reading``), and a reset that asserted
between edges could load some bits of such a register and not others. Because
the clk end enters reset after the APB side, a command that the APB side has
answered reaches the clk end first and is carried out whole. The project's
reset-cone check holds every register that an asynchronously asserted reset
reaches to be reset by it. The synchronizers without a clear are preset by
``scan_mode``, which holds them inactive in shift and capture and keeps them
out of the scan chains. Every core and bank clock gate is open while a
functional reset is asserted, because a gated register would otherwise never
see its synchronous reset. The divider flops have asynchronous resets and stop
the divided clocks while the engine is in reset. The clk end of every pclk
handshake is reset by either reset, so a reset of one side never leaves a stale
request. After ``rst_n`` rises the sequence is:

=============================================================  =============
Step                                                           clk cycles
=============================================================  =============
``rst_n`` release through the engine synchronizer, which        2
also releases the divider
functional resets held with every gate open (two clk_div4      8
periods, so divided-clock flops see reset edges)
banks clear themselves                                         128
ENGINE_READY reaches the pclk side                             up to 3 pclk
=============================================================  =============

The minimum length of ``rst_n`` is set by the command and readout handshakes.
Their pclk end must see the engine reset, drop its request and clear CMD_BUSY,
and the withdrawn request must reach the clk end before the clk end leaves
reset, or the clk end would take a stale command. Counted from the fall of
``rst_n`` in the worst case:

================================================================  ============
Event                                                             By clk cycle
================================================================  ============
engine synchronizer asserts, gates open, clk flops reset          2
pclk end sees the engine reset (three pclk edges)                 34
pclk end drops its request and CMD_BUSY (one more pclk edge)      45
withdrawn request reaches the clk end through its synchronizer    48
================================================================  ============

The clk end stays in reset for the pulse plus the 10 cycles of the release
steps, so a pulse of 38 cycles would do. We set the minimum at 64 clk cycles
(57 ns) so that the handshake has ended at both ends while ``rst_n`` is still
low, without relying on the release steps, with 16 cycles in hand.

The pclk part of this count is up to four pclk edges, which a slower pclk
stretches past 64 clk cycles (at 25 MHz, 64 clk cycles are less than two pclk
cycles). ``rst_n`` must therefore also stay low for 5 pclk cycles. Four pclk
cycles cover the four edges, and the two clk cycles before them and the three
clk cycles for the withdrawn request fit in the fifth. At 100 MHz the 64 clk
cycles are the longer bound.

``presetn`` must stay low for 4 pclk cycles. Its pclk synchronizer asserts the
APB reset at the second or third pclk edge after the fall, and the registers
take it one edge later. ``apb_late_n`` passes it on at the next pclk edge, and
the clk end enters reset within three clk cycles (2.7 ns) of that and drops
any request or response it holds. That change must then pass the two-flop
pclk synchronizer back before the pclk end leaves reset, two or three pclk
edges after ``presetn`` rises, so that it does not see a stale acknowledge.
With ``presetn`` low for 4 pclk cycles, the clk end is in reset by the fourth
edge at the latest plus 2.7 ns, its change reaches the pclk side two edges
later, and the pclk end leaves reset at the sixth edge at the earliest.

Floorplan
---------

Outline
~~~~~~~

The outline comes from the first synthesis and is fixed at RTL freeze::

    core area = (standard-cell area + 12 × 280.9 um²) / 0.52,  width : height = 1.6 : 1

Here 280.9 um² is one macro (8.36 × 33.6 um) and 0.52 the starting
utilization. The estimate of 6,000 um² of cells gives a core of 18,021 um², about
170 × 106 um.

The first synthesis of the committed RTL gave 68,006 cells (run 002). The
outline was frozen on the synthesis of the frozen RTL (run 006), 10,270.8 um²
of cells and 3,370.8 um² of macros. Its core is 204.876 × 127.440 um (1.608
wide), 52.25% full at the start. The height is a whole number of 2.16 um
steps (8 rows), so that a macro flush with either core edge keeps its pins on
the M4 tracks, and the die adds 2.16 um on every side: 209.196 × 131.760 um,
27,563.7 um². Releases 1.0, 1.1 and 2.0 use this outline.

Release 3.0 has an outline of its own, 13% smaller, for a die of at most
24,000 um². Its core keeps the 1.6 ratio and 1.0's margin, and its height is
again a whole number of 2.16 um steps:

====================  ===============================  ===============================
Item                  Releases 1.0 to 2.0              Release 3.0
====================  ===============================  ===============================
Core                  3794 sites × 472 rows,           3525 sites × 440 rows,
                      204.876 × 127.440 um             190.350 × 118.800 um
Core ratio            1.608                            1.602
Die                   209.196 × 131.760 um,            194.670 × 123.120 um,
                      27,563.7 um²                     23,967.8 um²
Start utilization     52.25% (sets the outline)        59.91% with 1.1's netlist
                                                       (run 023), held at 62% or less
Band between the      60.24 um                         51.6 um
macro rows
====================  ===============================  ===============================

The start is counted as the floorplan check counts it, synthesized cells and
macros on the core. A die of 195.9 × 122.5 um would meet 24,000 um² but is off
the row grid, and rounding it up to whole rows at 1.6:1 passes the goal, which
is why the compact outline is given in sites and rows.

Placement
~~~~~~~~~

The data flows from west to east. The west third holds the input buffer at the
sample pins, then the slicer, the interpolators and the dividers. The sample
window register is replicated for the comparators, the interpolators and the
crossing selectors, since each sample bit has about 20 loads. The centre holds
the phase accumulator, classifier, phase detector, loop filter, adaptation, TIE
and hit routing. The clock root, its scan mux and the divider sit under the clk
pin near the north centre, with the APB registers beside them.

The macros fill the east in two rows of six. The north row is flush with the
north core edge and the south row with the south edge. Each row holds three
facing pairs, MY then R0 from west to east, so that the two banks' M4 pins face
a shared 10 um channel. The channel holds the pair's read-modify-write logic and
room for hold buffers. A pair is 8.36 + 10 + 8.36 = 26.72 um wide, so the
macro field is 80.2 um wide and 67.2 um high, which leaves a band of 38.8 um
between the rows at the estimate. The queues and counters fill that band. At
the estimate the macro field takes the east 47% of the width.

The edge buffer was planned in the band beside the ``edg_*`` pins. In every
release it sits where placement puts it, in the centre-west, about 100 um
from the east pins, where repair closes its port paths. Release 3.0 tried the
band (run 024): there its output registers took an early leaf of the clk tree
and a hold buffer on ``edg_ready``, so the port path had less margin, not
more (+13.8 ps against +71.2 ps behind the tree), and bank 6's logic split
around its macro into overflow on M6. The compact part therefore keeps the
edge buffer in the centre-west as well.

Pins
~~~~

=====  ===================================================  ====  ======
Edge   Ports                                                Pins  Layers
=====  ===================================================  ====  ======
West   ``smp_data``, ``smp_valid``, ``smp_ready``           130   M4
East   ``edg_data``, ``edg_valid``, ``edg_ready``           66    M4
North  APB, ``clk``, ``rst_n``, ``pclk``, ``presetn``,      90    M5
       ``scan_clk``
South  ``scan_mode``, ``scan_en``, ``scan_in``,             34    M5
       ``scan_out``
=====  ===================================================  ====  ======

The east pins sit in the band between the macro rows.
The north pins sit west of the macro field. No pin is on M7.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

Routing uses M1 to M7. The chip's global buses take a third of the M7 tracks in
three vertical corridors, each one ninth of the core width and centred at 1/6,
1/2 and 5/6 of it (at the estimate 18.9 um wide, centred at 28.3, 84.9 and
141.5 um). They carry no wire, via or pin of the block and are routing
obstructions from the floorplan on.

The grid has M1 and M2 rails on the cell rows, M5 and M6 straps, and M7 straps
outside the corridors, which are the block's supply pins. Each macro's M4
supply pins are strapped on M5 across the macro. The static drop must stay at
or below 3% a rail at the workload's power, with 2.0 mW added for each macro.

Clock trees
-----------

==============================================================  ===============
Target                                                          Value
==============================================================  ===============
Insertion delay of clk, from the clk port                       350 ps or less
Insertion delay of the divided clocks, from the clk port        420 ps or less
Skew within each domain                                         80 ps or less
Skew between clk and each divided clock at every crossing flop  80 ps or less
Port registers against the mean clk arrival (tree target)       ±40 ps
SLVT share of all cells                                         32% or less
==============================================================  ===============

Sign-off holds every port register within 44 ps (5% of the period) of the mean
clk arrival at SS and FF. Most flops sit behind the core's gates and set that
mean, so the tree script aims at ±40 ps for the port registers. The divided
domains are small and central, so their trees are short, and delay at their
roots brings their leaves within 80 ps of clk's. Clock buffers are SLVT. Trunks
run on M5 and M6 with a non-default rule and on M7 outside the corridors. A
macro clock pin loads 25 fF, about fifty times a flop, so each macro's two
clock pins get their own BUFx12-class driver after the bank's clock gate,
placed at the pins, and the bank's flops sit on separate leaves. In shift the
four trees are balanced as well. The pclk tree gets root delay up to clk's
insertion, and the ``scan_clk`` inputs of the divided-clock muxes carry a delay
equal to the divider stage (three buffers in ``cdr_clock_delay``), because the
ASAP7 scan flop keeps its D-pin hold check in shift. Any hold exception left in
shift names its endpoints with this reason. Project scripts measure skew, insertion delay and the SLVT share at SS
and FF on the final layout.

Port budgets
------------

Budgets count from the mean clk (or pclk) arrival at the block's registers,
which the chip balances with the acquisition memory controller. No port is
timed to a divided clock. Every input is driven by BUFx4_ASAP7_75t_L.

========================================  =====  ============  ========  ===========
Ports                                     Mode   External      Load      Left inside
========================================  =====  ============  ========  ===========
``smp_data``, ``smp_valid`` (in)          func   360 ps                  502 ps
``smp_ready`` (out)                       func   360 ps        3 fF      502 ps
``edg_data``, ``edg_valid`` (out)         func   445 ps        10 fF     417 ps
``edg_ready`` (in)                        func   445 ps                  417 ps
APB inputs                                func   5 ns                    4.7 ns
``prdata``, ``pready``, ``pslverr``       func   5 ns          5 fF      4.7 ns
``scan_in`` (in), ``scan_out`` (out)      shift  5 ns          5 fF      4.7 ns
every other port                          shift  5 ns                    4.7 ns
``scan_en`` and every port but the        capt.  5 ns                    4.7 ns
clocks and ``scan_mode``
========================================  =====  ============  ========  ===========

In shift and capture the edge stream and the APB outputs keep their func loads
(10 fF and 5 fF). Capture (capt.) is timed on release 1.2 only.

The time left is the period less 3% setup uncertainty and the external delay.
It has to cover the wire from the pin, the clock offset of the port register
and its setup, or its clock-to-output and the wire to the pin. In func the scan
ports are budgeted at half the period. Every output comes straight from a flop
and no path joins two ports, because no such path fits. From APB input to APB
output only 10 − 0.3 − 5 − 5 = −0.3 ns would be left, from ``edg_ready`` to
``edg_valid`` 888.9 − 26.7 − 445 − 445 = −27.8 ps, and every port pair in shift
misses by 0.3 ns. The APB slave therefore decodes in the setup phase and
registers ``prdata``, ``pready`` and ``pslverr``.

Scan
----

Scan is full and uses ASAP7's SDFH flops, which have a QN output only, so every
chain inverts at each flop and the shift simulation accounts for the parity.
There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each within one
clock tree: 13 on clk and one each on ``clk_div2``, ``clk_div4`` and ``pclk``. No
lockup latch is needed. Scan flops are swapped in after the floorplan and
stitched by location after a first global placement. Only the reset
synchronizers and the divider flops, which have asynchronous resets, stay out
of the chains. Every other flop has a synchronous reset or none. Data registers
have none, and valids, counters and state have one.

The stitch script splits clk's scan flops into 13 strips of equal count from
west to east and orders each strip north along its west half and back south, so
that a chain starts and ends near its pins on the south edge. The lengths below
are those of run 009. A chain with an odd number of flops inverts.

=========================  ============  =====  =======
Chains                     Clock         Flops  Inverts
=========================  ============  =====  =======
0, 1, 3, 5, 7, 9 and 11    clk           1,110  no
2, 4, 6, 8, 10 and 12      clk           1,111  yes
13                         ``clk_div2``  83     yes
14                         ``clk_div4``  57     yes
15                         ``pclk``      434    no
=========================  ============  =====  =======

Of the 15,010 scan flops, 14,436 are on clk. The mean chain is 938 flops
long and the longest, 1,111, is 18% over it, so a load takes 1,111 ``scan_clk``
cycles (11.1 us at 100 MHz). Shared out by flop count alone, clk would take 15.4
of the 16 chains, but each of the three small trees needs a chain of its own,
so 13 is the most that clk can have without a lockup latch between trees, and
13 strips of equal count is the shortest longest chain under that rule.

Release 1.1's ECO adds 138 scan flops without stitching the chains again. Each
new flop enters the chain of its clock in front of the nearest start flop of a
chain that has fewer than 1,133 flops, 2% over 1,111. Chains 4, 5 and 6 then
hold 1,133 flops, chain 3 1,111, chain 7 1,116 and chain 15 (pclk) 498, and a
load takes 1,133 cycles (11.3 us). The ECO's floorplan check holds each chain
to the length that the ECO's record lists for it, in place of the rule of one
flop between clk chains.

Speed grade at 1.2 GHz
----------------------

Release 2.0 is release 1.1 with clk at 1.2 GHz. The function, HOLDOFF
included, the ports, the outline, the pin positions and the M7 corridors are
1.1's, so that the chip can take it in 1.1's place with only its clocks
raised. It is a fresh layout of 1.1's RTL by 1.0's scripts with the grade's
constraints (constraints/func_1200.sdc), not an ECO, and it has no RTL change
of its own. Every target of this specification holds, with these figures at
the new clocks:

==============================================  =====================  =====================
Item                                            Release 1.1            Release 2.0
==============================================  =====================  =====================
clk                                             1.125 GHz (888.9 ps)   1.2 GHz (833.3 ps)
``clk_div2``, ``clk_div4``                      562.5, 281.25 MHz      600, 300 MHz
``pclk``, ``scan_clk``                          100 MHz                100 MHz
Setup uncertainty (3% of each period)           26.7, 53.3, 106.7 ps   25.0, 50.0, 100.0 ps
Port registers from the mean clk arrival        44.4 ps                41.7 ps
Macro power for the static drop                 2.0 mW                 2.14 mW
Starting utilization                            52%, which sets the    from the netlist on
                                                outline                the same outline, at
                                                                       most 56%
Throughput on random PAM4                       4.5 GUI/s              4.8 GUI/s
==============================================  =====================  =====================

Sign-off holds the port registers within 5% of the period of the mean clk
arrival, and the tree script still aims at ±40 ps. The port budgets stay the
same in nanoseconds, since the neighbours'
clock-to-output and wires do not scale with our clock. At 833.3 ps that leaves
833.3 − 25.0 − 360 = 448.3 ps inside the block on the sample stream and
833.3 − 25.0 − 445 = 363.3 ps on the edge stream. The scan ports in func keep
half of their chain's period (416.7 ps on clk). The reset and APB crossings
are bounded to one clk period, 833.3 ps.

The loop latency stays at 10 clk cycles, so no stage joins the phase loop. The
adaptation schedule is unchanged as well: group g's thresholds reach the
decision stage with word 4g + 12, and ADAPT_WORDS is 12. A stage in
adaptation, or on the core's hit side alone, would break that schedule or pair
a word's hits with the next word's hold-off mark, so any stage that a later
grade needs goes on beats, hits and the mark together, or into binning after
the core's output register. The minimum reset lengths also hold, because 64
clk cycles are 53.3 ns at 1.2 GHz, against the 42.5 ns that the handshakes
need.

The fixed outline leaves about 140 um² above 1.0's starting area. Sizing for
speed therefore stays in the repair behind the clock tree, and synthesis keeps
1.0's script and its aim of 90% of the period. The grade's netlist starts at
52.34% of the core (run 017). The routed layout gets a last-fix stage before
finishing, which repairs any endpoint under 5 ps of setup or 4 ps of hold on
extracted wires with the routed cells locked.

The testbench and its cases are 1.1's. Its runs use a clk period of 0.832 ns,
because the bench delays ``pclk`` by 222 ps and, with the 1 ps time step, a
period of 0.83333 ns gives a half period of 417 ps, at which a ``pclk`` edge
meets a clk edge every 4.17 us. At 416 ps no edge meets.

Compact outline
---------------

Release 3.0 is release 1.1 on a smaller die, for chips with less room for the
engine. The function, HOLDOFF included, the ports, clocks, modes and every
target at 1.125 GHz are 1.1's. The layout is new and has its own abstract, so
the chip places it as a new block. The outline is derived under Outline
above: a core of 3525 sites by 440 rows (190.350 × 118.800 um) in a die of
194.670 × 123.120 um, 23,967.8 um², 13% below 1.1's die.

==============================  =============================  =============================
Item                            Release 1.1                    Release 3.0
==============================  =============================  =============================
Die                             27,563.7 um²                   23,967.8 um² (goal: at most
                                                               24,000 um²)
Start utilization (floorplan    52.25%                         59.91%, held at 62% or less
check's count)
Macro field                     80.16 um wide, east            the same
Band between the macro rows     60.24 um                       51.6 um
M7 corridors                    22.764 um each                 21.150 um each, at the same
                                                               fractions of the core width
Pins                            322, spread over each edge     the same sides, order and
                                                               layers, spread over the
                                                               shorter edges
Clock-tree slew                 60 ps at register and macro    60 ps at every pin of the
                                clock pins                     tree, at SS and FF in both
                                                               modes
==============================  =============================  =============================

The macro field keeps its width, so the west and centre lose about 18% of
their room and the band 14%. Horizontal tracks fall by 6.8% with the height.
At 1.0's final cell area, with taps, tree and repair, the standard cells fill
about 64% of the core outside the macros, against 54% on 1.0's outline. The compact outline is kept only where the global
route ends with zero overflow on every layer. The trial (run 023), with 1.0's
scripts unchanged, met that and met timing after the tree's repair.

The compact tree holds every pin of the clock trees to 60 ps at SS and FF,
since a slow edge anywhere in the tree adds to the insertion spread and the
OCV on it. After the clock tree the divider's loads are placed beside the core
gate, and clock drivers whose loads see more than 50 ps at SS on estimated
wires get the next size (ICGx1 up to ICGx5, clock buffers up to x24). An x24
buffer that is still too slow is copied, and the copy drives the farther half
of its loads from among them, so the leaves keep their depth (run 025). The
clock report checks every tree pin on the final layout with extracted
parasitics, one session a corner and mode.

The edge buffer stays in the centre-west (run 024), for the reasons given
under Placement. No RTL change was needed.

Scan capture
------------

Release 1.2 is release 1.1 with the scan capture mode constrained and signed
off on 1.1's layout, and release 3.1 is release 3.0, the compact part, with
the same mode signed off on 3.0's layout. In each the function, ports, pins,
outline and clocks are those of the release it starts from, and the RTL does
not change. A tester runs stuck-at patterns with ``scan_mode`` at 1
throughout, in this order (1,133 shifts are 1.2's longest chain, and 3.1's
is 1,117):

=========  ===========  ============================================================
Step       ``scan_en``  ``scan_clk``
=========  ===========  ============================================================
Load       1            1,133 shifts, the length of the longest chain
Drop       1 to 0       changes within 5 ns after the rising edge of the last shift
Capture    0            one rising edge
Raise      0 to 1       changes within 5 ns after the capture edge
Unload     1            1,133 shifts, which load the next pattern at the same time
=========  ===========  ============================================================

What capture adds
~~~~~~~~~~~~~~~~~

The kit's scan flop keeps its D-pin checks and the clock gate its enable
checks whatever the scan enable is, and case analysis on an enable changes no
delay. Shift therefore already times every functional path on ``scan_clk``,
the crossings between the balanced trees included. Capture adds only the
paths of ``scan_en`` itself, which func and shift hold constant:

===========================================  ===========  ===========  ============================
Paths                                        func         shift        capture
===========================================  ===========  ===========  ============================
``scan_en`` to 15,148 scan flop SE pins and  held at 0    held at 1    from the port, setup and
13 clock-gate test inputs                                              hold at SS and FF
functional paths on ``scan_clk``             own clocks   timed        timed, the same as shift
===========================================  ===========  ===========  ============================

constraints/capture.sdc is shift's file with ``scan_en`` left free:
``scan_mode`` at 1 by case analysis, ``scan_clk`` the only clock, and every port
but the clocks and ``scan_mode`` at 5 ns each way against the mean
``scan_clk`` arrival, with func's output loads. It needs no timing exception.

The scan_en tree
~~~~~~~~~~~~~~~~

The port buffer of ``scan_en`` drives 565 buffers in nine levels to 15,161
enable pins (run 029). Placement repair built that tree for fanout and slew
only, since the net was constant in both modes, and its first level also
drives one flop of bank 6 beside the port. That flop's clock comes 29 ps
after the mean arrival, behind the bank's gate, so its enable pin missed hold
by 35.2 ps at SS and 27.6 ps at FF. Every other enable pin passed.

Delay at the head of the trunk reaches every enable pin alike and costs only
enable setup, which has over 3.7 ns to spare. The capture ECO (run 030) puts
four BUFx2 cells after the port buffer, in free sites beside it, and leaves
every other cell of 1.1's layout in place. Capture hold is then +21.2 ps at SS
and +6.1 ps at FF, bound by the same SI and D paths as shift. No delay goes on
a root mux's ``scan_clk`` input, since that would move the tree and the mean
arrival that the port budgets count from together, and spend shift's hold
margin between the trees.

On 3.0's layout the tree is deeper, 871 buffers in 13 levels with 1.35 ns
from the port to the latest pin at SS (run 034), but its first level is the
same: one flop of bank 6 on the port buffer's own net, clocked 45 ps after
the mean at SS and 29 ps at FF behind its gate. Its enable pin missed hold by
26.5 ps at SS and 19.7 ps at FF, and every other pin passed. Release 3.1 runs
the same ECO script on 3.0's final database (run 035). It finds the port
buffer by query and sizes the delay from its own timing, and put in three
BUFx2 cells. Enable setup keeps 3.1 ns at SS.

Mask list
~~~~~~~~~

The histogram macros are not wrapped for test. After a load their contents,
and with them their read data, are unknown, so a flop that takes read data in
the capture cycle captures X. Whether it does depends on the loaded state. In
each bank ``forward_data`` takes the read data only with ``rmw_valid`` set and
``rmw_forward`` clear, and ``rd_data`` only on a bin read that is neither
cleared nor forwarded. One random pattern therefore shows only a few of them.

The list is derived from the final netlist instead (checks/mask_list.py): every
scan flop whose D input a macro output reaches through combinational logic
within the capture cycle. That gives 1,152 flops, 96 in each bank (64 of
``forward_data`` and 32 of ``rd_data``), on chains 9 to 12, in 1.2, 3.1, 1.3
and 3.2. Each layout's chains are stitched on its own placement, so a flop's
position differs between the lists. The macros' write-data pins are reached as
well, but no capture observes them. The tester masks every listed flop in
every pattern.

The macros are not the only unknowns. A tester powers the block up and scans
without a functional reset, so the nine flops that no chain loads are
unknown too: the two stages of each reset synchronizer
(``u_resets.u_engine_sync``, ``u_resets.u_apb_sync`` and
``u_resets.u_apb_clk_sync``), ``u_resets.apb_late_n`` between the last two,
and the divider's ``u_clocks.phase[0]`` and ``phase[1]``. (1.2 and 3.1 had
eight, without ``apb_late_n``.) In capture ``scan_mode`` holds them off, since
each synchronizer's output is ORed with it and the divided-clock muxes select
``scan_clk``. The derivation therefore applies capture's constants,
``scan_mode`` at 1 and ``scan_en`` at 0, through every cell by its function
in the kit's Liberty views, and traces from the unloaded flops as well as
from the macros. A D, clock or asynchronous pin reached from an unloaded flop
would be a fault of the test design, not a list entry, and the script then
writes no list. Synthesis and repair can merge the OR with ``scan_mode`` into
later cells, where a repair buffer copies one of a cell's inputs onto another
(an AO32 in 1.3 and 3.2). A cell's own function then lets the reached input
through for some values of its other inputs that the netlist can never
give. On the trace from an unloaded flop, the script therefore unfolds a
reached cell's other inputs three cells back to free nets, and stops at the
cell when its output is independent of the reached input for every value of
those nets. None is reached in 1.2, 3.1, 1.3 or 3.2. Without the constant on
``scan_mode`` the same trace reaches 3,511 D pins of synchronously reset
registers, 140 clock pins behind the divided-clock muxes, the 13 gate
enables and the divider resets (run 036). The list's header names the
netlist it was derived from, with its SHA-256.

The four-state capture simulation (``make capture_sim_final``) checks the
list on the final netlist. It loads every chain, drives the functional inputs
to known values, gives one capture pulse with ``scan_en`` at 0 and unloads, on
four random patterns and one that sets the conditions in every bank. Any
unknown outside the list fails it, and in the last pattern every bank's listed
flops must show unknowns. All 1,152 do.

At-speed (transition) test needs an on-chip clock controller, which the block
does not have, so it is not part of these releases. Capture is timed on
releases 1.2 and 3.1 only. Releases 1.0, 1.1, 2.0 and 3.0 keep their
configurations, which time func and shift.
