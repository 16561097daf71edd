Vistula-CDR release notes
=========================

Releases 1.3 and 3.2
--------------------

Releases 1.3 and 3.2 carry four repairs of the RTL that every earlier
release shares, and are fresh layouts of it: 1.3 on release 1.0's outline and
pins (the full-size part, in place of 1.0 to 1.2) and 3.2 on release 3.0's
(the compact part, in place of 3.0 and 3.1). Both are timed and signed off in
func, shift and capture, with the function, ports, registers, clocks and
targets of releases 1.2 and 3.1 otherwise unchanged. Release 2.0, the speed
grade, has no repaired release. The layouts of 1.3 and 3.2 built at commit
19aefe7 (run 042) have the first two repairs only, and those built at commit
a26e5d9 (run 048) the first three. These replace them.

The loop filter bounds the loop's period T to PERIOD ± PERIOD/512 (and to
[4, 16) as before). Without the bound, the integral path could carry T out of
the pull-in range while the phase error sat near half a UI, and the loop then
never locked, or never locked again after a phase step or a burst of noise.

The loop filter also has a tracking gear. Once 512 updates in a row have had
an error sum of at most 1024 for each instant of the pair, the integral path
shifts by KI + 1, and a larger error returns it to KI. At 4 samples a UI with
transitions of about half a UI, the integral path used to swing T between its
bounds across the flat symbol tops, and the loop then decided symbols wrong
after thousands of right words. A record of up to 1,025 words is not changed
by the gear.

The loop filter rounds its integral step to nearest and has a lock monitor.
The truncated step let T creep down until the instants rested at the early
edge of flat symbol tops, 0.1 UI or more from the centre, and with the gear a
phase step toward the far side then left them near half a UI for a thousand
words or more. The phase detector now counts the instants whose level lies
within an eighth of the level spacing of a threshold, and two blocks of 64
instants in a row with 7/32 or more of them marginal mean that the loop sits
in the Mueller-Muller detector's false lock, about 0.4 UI from the centre.
The loop then moves the phase by half a UI in floor(T) updates of half a
sample, with T held. The beats and histograms of a record with LOOP_EN set
change with these repairs, since the loop's instants do. The specification (Phase detector and loop
filter) gives the pull-in range, lock, relock and tracking figures for PERIOD
from 4 to 15.5 samples a UI.

The copies of ``presetn`` and of the engine reset that gate the loads of
registers they do not reset now act on clock edges only. ``presetn`` passes a
two-flop synchronizer without a clear on pclk, the clk end of the handshakes
takes that reset one pclk edge later, and the engine reset reaches the clk end
through ``engine_hold``. A ``presetn`` falling inside a clk cycle can no
longer load part of a new configuration, or set ``bank_reading`` without a
bank request and hold ``pready`` low for good, and a command that the APB side
answers before its own reset is carried out whole. The APB side enters reset
at the third or fourth pclk edge after ``presetn`` falls rather than at once.
The project's reset-cone check (run 039) finds every register that an
asynchronously asserted reset reaches and does not reset. It found 525 such
register pins before the change and none after.

The last fixes of the layout flow now time capture beside func and shift and
repair slew and capacitance, because ``scan_en`` is a constant in the other
two modes. On the compact layout they resized an inverter of the ``scan_en``
tree that drove 14 enable pins at 389 ps of slew and gave bank 6's enable pin
its capture hold (run 045). Neither layout takes a capture ECO.

Both releases were built from commit e017fdc by one ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder (run
052), which gave SIGNOFF PASS for both configurations (28 checks each) and in
which every own check and both hand-offs passed. The release bars
(``--release``) were not run. Against releases 1.2 and 3.1, with 1.3's and
3.2's figures from run 052:

=====================================  ==============  ==============  ==============  ==============
Figure                                 Release 1.2     Release 1.3     Release 3.1     Release 3.2
=====================================  ==============  ==============  ==============  ==============
func setup SS                          +24.4 ps        +22.5 ps        +17.6 ps        +14.9 ps
func hold FF                           +4.0 ps         +6.8 ps         +7.7 ps         +8.7 ps
shift hold FF                          +6.1 ps         +6.8 ps         +7.0 ps         +9.6 ps
Capture setup, SS / FF                 +3.34 / +4.06   +3.05 / +3.90   +3.13 / +3.93   +3.23 / +3.99
                                       ns              ns              ns              ns
Capture hold, SS / FF                  +21.2 / +6.1    +22.1 / +6.8    +25.7 / +7.0    +23.5 / +9.6
                                       ps              ps              ps              ps
Placed cells                           80,624          82,815          81,920          82,802
Static drop, VDD                       0.98%           0.98%           1.14%           1.13%
Power on the workload, TT              33.1 mW         33.3 mW         33.1 mW         33.1 mW
Cells added by a capture ECO           4               none            3               none
Mask list                              1,152 flops     1,152 flops     1,152 flops     1,152 flops
=====================================  ==============  ==============  ==============  ==============

Known limitations added by 1.3 and 3.2:

* The worst step relock of the loop study is 326 words at 4 samples a UI
  and 111 at 15.5, against 311 and 0 before the tracking gear, and at 4
  samples a UI with transitions of 0.5 to 0.6 UI a lock can take about 1,500
  words (specification, Phase detector and loop filter).
* The lock monitor can move the phase by half a UI in lock when much of the
  eye lies close to the thresholds, as with thresholds far from the midpoints
  of the levels.
* The reset-cone check follows one combinational stage from each source.

Release 3.1
-----------

Release 3.1 is release 3.0, the compact part, with the scan capture mode
constrained and signed off, as release 1.2 did for 1.1. Function, ports, pins,
outline, clocks and the RTL are 3.0's, so the chip takes it in 3.0's place.
Releases 1.0, 1.1, 2.0 and 3.0 were not timed in capture.

The trial on 3.0's final layout (run 034) found the same kind of miss as on
1.1. One flop of bank 6 beside the ``scan_en`` port takes its enable from the
port buffer directly, and its enable pin missed hold by 26.5 ps at SS and 19.7
ps at FF. Every other check passed. The fix is 1.2's ECO script, run on 3.0's
final database (run 035, ``make compact_capture_final``). It put three BUFx2
cells at the head of the ``scan_en`` trunk, in free sites beside the port
buffer, with no start cell moved and no clock cell touched. func and shift
keep 3.0's figures exactly, and capture then has shift's margins.

The mask list is now derived with capture's constants applied (run 036). A
tester powers up and scans without a functional reset, so the reset
synchronizers and the divider flops, which no chain loads, are unknown too.
The derivation traces from them as well as from the macros, with
``scan_mode`` at 1 and ``scan_en`` at 0 propagated through every cell, and
finds that none of them reaches a scan flop, clock pin or asynchronous pin.
It gives 1.2's list again line for line, and 1,152 flops on 3.1's chains. The
hand-off's list names the netlist it was derived from and its SHA-256. Each
release needs its own list, since 3.1's chains are stitched on 3.0's
placement.

The configuration is signoff/vistula_cdr_compact_capture.toml, with the
locked limits (1.2's capture limits with 3.0's cell ceiling and die goal),
1.1's design file, 3.0's ``patience``, and a [frozen] table against 3.0's
final DEF with goals of no moved cell and at most three added. ``make
signoff_compact_capture`` signs it off with 3.0's own checks, the ECO's
equivalence and the capture simulation, ``make released_defs`` now rebuilds
1.2's and 3.1's final DEFs as well, and ``make signoff`` signs off all six
configurations.

Release 3.1 was built from commit 1d006c3 by one ``make
signoff_compact_capture SIGNOFF_ARGS=--release`` from a clean checkout with an
empty build folder (run 038). It gave SIGNOFF PASS with the release bars,
compared its figures with runs/signoff.csv as run 037 wrote them with
``--record`` from a clean checkout of f574bbc, and passed every own check and
the hand-off. ``make released_defs`` at 1d006c3 rebuilt the final DEFs of 1.0,
1.1, 2.0, 3.0, 1.2 and 3.1 byte for byte. Against release 3.0, with 3.1's
figures from run 038:

=====================================  ====================  ====================
Figure                                 Release 3.0           Release 3.1
=====================================  ====================  ====================
Capture setup, SS / FF                 not timed             +3.13 / +3.93 ns
Capture hold, SS / FF                  not timed             +25.7 / +7.0 ps
func setup SS, hold FF                 +17.6 / +7.7 ps       +17.6 / +7.7 ps
shift hold, SS / FF                    +25.7 / +7.0 ps       +25.7 / +7.0 ps
Cells added by the ECO                                       3, none moved
Mask list                                                    1,152 flops
=====================================  ====================  ====================

Known limitations added by 3.1:

* The mask list covers a single capture pulse, as in 1.2, and is traced one
  cycle deep.
* The capture simulation holds the resets inactive, so only the divider
  flops stay unknown in it. That the reset synchronizers reach no chain in
  capture rests on the derivation alone.
* The enable network of 3.0's layout, which 3.1 keeps, reaches 241.4 ps of
  slew at SS at one enable pin, under the kit's 320 ps limit.

Release 1.2
-----------

Release 1.2 is release 1.1 with the scan capture mode constrained and signed
off, for the tester's stuck-at patterns. Function, ports, pins, outline,
clocks and the RTL are 1.1's, so the chip takes it in 1.1's place. Releases 1.0
to 3.0 time func and shift only, and they were not timed in capture.

Capture is shift's set-up with ``scan_en`` left to the tester, and its
constraints are constraints/capture.sdc. The trial on 1.1's final layout (run
029) found one miss. A flop of bank 6 beside the ``scan_en`` port takes its
enable from the port buffer directly, and its enable pin missed hold by 35.2
ps at SS and 27.6 ps at FF. Every other check passed. The fix is an ECO on 1.1's
final database (run 030, ``make capture_final``): four BUFx2 cells at the head
of the ``scan_en`` trunk, in free sites beside the port buffer, with no start
cell moved and no clock cell touched. func and shift keep 1.1's figures
exactly, and capture then has shift's margins.

The hand-off adds the capture constraints and the test program's mask list,
1,152 scan flops that can capture the histogram macros' unknown read data.
``make`` derives the list from the final netlist, and a four-state capture
simulation on that netlist checks it (``make capture_sim_final``).

The configuration is signoff/vistula_cdr_capture.toml, with the locked
capture limits (1.0's, with capture in every clock's modes, 5 ns budgets for
every port in shift and capture, and func's loads in all three modes), 1.1's
design file and ``patience``, and a [frozen] table against 1.1's final DEF with
goals of no moved cell and at most four added. ``make signoff_capture`` signs
it off with 1.1's own checks and the capture simulation, ``make
released_defs`` now rebuilds 3.0's final DEF as well, and ``make signoff``
signs off all five configurations.

Release 1.2 was built from commit 22246a8 by one ``make signoff_capture
SIGNOFF_ARGS=--release`` from a clean checkout with an empty build folder (run
033). It gave SIGNOFF PASS with the release bars, compared its figures with
runs/signoff.csv as run 032 wrote them with ``--record`` from a clean checkout
of bb0e06c, and passed every own check and the hand-off. ``make
released_defs`` at 22246a8 rebuilt the final DEFs of 1.0, 1.1, 2.0 and 3.0
byte for byte. Against release 1.1, with 1.2's figures from run 033:

=====================================  ====================  ====================
Figure                                 Release 1.1           Release 1.2
=====================================  ====================  ====================
Capture setup, SS / FF                 not timed             +3.34 / +4.06 ns
Capture hold, SS / FF                  not timed             +21.2 / +6.1 ps
func setup SS, hold FF                 +24.4 / +4.0 ps       +24.4 / +4.0 ps
shift hold, SS / FF                    +21.2 / +6.1 ps       +21.2 / +6.1 ps
Cells added by the ECO                                       4, none moved
Mask list                                                    1,152 flops
=====================================  ====================  ====================

Known limitations added by 1.2:

* The mask list covers a single capture pulse. The simulation checks only
  which bits are unknown, not the known bits' values.
* The capture simulation starts from an unknown state in scan mode without a
  functional reset. The divider flops stay unknown and reach no chain in its
  five patterns, which the list's derivation did not trace in this release.
  Release 3.1's derivation traces them and the reset synchronizers, and gives
  1.2's list again.
* The all-banks pattern relies on the macro model's unknown output after an
  edge without a read, and stops the read at the last shift edge by loading
  ``clearing``. On silicon the macro returns data written during the load,
  which is why every listed flop is masked in every pattern.
* At-speed (transition) test needs an on-chip clock controller, which the
  block does not have.

Release 3.0
-----------

Release 3.0 is release 1.1 on a compact outline for chips with less room for
the engine. It has 1.1's function, HOLDOFF included, its ports, clocks and
targets at 1.125 GHz, on a die of 194.670 × 123.120 um (23,967.8 um²), 13%
smaller than 1.1's. It is a new layout with its own abstract, so the chip
places it as a new block. The pins keep 1.0's sides, order and layers, the
M7 corridors keep their rule, and the integration notes give the new
positions. No RTL change was needed.

``make compact_final`` builds it in build/compact from 1.1's patched RTL by
1.0's scripts on the new outline, with two changes in the clock-tree stage:
the divider's loads are placed beside the core gate, as in 2.0, and clock
drivers are sized, or copied where already the largest, until every tree pin
sees at most 50 ps at SS on estimated wires. The compact part holds every pin
of its clock trees to 60 ps at SS and FF in both modes, and its clock report
fails where one is over. The trial (run 023) routed with zero overflow and
met timing with 1.0's scripts unchanged, and only its clock slews (91.1 ps at
SS) were over. Placing the edge output registers in the band (run 024) gave
overflow on M6 and a worse ``edg_ready`` path, so the edge buffer stays in
the centre-west as in 1.0 to 2.0.

The part has its own configuration, signoff/vistula_cdr_compact.toml, with
the locked limits of 1.0 and a die-area goal of at most 24,000 um². ``make
signoff_compact`` signs it off with its own checks and hand-off, ``make
released_defs`` rebuilds the final DEFs of 1.0, 1.1 and 2.0 and compares them
with the released ones, and ``make signoff`` signs off all four.

Release 3.0 was built from commit b99f841 by one ``make signoff_compact
SIGNOFF_ARGS=--release`` from a clean checkout with an empty build folder
(run 028). It gave SIGNOFF PASS with the release bars (29 checks), compared
its figures with runs/signoff.csv as run 027 wrote them with ``--record`` from
a clean checkout of 9782d20, and passed every own check and the hand-off.
Runs 026 to 028 gave the same final DEF, and ``make released_defs`` at
b99f841 rebuilt the final DEFs of 1.0, 1.1 and 2.0 byte for byte. Against
release 1.1, with 3.0's figures from run 028:

=====================================  ====================  ====================
Figure                                 Release 1.1           Release 3.0
=====================================  ====================  ====================
Die area                               27,563.7 um²          23,967.8 um²
Start utilization (floorplan check)    52.25%                59.91%
Setup at SS, func                      +24.4 ps              +17.6 ps
Hold at FF, func / shift               +4.0 / +6.1 ps        +7.7 / +7.0 ps
Port registers from the mean, SS       15.1 ps               11.8 ps
Clock-pin slew at TT                   46.9 ps               34.1 ps
Worst clock-tree pin at SS (own)       not held              56.1 ps
SLVT share                             6.5%                  6.5%
Power on the workload, TT              33.1 mW               33.1 mW
Static drop, VDD / VSS                 0.98% / 0.93%         1.14% / 1.12%
Longest scan chain                     1,133 flops           1,117 flops
=====================================  ====================  ====================

Known limitations added by 3.0:

* The least setup margin lies in the phase loop (the phase detector to the
  loop filter's pair sum), which has no spare stage.
* The divider's clock mux, a fixed AO22x2 cell of the RTL's wrapper, drives
  the ``clk_div4`` root at 56.5 ps on estimated wires, which the slew repair
  cannot size. On the extracted layout it stays under the worst tree pin.

Release 2.0
-----------

Release 2.0 is a 1.2 GHz speed grade of release 1.1. It has 1.1's function,
HOLDOFF included, its ports, outline, pin positions and M7 corridors, with clk
at 833.3 ps, ``clk_div2`` at 600 MHz and ``clk_div4`` at 300 MHz, so that the
chip can take it in 1.1's place with only its clocks raised. At four UI a
cycle it recovers 4.8 GUI/s. The specification's section on the speed grade
gives the figures that change with the clock.

It is a fresh layout of 1.1's RTL, not an ECO, and needed no RTL change. ``make
grade_final`` builds it in build/grade by 1.0's scripts with the grade's
constraints (constraints/func_1200.sdc) and two settings of its own: the
divider's clock loads are placed beside the core gate after the clock tree,
and a last-fix stage on the routed database repairs any endpoint under 5 ps of
setup or 4 ps of hold with the routed cells locked (it found none). The trial
(run 017) placed 1.1's netlist at the new clock and sorted the failing
endpoints by path class. Behind the tree 111 endpoints failed by up to 64.9 ps,
and the flow's own sizing and Vt repair closed all of them, so the clock tree,
placement and RTL levers were not needed. Run 018, the first whole sign-off,
failed only the clock-pin slew of the two divider flops (71.7 ps at TT), which
the placement of the divider's loads mended.

The grade has its own configuration, signoff/vistula_cdr_1200.toml, with the
locked limits at the new clocks. ``make signoff_grade`` rebuilds 1.0's and
1.1's final DEFs and checks that they are byte for byte those of run 016, then
signs off the grade with its own checks and hand-off, and ``make signoff``
signs off all three.

Release 2.0 was built from commit b6e4f22 by one ``make signoff_grade
SIGNOFF_ARGS=--release`` from a clean checkout with an empty build folder
(run 021, 1 h 26 min). It gave SIGNOFF PASS with the release bars (29
checks), compared its figures with runs/signoff.csv as run 020 wrote it at
the same commit with ``--record``, and passed every own check and the
hand-off on the grade's layout. The same call rebuilt 1.0's and 1.1's final
DEFs byte for byte. Runs 019 (commit 1f35d14), 020 and 021 gave the same final
DEF. Against release 1.1, with 2.0's figures from run 021:

=====================================  ====================  ====================
Figure                                 Release 1.1           Release 2.0
=====================================  ====================  ====================
clk                                    888.9 ps              833.3 ps
Setup at SS, func                      +24.4 ps              +17.9 ps
Hold at FF, func / shift               +4.0 / +6.1 ps        +7.4 / +3.9 ps
Port registers from the mean, SS       15.1 ps               14.7 ps
Clock-pin slew at TT                   46.9 ps               36.4 ps
Cells placed                           80,620                81,647
SLVT share                             6.5%                  7.6%
Power on the workload, TT              33.1 mW               35.1 mW
Static drop, VDD / VSS                 0.98% / 0.93%         1.04% / 0.99%
Longest scan chain                     1,133 flops           1,117 flops
=====================================  ====================  ====================

Known limitations added by 2.0:

* The hold margin in shift at FF is +3.9 ps, against +6.1 ps in 1.1.
* The edge buffer sits in the centre-west of the core, about 110 um from the
  ``edg_ready`` pin. Repair closes that port path, which was the worst class
  behind the tree before repair (−64.9 ps), but moving the buffer east was not
  tried.
* Four leaf buffers of the core tree see 60.6 ps on their inputs at FF and
  65.2 ps at SS. The clock reports list the tree's own pins without a limit,
  and every register and macro clock pin stays under 60 ps at FF and TT.

Release 1.1
-----------

Release 1.1 adds a histogram hold-off. The new register HOLDOFF (0x003C, reset
0) leaves the transitions of the first HOLDOFF words of a record out of the
twelve TIE histograms and out of HITS, so that the loop's settling after START
does not reach the eye and jitter analysis. The interface specification gives
its exact rule, and the plan how each word's mark travels beside its hits.
With HOLDOFF at 0 the block behaves as release 1.0 at every port, which the
unchanged 1.0 testbench shows on the new RTL and on the new final netlist.

Chip integration already holds 1.0's views, so 1.1 is release 1.0's layout
with a functional ECO, not a new layout. The RTL and testbench change is
eco/holdoff.patch, which make applies to a copy, and ``make eco_final`` runs
the ECO script on 1.0's final database: 1,128 cells added (917 copied gates,
138 flops, 21 clock leaf buffers, 52 repair and hold buffers), 228 start cells
swept and no start cell moved. The outline, pins and the order of pins are
those of 1.0, and the new flops joined scan chains 3 to 7 and 15, whose
longest now has 1,133 flops against 1,111.

``make signoff`` signs off 1.0 and then the ECO in one call. The ECO has its
own configuration (signoff/vistula_cdr_holdoff.toml) with the same limits, a
frozen table against 1.0's final DEF, and goals of no moved cell and at most
1,392 added cells. ``make eco_handoff`` writes its views into
build/eco/handoff, and ``make handoff`` still writes 1.0's.

Release 1.1 was built from commit 0b17085 by one ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout (run 016), which gave SIGNOFF
PASS with the release bars at both configurations and passed every own check
on both layouts. Run 015, at the same commit with ``--record``, wrote the
record that run 016 compared with. Against release 1.0 (run 012):

=====================================  ====================  ====================
Figure                                 Release 1.0           Release 1.1
=====================================  ====================  ====================
Setup at SS, func                      +23.3 ps              +24.4 ps
Hold at FF, func / shift               +6.2 / +6.2 ps        +4.0 / +6.1 ps
Cells placed                           79,720                80,620
Power on the workload, TT              32.9 mW               33.1 mW
Static drop, VDD / VSS                 0.98% / 0.93%         0.98% / 0.93%
clk skew at SS                         27.4 ps               31.4 ps
pclk skew at SS                        under 3 ps            14.6 ps
Longest scan chain                     1,111 flops           1,133 flops
=====================================  ====================  ====================

Known limitations added by 1.1:

* NOCROSS counts the transitions of held-off words too, and QSTALL and the
  cycles in which beats leave can differ with HOLDOFF above 0, as the
  interface specification states.
* The hold-off run starts a record right after CLEAR with 64 words held off,
  which outlast the clear, so no binned hit waits in a queue for a clear in
  that run.
* The pclk tree's mean arrival rose by about 10 ps with the ECO's clock leaf
  copies on its trunk. It stays within 12 ps of every pclk port register.

Release 1.0
-----------

Release 1.0 is the first hand-off of Vistula-CDR, the PAM4 clock-recovery
engine, as one flat block in ASAP7 at 1.125 GHz with twelve fakeregfile_128x64
histogram macros. It was built and signed off by run 012 from a clean
checkout of commit 4f0c607, which gave SIGNOFF PASS with the release bars in
both modes at SS, TT and FF, with every check of the project's own passing in
the same call. Run 011 at the same commit wrote the sign-off record that run
012 compared with. The README gives every target against run 012.

Contents
~~~~~~~~

==============================  ================================================================
Part                            Where
==============================  ================================================================
Specification                   doc/plan.rst (function, sizes, floorplan, clocks, scan),
                                doc/interface.rst (ports, registers, resets, scan mode)
Integration notes               doc/integration.rst
Review findings                 doc/design_review.rst
RTL                             rtl/, 26 modules, ``UI_SLOTS`` = 4
Reference model and cases       model/, tests/cases/
Testbench                       tb/, 12 runs, with models of the macro and the clock cells
Constraints                     constraints/func.sdc, constraints/shift.sdc
Synthesis and layout            flow/ (floorplan, pins, power grid, scan, clock tree, routing,
                                hand-off), tools/ (tool settings, see tools/README.rst)
Own checks                      checks/ (scan flush, four-state reset run, loop latency, clock
                                reports), flow/check_floorplan.py, flow/check_abstract.py
Sign-off configuration          signoff/
Run records                     runs/
==============================  ================================================================

``make handoff`` writes the hand-off set into build/handoff: the GDS, the
abstract LEF with the M7 bus corridors open, timing models at SS and FF, the
scan-inserted netlist, the SPEF, the constraints of both modes, the report of
every path between clk, ``clk_div2`` and ``clk_div4`` at both corners, the skew
between domains at the crossing flops, and a file list that names the commit
the views were built from. The integration notes describe each view.

Known limitations
~~~~~~~~~~~~~~~~~

* The loop pulls in over about 0.15% of frequency, so PERIOD must be set within
  that of the record's UI. KP = 0 is already the strongest proportional gain.
  An offset of 0.5% does not lock reliably with this detector.
* Exact results are specified for configurations committed while IDLE. A
  COMMIT during a record can give words in flight a mix of old and new fields.
* A word that waits behind others in the input buffer adds that wait to its
  loop latency. The limit of 10 cycles holds at full rate and, counted in core
  advances, under input and output stalls.
* The macros have no layout in the GDS, only their outlines. The chip's merge
  supplies it.
* The drop analysis feeds the grid along its M7 straps, since no bump map of
  the chip was available.
* Capture (``scan_mode`` 1, ``scan_en`` 0) has no constraints of its own and
  was not timed.
* Bin and counter saturation at 2^32 − 1 is tested on the reference model only.
* Mutant 0 of the sign-off command's draw survives the testbench. It changes
  only the sample pick of a slot that holds no instant, and a sequential proof
  shows the design equal at every port (run 010). That proof steps all clocks
  together and assumes a common power-up state. The same proof with free
  clocks did not finish.

Estimates
~~~~~~~~~

* Timing on paths through the macros rests on their typical-only view, derated
  by 10%.
* Power on the workload (32.9 mW at TT) includes 2.0 mW assumed for each macro,
  and the static drop was computed at that power.
* The plan estimated about 50,000 placed cells. The block has 79,720 placed
  cells, most of them in the twelve banks with their 30-entry queues and
  counters, on an outline derived from the first synthesis.
