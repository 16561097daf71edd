Vistula-CDR interface
=====================

The host configures the engine over APB and starts a record. The acquisition
memory then streams the record's sample words in, the engine returns one edge
beat for each word that holds a recovered UI instant, and at the end of the
record the host reads the twelve TIE histograms and the counters over APB. The
arithmetic behind every value is given in the specification.

Ports
-----

=============  ===  =====  ========  ==================================================
Port           Dir  Width  Clock     Description
=============  ===  =====  ========  ==================================================
``clk``        in   1                engine clock, 1.125 GHz
``rst_n``      in   1      async     engine reset, active low
``pclk``       in   1                APB clock, 100 MHz, asynchronous to ``clk``
``presetn``    in   1      async     APB reset, active low
``scan_clk``   in   1                shift clock, 100 MHz
``scan_mode``  in   1                0 in func, 1 in shift
``scan_en``    in   1                0 in func, 1 in shift
``scan_in``    in   16     scan_clk  chain inputs
``scan_out``   out  16     scan_clk  chain outputs, 0 before scan insertion
``smp_data``   in   128    clk       sample i (0 earliest) in bits 8i+7:8i, unsigned
``smp_valid``  in   1      clk
``smp_ready``  out  1      clk       from a flop
``edg_data``   out  64     clk       edge beat, from a flop
``edg_valid``  out  1      clk       from a flop
``edg_ready``  in   1      clk
``paddr``      in   16     pclk      byte address
``psel``       in   1      pclk      APB3
``penable``    in   1      pclk
``pwrite``     in   1      pclk
``pwdata``     in   32     pclk
``prdata``     out  32     pclk      from a flop
``pready``     out  1      pclk      from a flop
``pslverr``    out  1      pclk      from a flop
=============  ===  =====  ========  ==================================================

Streams
-------

Both streams are valid/ready streams on ``clk``. A transfer happens at a rising
edge where valid and ready are both 1. Valid never depends on ready, and the
data stays stable while valid is high and ready low. The block obeys this on
``edg_*`` and expects it on ``smp_*``. A reset is the only exception, described
under Resets.

``smp_ready`` is low after an engine reset and stays low until a START. It is
high while a record runs and the input buffer has room, and it stays low from
the end of the record until the next START. No word is taken after the
RECORD_LEN-th word of a record. WORDS counts the words taken.

A word with at least one recovered instant sends one beat on ``edg_data``. Beats
leave in word order, and a word with no instant sends none, so sequence numbers
can skip. Beats still waiting at a START are sent before the new record's
beats.

=======  ==========================================================
Bits     Field
=======  ==========================================================
63:60    slot mask, bit k set for a valid slot k (0x1, 0x3, 0x7 or 0xF)
59:44    record word index modulo 2^16, counted from 0 at START
43:33    slot 3 position
32:22    slot 2 position
21:11    slot 1 position
10:0     slot 0 position
=======  ==========================================================

A position is the instant relative to sample 0 of its word, in samples, as
11-bit two's complement with 6 fractional bits, and lies in [−5, 15). Slots
beyond the mask are 0. The instant of slot k in word w lies 16w + position
samples after the record's first sample. For example 0xF000557E6FC5FFBF is word
5 with four instants at −65/64, 191/64, 447/64 and 703/64.

Records and commands
--------------------

After an engine reset and the self-clear the engine is IDLE. The host writes
the configuration registers and then sets CTRL.START. START commits the
configuration and initialises the engine (P = 0, T = PERIOD floored at 4.0, the
loop integrator, levels from LEVELS, sample and symbol history and word
grouping), and then raises ``smp_ready``. The record ends when RECORD_LEN words
have been taken (0 means unbounded) or on DRAIN. The engine then processes
every word taken, writes all their hits to the banks and puts their beats in
the edge buffer, and sets STATUS.IDLE. Its beats may still be waiting on
``edg_ready`` at that point.

=====  ======  ================  ==================================================
Bit    Name    Accepted          Effect
=====  ======  ================  ==================================================
0      START   IDLE only         commit every field, initialise, start a record
1      DRAIN   always            end the current record (nothing while IDLE)
2      CLEAR   always            zero every bin and the below and above counters
3      COMMIT  always            apply the snapshot at the next group boundary
=====  ======  ================  ==================================================

A write to CTRL carries a snapshot of all configuration registers, so those
registers can be written at any time and never stall the bus. CTRL decodes bits
3:0 and ignores bits 31:4, so 0x00000104 is a CLEAR and 0x00000010 does nothing.
Only one command is in flight at a time. STATUS.CMD_BUSY is 1 from the CTRL
write until the engine has taken the command and its snapshot. A command while
CMD_BUSY is 1 or ENGINE_READY is 0, a START while IDLE is 0, and a write with
more than one of bits 3:0 set end with ``pslverr`` and do nothing. A write of 0
does nothing and is never refused.

The host polls CMD_BUSY between commands. CMD_BUSY falls at the fifth pclk edge
after the edge that ends the write's setup phase, so a STATUS read whose setup
phase ends at the sixth edge or later shows it at 0. The acknowledge takes two
edges to rise through its pclk synchronizer, the request drops at the next edge,
and the acknowledge takes two more to fall. The clk end answers each change of
the request within four clk cycles, well inside one pclk cycle.

With ``edg_ready`` high, STATUS.IDLE rises within 200 clk cycles and three pclk
cycles of the record's last word, or of the DRAIN if that comes later. The last
word passes the input buffer behind at most seven others, the 9 core stages and
4 cycles of binning in 21 cycles. A clear in progress can hold the queues for
another 129 cycles, and a queue then holds at most 30 entries, written one a
cycle, which makes 180. Words that each leave two entries in one bank halve the
core's rate, which adds at most 17 cycles.

A COMMIT applies every field except PERIOD, LEVELS, RECORD_LEN and HOLDOFF,
which take effect only at START. It applies them at the next group boundary
(just before a word 4g enters the core). While IDLE the engine advances on up to four empty words
to reach that boundary, so the snapshot is in force before the next record. A
commit during a record waits for words to reach its boundary, and the words
already in the pipeline may see a mix of old and new fields. Exact results are
therefore given only for configurations committed while IDLE. CLEAR takes 128
cycles and STATUS.CLEAR_BUSY is 1 meanwhile.

Hold-off
~~~~~~~~

Release 1.1 adds the HOLDOFF register, which leaves the first words of a record
out of the histograms, typically the words in which the loop settles after
START. Word w of a record is the w-th word taken after START, counted from 0 as
WORDS counts them. A transition belongs to the word whose beat carries its later
instant. A transition of a word w < HOLDOFF reaches no bank. It makes no bin,
BELOW or ABOVE count and no queue entry, and HITS does not count it. Like PERIOD
and RECORD_LEN, HOLDOFF takes effect at START only. At its reset value of 0
every transition is binned.

The edge beats, the loop, the threshold adaptation, WORDS and SLIPS do not
depend on HOLDOFF. NOCROSS counts every transition of the record that has no
flagged crossing, held off or not, so with HOLDOFF above 0 it can exceed HITS.
QSTALL counts only the stalls caused by hits that reach a queue. It can
therefore be lower with HOLDOFF above 0, and the beats can then leave in other
cycles, with the same content. A HOLDOFF at or above the record's length adds
nothing to the histograms and leaves HITS at 0.

The carry rule decides the word at the boundary. At T = 4.0 with P near −0.8,
instant 0 of every word lies before the word's sample 0, and in the samples of
the word before. With HOLDOFF = 50 the transition from the last instant of word
49 to instant 0 of word 50 (at −50/64) is binned, although both instants and
its crossing lie in the samples of word 49, while every transition of word 49
is held off.

Register map
------------

Registers are 32 bits at byte addresses, and unused bits read 0.

======================  ===========  ======  ==========  =================================================
Address                 Name         Access  Reset       Fields
======================  ===========  ======  ==========  =================================================
0x0000                  ID           RO      0x56434452
0x0004                  CTRL         WO      0           0 START, 1 DRAIN, 2 CLEAR, 3 COMMIT
0x0008                  STATUS       RO      0x00000003  0 ENGINE_READY, 1 IDLE, 2 CMD_BUSY, 3 CLEAR_BUSY,
                                                         4 RUNNING, set from the end of the START sequence
                                                         until the record ends by RECORD_LEN or DRAIN
                                                         (during the START sequence and the drain neither
                                                         RUNNING nor IDLE is set)
0x0010                  PERIOD       RW      0x00040000  19:0 T, unsigned 4.16 samples
0x0014                  LOOP         RW      0x00010600  4:0 KP, 12:8 KI, 16 LOOP_EN
0x0018                  THRESH       RW      0x00C08040  7:0 T0, 15:8 T1, 23:16 T2
0x001C                  ADAPT        RW      0x00000400  0 ADAPT_EN, 11:8 KA
0x0020                  LEVELS       RW      0xE0A06020  7:0 L0, 15:8 L1, 23:16 L2, 31:24 L3
0x0024                  XTABLE       RW      0x00A64910  23:0, bits 2b+1:2b select bank b's threshold
0x0028                  WIN_LO       RW      0x0000FE00  15:0 signed, 1/128 sample
0x002C                  WIN_HI       RW      0x00000200  15:0 signed, 1/128 sample
0x0030                  BIN_SHIFT    RW      0x00000002  2:0
0x0034                  RECORD_LEN   RW      0           31:0 words, 0 unbounded
0x003C                  HOLDOFF      RW      0           31:0 words, held out of the histograms
0x0040                  WORDS        RO      0           record words taken
0x0044                  HITS         RO      0           transitions binned, from word HOLDOFF on
0x0048                  SLIPS        RO      0           instants dropped by the slip rule
0x004C                  NOCROSS      RO      0           transitions with no flagged crossing
0x0050                  QSTALL       RO      0           cycles with a word waiting and a queue stopping
                                                         the core
0x0054                  CUR_PERIOD   RO                  19:0 T of the loop filter
0x0058                  CUR_THRESH   RO                  23:0 threshold set of the newest record word
                                                         decided
0x0100 + 8b             BELOW[b]     RO      0           hits of bank b below WIN_LO
0x0104 + 8b             ABOVE[b]     RO      0           hits of bank b above the window
0x4000 + 0x400b + 4i    BIN[b][i]    RO      0           bin i = 0 to 255 of bank b
======================  ===========  ======  ==========  =================================================

Bank b = 0 to 11 holds the types 0>1, 0>2, 0>3, 1>0, 1>2, 1>3, 2>0, 2>1, 2>3,
3>0, 3>1 and 3>2 in that order. A threshold select of 0, 1 or 2 chooses T0, T1
or T2, and 3 is read as T2. A PERIOD below 4.0 reads back as written and is
floored to 4.0 at START. The loop's integral path shifts by KI for the first
512 updates of a record and after a loud update or a jump, and by KI + 1 once
it has been quiet for 512 updates. Its step is rounded to nearest, and the lock
monitor can move the phase by half a UI in a jump (specification, Phase
detector and loop filter).

STATUS reaches its reset value once both resets and the self-clear are over.
Each bit crosses to pclk through its own synchronizer, so bits that change in
the same clk cycle can reach STATUS one pclk cycle apart. IDLE is set one clk
cycle after ENGINE_READY and can likewise rise one pclk cycle after it, so the
first read that shows ENGINE_READY can return 0x00000001 and the next one
0x00000003. A START is accepted once a read has shown IDLE.

CUR_PERIOD and CUR_THRESH are defined from the first START on. At IDLE,
CUR_PERIOD already includes the updates of pairs whose new period would apply
only to words beyond the record, and CUR_THRESH is the set with which the
record's last word was decided. A COMMIT while IDLE changes neither.

Every counter is 32 bits and saturates at 2^32 − 1, and an engine reset clears
them all. START also clears WORDS, HITS, SLIPS and NOCROSS. CLEAR and the
self-clear after an engine reset clear BELOW, ABOVE and the bins. START leaves
the histograms alone. After a record that started on cleared histograms and saw
no CLEAR and no saturation, the bins and the below and above counters of all
banks add up to HITS.

Registers from 0x0040 up are held by the engine and are read through a
handshake. Such a read holds ``pready`` low for at most 8 pclk cycles and ends
with ``pslverr`` while ENGINE_READY is 0. Every other access answers with
``pready`` high in the first access-phase cycle. Access to an unmapped or
unaligned address, a write to a read-only register or a read of CTRL ends with
``pslverr`` and ``prdata`` = 0 and has no side effect.

pclk may stop between accesses. The engine keeps running its record and takes a
command written before the stop, and the next access is answered once pclk runs
again. A STATUS read whose setup phase ends at the first or second pclk edge
after the restart can still show the state from before the stop, because the
bits pass two-flop synchronizers.

Resets
------

Either reset port may fall at any time. ``rst_n`` resets the engine at once,
through its synchronizer's asynchronous clear, and is released through the same
synchronizer. ``presetn`` passes a two-flop synchronizer on pclk without an
asynchronous clear, so the APB side is reset from the third or fourth pclk edge
after ``presetn`` falls, and the clk end of the handshakes one pclk edge after
the APB side. No register is then loaded in part by a reset that falls inside
a clock cycle, and an access that ends before the APB side's reset is carried
out whole, its command included. ``rst_n`` must be low for at least 64 clk cycles and 5
pclk cycles, and ``presetn`` for 4 pclk cycles. In shift, ``scan_mode`` holds both resets
inactive. No port accepts a transfer while the logic behind it is in reset, and
for the engine that includes the self-clear.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Port or state
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Sample stream
     - ``smp_ready`` is low from the first clk edge after ``rst_n`` falls. A
       word taken at that edge is discarded. It stays low through the
       self-clear and until a START.
     - No effect.
   * - Edge stream
     - The edge buffer empties and ``edg_valid`` falls at the first clk edge
       after ``rst_n`` falls, even without a transfer. It stays low until a
       record sends a beat.
     - No effect.
   * - Engine
     - The record, pipeline, loop, levels, banks, queues and counters are reset.
       The banks clear themselves (128 cycles) and then ENGINE_READY rises. The
       engine is IDLE.
     - The engine keeps running its record with the configuration it has.
   * - APB
     - The registers keep their values and APB stays available. A command in
       flight is dropped and CMD_BUSY clears. An engine-side read in flight,
       and every one started before ENGINE_READY rises, ends with ``pslverr``.
     - The registers return to their reset values from the third or fourth
       pclk edge after ``presetn`` falls. An access that ends before then is
       carried out, and one still in flight is dropped. ``pready`` stays low
       while the APB side is in reset, until two or three pclk edges after
       ``presetn`` rises, and an access still presented then is carried out
       afresh.
   * - Handshakes
     - The clk end of each handshake is reset.
     - The clk end of each handshake is reset. A command whose handshake
       ``presetn`` cuts is carried out either whole or not at all.

Both resets together do both columns.

Scan mode
---------

With ``scan_mode`` at 1 every register runs on ``scan_clk``, which replaces clk
and pclk at the clock roots, and both resets are held inactive. With
``scan_en`` at 0 (capture) the clock gates work as in func, and ``clk_div2``
and ``clk_div4`` follow every ``gclk`` edge rather than every second and
fourth. The loop and level updates then happen at every word. The loop period
stays unchanged while the words in and just before capture make no symmetric
transition. The word grouping never reaches a group end, so the level update
repeats its last step at every word until the level reaches 0 or 255 (16320 in
1/64 units), while the threshold set of new words stays as it was. Leaving
capture or shift can give each divided clock one extra edge. With the core at
rest and ``clk_div2`` high, for example, entering and leaving shift gives
``clk_div2`` one more rising edge, and the loop can take an extra update. After
capture the first group makes one step from sums that span the capture.
``scan_mode`` must change only while clk, pclk and ``scan_clk`` are low, so
that no clock-root mux makes a runt edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two hits of one word to one bank
     - Both are counted. Two hits to one macro word merge into one entry, so one
       bin can gain 2 at once. Merging is visible only in throughput.
   * - A hit against the queue's tail
     - It merges only while neither half's increment would pass 3, otherwise it
       takes its own entry. Every hit is counted exactly once. Both hits of a
       word meet the tail as the word before left it, so the second hit can
       merge with the tail while the first takes a new entry.
   * - Readout against hits
     - A readout returns the bin or counter after some prefix of that bank's
       hits, in the order they were made. The two hits of one word are made
       together and may be counted in either order. A later read of the same
       bin never returns less until a clear. Reads while IDLE are exact.
   * - Readout against a clear
     - The value returned is either the one before the clear or 0.
   * - CLEAR during a record
     - Every hit that has reached a bank when the clear starts is erased, the
       ones waiting in its queue included. Hits still in the core or in binning
       wait in the queue and are counted after the clear, and which word is the
       first counted is not defined. It is the same word in every bank, because
       the clear starts in all twelve banks at the same edge and the hits of one
       word reach every bank together. HITS is not cleared, so the totals add up
       only for a clear while IDLE.
   * - CLEAR while CLEAR_BUSY is 1
     - ``pslverr`` if CMD_BUSY is 1. Otherwise the clear starts again and ends
       with every bin and counter at 0 and the later hits counted after it.
   * - COMMIT against a running record
     - Applied at the next group boundary. Words in the pipeline may see a mix
       of fields. A second COMMIT before the first is applied replaces it.
   * - COMMIT while IDLE
     - Applied within four empty words, before the next START.
   * - START while not IDLE, any command while CMD_BUSY
     - ``pslverr``, no effect.
   * - DRAIN against the end of RECORD_LEN
     - The record ends once. WORDS gives the words taken. DRAIN while IDLE has
       no effect.
   * - Configuration write during a record
     - No effect until the next COMMIT or START.
   * - HOLDOFF written during a record
     - No effect on that record. The next START applies it, and a COMMIT does
       not.
   * - START right after CLEAR, HOLDOFF above 0
     - The clear has started before the record makes a hit, so every binned
       hit is counted after it and the totals add up to HITS. Hits that reach
       a bank while it clears wait in its queue and can stop the core, which
       QSTALL counts. Held-off words make no queue entry and pass without
       such a stall. With HOLDOFF at 128 or more no binned hit meets the clear.
       The beats are the same for every HOLDOFF, and only the cycles in which
       they leave can differ.
   * - Counter or bin at 2^32 − 1
     - It stays there. A merged increment that would pass it saturates.
