Run 013: the hold-off ECO on release 1.0's layout, first sign-off
=================================================================

The histogram hold-off of release 1.1 was made as a functional ECO on the final
database of release 1.0. ``make final`` first rebuilt 1.0's layout in the
working build folder, and its final DEF came out equal byte for byte to run
012's. ``make eco_final`` then applied eco/holdoff.patch to a copy of the RTL
and testbench, synthesized the copy (72,601 cells against 1.0's 72,134), and
ran the ECO script and the finishing stages, about six minutes in all. The
ECO's configuration, signoff/vistula_cdr_holdoff.toml, was then run whole on
eight threads (66 minutes).

Plan and edits
--------------

The patched synthesis restructures most of the netlist: in a first
comparison 13,221 of 15,000 registers had cones that differ gate by gate from
1.0's, though only a few changed in function. The plan therefore copies the
cones of the registers that eco/holdoff_registers.txt names, and the sign-off
equivalence check proves every other register unchanged. The copies were:

=====================================  ======  ==================================================
Registers                              Count   Cone
=====================================  ======  ==================================================
new: ``u_apb.holdoff``, ``snap_holdoff``  64   pclk, write and snapshot of HOLDOFF
new: ``u_config_sync.cfg_holdoff``        32   clk, configuration taken at START
new: ``u_advance.holdoff_left``           32   clk, the down-counter
new: ``u_core.held_stage``, ``hit_held``  10   ``gclk``, the mark beside the word
changed: ``u_apb.prdata``, ``pslverr``    33   read value and error with 0x003C decoded
changed: ``u_bin.slot_valid``              4   hit valids cleared for a marked word
=====================================  ======  ==================================================

In all 917 gates were copied with 138 new flops, and the sweep then removed
228 start cells (222 gates, 5 rebuffers and one hold buffer) that drove the
old cones of ``prdata``, ``pslverr`` and ``slot_valid``. The new cells sit in
the APB area in the north of the west half and along the path to binning (see
the picture in doc/layout_holdoff.png, new cells in green). Their
legalization moved 156 of them by up to 12.7 um, since the APB area is full.

The first trial hung the new flops on the nearest leaf nets of their trees.
Extraction then put those leaves' flops later, and start paths into
``u_apb.record_len`` lost hold, down to +0.7 ps at FF, while new paths from
``pwdata`` into ``u_apb.holdoff`` missed hold by up to 11.6 ps. Each leaf with
new flops now gets a copy of its buffer, fed from the same net, for at most 12
new flops (21 copies), and the routed ECO gets delay buffers on extracted
wires where an input it made is under 6 ps of hold (2 buffers, one round). The
pclk tree's mean arrival rose by about 10 ps with the copies on its trunk,
which keeps every port register within 12 ps of the mean.

Chains
------

The new flops entered the chains of their clock in front of the nearest start
flop of a chain shorter than 1,133 flops, 2% over the longest of 1.0.

======  ========  ======  ===  =====
Chain   Clock     Before  New  After
======  ========  ======  ===  =====
0 to 2  clk       1,110 to 1,111  0  unchanged
3       clk       1,110     1  1,111
4       clk       1,111    22  1,133
5       clk       1,110    23  1,133
6       clk       1,111    22  1,133
7       clk       1,110     6  1,116
8 to 12 clk       1,110 to 1,111  0  unchanged
13, 14  divided   83, 57    0  unchanged
15      pclk        434    64    498
======  ========  ======  ===  =====

Sign-off
--------

::

    FAIL  frozen       5 of 6 items passed, 368 s
            fail placement: 1 changes: rebuffer3534 (was 59.886 110.43 R180, is 59.994 110.43 R180)
            note: placement: frozen.except allows 228 changes
    PASS  slack        42 of 42 items passed, 500 s
    PASS  equiv        6 of 6 items passed, 676 s
    PASS  rtl          7 of 7 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 3490 s
            note: survivor 0 (all): .../eco/src/rtl/cdr_interp.sv:38: 'index == 5'(i)' stuck at 1 ...
    PASS  gatesim      24 of 24 items passed, 3933 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail cells_moved: 1 (at most 0)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vistula_cdr_holdoff: run once with --record, and commit it
    SIGNOFF FAIL vistula_cdr_holdoff (not signed off): 27 passed; failed: frozen, goals, record

Every check of timing, layout, decks, function and logic passed, equivalence
with the patched synthesis and with the patched RTL included. The record
needs a run of its own with ``--record``. The one miss of the layout was a
start cell, ``rebuffer3534``, moved by two sites. The ECO script's repair
moves it although every start cell is dont_touch and the repair runs with
``-skip_cell_moves`` (the same cell moved in the first trial, where the
legalizer held start cells FIRM). The script now stores every start cell's
place and orientation, puts back any that a step moved, naming the step, and
stops if a legalization with the start cells LOCKED moves one. In the rebuilt
ECO (run 014) the check after repair found the same cell two sites off and put
it back, and the legalization that followed moved no start cell.

=====================================  ====================  ====================
figure                                 release 1.0 (run 012)  ECO (run 013)
=====================================  ====================  ====================
setup at SS, func                      +23.3 ps              +24.6 ps
hold at FF, func                       +6.2 ps               +4.2 ps
hold at FF, shift                      +6.2 ps               +6.1 ps
worst path at SS                       ``hit_tie`` to ``slot_kind``, unchanged
power on the workload, TT              32.86 mW              33.11 mW
static drop VDD / VSS                  0.98% / 0.93%         0.98% / 0.93%
clock slew                             46.4 ps               46.8 ps
port registers from the mean (clk)     14.6 ps at SS         15.1 ps at SS
cells added / removed / moved          n/a                   1,128 / 228 / 1
nets rerouted                          n/a                   2,144
mutants, all / control                 29 of 30 / 20 of 20   29 of 30 / 20 of 20
=====================================  ====================  ====================

The worst hold at FF is a start path, ``pwdata[31]`` into
``u_apb.record_len[31]``, which lost 2 ps as the pclk tree's arrival moved.
Of the 50 drawn mutants one fell in the new logic (``start_ok`` inverted in
front of ``holdoff_left``), and ``misc +holdoff`` caught it. Mutant 0 is the
survivor of release 1.0.

Own checks on the ECO's layout
------------------------------

Run on the same layout, apart from the sign-off command:

* scan flush: 16 chains, 0 wrong bits, chain lengths as in the table above;
* four-state reset run on the ECO's RTL and netlist: control outputs always
  known;
* loop latency probe on the ECO's RTL: 10 (first word) and 9 (second word);
* floorplan check on the final DEF with the ECO's chain record: 22 of 22,
  longest chain 1,133 against 1,133;
* release 1.0's testbench, unchanged, on the ECO's RTL (12 of 12 runs pass,
  17 s) and on its final netlist (12 of 12, each run 100 to 210 s). A copy of
  the patched RTL with HOLDOFF at 0x0038 fails the ``commit`` run, as review
  row E1 expects.

The clock reports and the hand-off need the parasitics of a whole sign-off run
of the final ECO layout and are left to the next one.
