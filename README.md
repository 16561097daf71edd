# Vistula-CDR

Vistula-CDR is the PAM4 clock-recovery engine of a serial-data oscilloscope's
analysis ASIC. It replays acquired records at 16 samples a clk cycle, recovers
the symbol clock with four baud-rate interpolators, a Mueller-Muller phase
detector and a second-order loop, adapts its three slicing thresholds, and
returns the recovered edge times on a 64-bit stream and twelve time-interval-error
histograms (one fakeregfile_128x64 macro per transition type) over APB. It is
one flat block in ASAP7 with 12 macros. Release 1.1, built from commit
0b17085, is signed off at 1.125 GHz. It is release 1.0's layout (72,134 cells
at synthesis, 79,720 placed with taps, clock tree and repair) with a histogram
hold-off added as a functional ECO, which brings it to 80,620 placed cells.
Release 2.0, built from commit b6e4f22, is a 1.2 GHz speed grade of 1.1: a
fresh layout of 1.1's RTL on the same outline and pins (81,647 placed cells),
signed off with the release bars (run 021). Release 3.0 is 1.1 on a compact
outline, a die of 23,967.8 um² against 27,563.7 um², laid out afresh with its
own abstract (81,917 placed cells), signed off with the release bars (run
028). Release 1.2 is 1.1 with the scan capture mode timed and signed off,
after an ECO that adds four delay buffers to 1.1's layout (80,624 placed
cells), signed off with the release bars (run 033). Release 3.1 is 3.0 with
the scan capture mode timed and signed off in the same way, after an ECO that
adds three delay buffers to 3.0's layout (81,920 placed cells), signed off
with the release bars (run 038).

![routed layout of releases 3.0 and 3.1](doc/layout_compact.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).
The release notes are [doc/release_notes.rst](doc/release_notes.rst) and the
integration notes [doc/integration.rst](doc/integration.rst).

## Status

**Release 3.1, scan capture on the compact part, is signed off.** It was
built from commit 1d006c3 by one `make signoff_compact_capture
SIGNOFF_ARGS=--release` from a clean checkout with an empty build folder (run
038, 70 min). That call built 3.0's layout from the committed files (final DEF
b6689603…, as released), ran the capture ECO on its final database, and gave
SIGNOFF PASS with the release bars for signoff/vistula_cdr_compact_capture.toml
in func, shift and capture, with the frozen table against 3.0's final DEF and
the goals of no moved cell, at most three added and a die of at most 24,000
um². It compared its figures with runs/signoff.csv as run 037, the same call
with `--record` from a clean checkout of commit f574bbc, had written them, and
1d006c3 adds only those figures, the run's record and its row to f574bbc. The seven own
checks (3.0's five, the equivalence of the ECO's netlist with 1.1's patched
RTL, and the four-state capture simulation) and the hand-off, which adds the
capture constraints and 3.1's mask list, passed in the same call. At commit
1d006c3 `make released_defs`, from its own clean checkout, rebuilt the final
DEFs of 1.0, 1.1, 2.0, 3.0, 1.2 and 3.1 byte for byte (33 min).
signoff/pending is empty.

The trial (run 034) timed capture on 3.0's final layout. As on 1.1, only one
enable pin failed, a flop of bank 6 that takes `scan_en` straight from the
port buffer, by 26.5 ps of hold at SS and 19.7 ps at FF. The ECO (run 035) is
1.2's script, which finds the `scan_en` trunk by query. It put three BUFx2
cells at the head of the trunk, and func and shift keep 3.0's figures
exactly. The mask list is now derived with capture's constants applied, from
the macros and from the eight flops that no chain loads (run 036). It gives
1.2's 1,152 flops again line for line and 1,152 on 3.1's chains, and no
unloaded flop reaches a scan flop. Releases 1.0, 1.1, 2.0 and 3.0 were not
timed in capture.

**Release 1.2, scan capture on release 1.1, is signed off.** It was built
from commit 22246a8 by one `make signoff_capture SIGNOFF_ARGS=--release` from a
clean checkout with an empty build folder (run 033, 58 min). That call
rebuilt 1.0's and 1.1's layouts and the capture ECO on 1.1's final database,
and gave SIGNOFF PASS with the release bars for
signoff/vistula_cdr_capture.toml in func, shift and capture, with the frozen
table against 1.1's final DEF and the goals of no moved cell and at most four
added. It compared its figures with runs/signoff.csv as run 032, the same call
with `--record` from a clean checkout of commit bb0e06c, had written them, and
22246a8 adds only those figures, run records and documents to bb0e06c. The seven
own checks (1.1's five, the equivalence of the ECO's netlist with 1.1's
patched RTL, and the four-state capture simulation) and the hand-off, which
adds the capture constraints and the mask list, passed in the same call. At
commit 22246a8 `make released_defs`, from its own clean checkout, rebuilt the
final DEFs of 1.0, 1.1, 2.0 and 3.0 byte for byte (27 min).
signoff/pending is empty.

The trial (run 029) timed capture on 1.1's final layout. Only one enable pin
failed, a flop of bank 6 that takes `scan_en` straight from the port buffer,
by 35.2 ps of hold at SS and 27.6 ps at FF. The ECO (run 030) puts four BUFx2
cells at the head of the `scan_en` trunk, marked in
[doc/layout_capture.png](doc/layout_capture.png), and func and shift keep
1.1's figures exactly. The first whole sign-off (run 031) failed only on the
configuration's path to the synthesized netlist. Releases 1.0, 1.1, 2.0 and
3.0 were not timed in capture.

**Release 3.0, the compact outline, is signed off.** It was built from commit
b99f841 by one `make signoff_compact SIGNOFF_ARGS=--release` from a clean
checkout with an empty build folder (run 028). That call built the compact
layout from 1.1's patched RTL on a core of 3525 sites by 440 rows (190.350 x
118.800 um) and a die of 194.670 x 123.120 um (23,967.8 um², against the goal
of at most 24,000 um²), and gave SIGNOFF PASS with the release bars for
signoff/vistula_cdr_compact.toml (29 checks). It compared its figures with
runs/signoff.csv as run 027, the same call with `--record` from a clean
checkout of commit 9782d20, had written them, and b99f841 adds only those
figures and run records to 9782d20. The five own checks passed on the compact
layout in the same call, and so did its hand-off, whose abstract keeps 1.0's
pin sides, order, directions and layers. Runs 026 to 028 gave the same final
DEF byte for byte. At commit b99f841 `make released_defs`, from its own clean
checkout, rebuilt the final DEFs of 1.0, 1.1 (run 016) and 2.0 (run 021)
byte for byte. signoff/pending is empty.

The trial (run 023) routed with zero overflow on every layer and met timing
with 1.0's scripts, and only its clock slews were over the part's 60 ps at
every tree pin (91.1 ps at SS). Placing the edge output registers in the band
(run 024) gave four tracks of overflow on M6 and a worse `edg_ready` path, so
it was dropped. Clock drivers sized and copied after the tree (run 025)
brought every tree pin to 56.1 ps at SS and 41.6 ps at FF. The first whole
sign-off (run 026) failed only the record, which needed the part's first
`--record` run, and two own checks that needed models of the larger clock
gates (commit 82354a0).

**Release 2.0, the 1.2 GHz speed grade, is signed off.** It was built from
commit b6e4f22 by one `make signoff_grade SIGNOFF_ARGS=--release` from a clean
checkout with an empty build folder (run 021). That call rebuilt releases 1.0
and 1.1 and checked that their final DEFs are byte for byte run 016's, built
the grade's layout and gave SIGNOFF PASS with the release bars for
signoff/vistula_cdr_1200.toml (29 checks, the record among them). It compared
its figures with runs/signoff.csv, which run 020, the same call at the same
commit with `--record`, had written unchanged from run 019. The grade's five
own checks passed on its layout in the same call, and its hand-off passed,
with the abstract holding 1.0's outline and 322 pins. Runs 019, 020 and 021
gave the same final DEF byte for byte, and signoff/pending is empty. Run 022
repeated run 021 on a newly installed machine, with the same final DEF and
figures. The grade's trial, its one fix and the
first whole sign-off are runs 017 and 018. Its layout is
[doc/layout_1200.png](doc/layout_1200.png), and 1.0's is
[doc/layout.png](doc/layout.png).

**Release 1.1 is signed off.** It was built from commit 0b17085 by one
`make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty
build folder (run 016). That call rebuilt release 1.0 from the committed
files, built the ECO's layout from 1.0's final database, and gave SIGNOFF PASS
with the release bars, where nothing may be open, at both configurations:
release 1.0 (signoff/vistula_cdr.toml, 29 checks) and the ECO
(signoff/vistula_cdr_holdoff.toml, 30 checks, among them the frozen table
against 1.0's final DEF and the goals of no moved cell and at most 1,392 added
cells). Both compared their figures with runs/signoff.csv, which run 015, the
same call at the same commit with `--record`, had written. The project's own
checks passed on both layouts in the same call, and both hand-offs passed
their abstract checks. [signoff/pending](signoff/pending) is empty.

Release 1.1 adds the register HOLDOFF (0x003C), which leaves the first words
of a record out of the histograms and HITS. With HOLDOFF at 0 the block
behaves as release 1.0 at every port, and release 1.0's testbench, unchanged,
passes on the ECO's RTL and final netlist. The ECO is eco/holdoff.patch,
applied by make to a copy of the RTL and testbench, and flow/eco.tcl, which
works on 1.0's final database: 1,128 cells added, 228 swept, none moved, and
2,142 nets routed again. The new cells are marked in
[doc/layout_holdoff.png](doc/layout_holdoff.png). Release 1.0 was signed off
at commit 4f0c607 (run 012), and `make final` still rebuilds its final DEF
byte for byte.

Still open, though no target is missed:

- Release 2.0's hold margin in shift at FF is +3.9 ps, and four leaf buffers
  of its core tree see 60.6 ps on their inputs at FF (65.2 ps at SS), which
  the clock reports list without a limit of their own.
- Release 2.0's least setup margin lies in the phase loop (the loop filter's
  period to the phase step, and the pair sum), which has no spare stage
  (run 017's record, on run 022's build).
- On release 2.0, sign-off's RTL check rests 46 of 47,332 compare points on random cycles,
  not on a proof.
- The edge buffer sits in the centre-west in every release, about 100 um from
  the `edg_ready` pin. The compact part tried its output registers in the band
  (run 024) and lost margin there, so it was not tried again on 2.0.
- Release 3.0's least setup margin lies in the phase loop (the phase detector
  to the loop filter's pair sum, +17.6 ps), which has no spare stage.
- On release 3.0, sign-off's RTL check rests 45 of 47,332 compare points on
  random cycles, not on a proof.
- Release 3.0's slew repair runs after the tree's own repair, so the clock-tree
  stage ends 7.8 ps short of setup on placement wires, and the repair on the
  global routes closes it (run 025).
- Release 3.0's divider clock mux (a fixed AO22x2 of the RTL's wrapper) drives
  the `clk_div4` root at 56.5 ps on estimated wires, which the slew repair
  cannot size.
- Mutant 0 survives the bench. A sequential proof shows it equal to the RTL at
  every port, within limits that run 010 states.
- Of the 50 drawn mutants of the ECO's sign-off, one falls in the new logic
  (caught). No further draw was made.
- The hold-off run starts a record right after CLEAR with 64 words held off,
  which outlast the clear, so no binned hit waits in a queue for a clear in
  that run.
- A word queued behind others in the input buffer waits there before its loop
  latency starts, and the latency probe does not cover that case.
- The drop analysis assumes the grid fed along the M7 straps, since no bump map
  is known.
- Capture is timed on releases 1.2 and 3.1 only. Releases 1.0, 1.1, 2.0 and
  3.0 keep their configurations, which time func and shift.
- The mask lists of 1.2 and 3.1 cover one capture pulse, and the capture
  simulation checks which unloaded bits are unknown, not the known bits'
  values.
- The capture simulation's all-banks pattern relies on the macro model's
  unknown output after an edge without a read. The simulation holds the
  resets inactive from the start, so the reset synchronizers load ones on the
  first shift edges and only the divider flops stay unknown in it. That the
  synchronizers reach no chain in capture rests on the derivation's trace
  under capture's constants alone (run 036).
- Release 3.1's scan_en tree reaches 241.4 ps of slew at SS at one enable
  pin (`g_bank[0].u_bank.rd_data[5]`), under the kit's 320 ps limit, as
  3.0's placement repair built it.
- At-speed (transition) test needs an on-chip clock controller, which the
  block does not have.

RTL freeze: the RTL of commit a785dd1 (core restaged for timing) is frozen,
and release 1.1 changes it only through eco/holdoff.patch. The outline frozen
with it is a die of 209.196 x 131.760 um and a core of 204.876 x 127.440 um
(26,109 um2), which gives 52.25% utilization at the start; flow/config.mk
holds it, and the locked limits hold the die area as a goal. Release 3.0's
outline, a die of 194.670 x 123.120 um and a core of 3525 sites by 440 rows,
is in flow/config_compact.mk, and its locked limits hold a die area of at
most 24,000 um².

The figures of release 3.1 come from run 038 (commit 1d006c3; run 037 gave the
same), those of release 1.2 from run 033 (commit 22246a8; run 032 gave the
same), those of release 3.0 from run 028 (commit b99f841; runs 026 and 027
gave the same). The figures of release 2.0 come from run 021 (commit b6e4f22; runs 019 and
020 gave the same), those of release 1.1 from run 016
(commit 0b17085) and those of release 1.0 from run 012 (commit 4f0c607), from
the sign-off command unless the source says otherwise. Run 015 gave the same
figures as run 016.

| target | limit | release 3.1 | release 1.2 | release 3.0 | release 2.0 | release 1.1 | release 1.0 | source |
|---|---|---|---|---|---|---|---|---|
| throughput, UI per clk cycle (random PAM4) | at least 3.99 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | bench +test=workload |
| loop latency from the port register | at most 10 cycles | 10 | 10 | 10 | 10 | 10 | 10 | bench +test=phase_step |
| loop latency at the registers, first / second word of a pair | at most 10 cycles | 10 / 9 | 10 / 9 | 10 / 9 | 10 / 9 | 10 / 9 | 10 / 9 | own latency probe (RTL), full rate and under stalls |
| setup at SS with 5% OCV, func / shift | slack 0 or more | +17.6 ps / +3.47 ns | +24.4 ps / +3.34 ns | +17.6 ps / +3.47 ns | +17.9 ps / +3.42 ns | +24.4 ps / +3.34 ns | +23.3 ps / +3.51 ns | slack, 42 of 42 items |
| hold at SS and FF, func / shift | slack 0 or more | +7.7 / +7.0 ps (FF) | +4.0 / +6.1 ps (FF) | +7.7 / +7.0 ps (FF) | +7.4 / +3.9 ps (FF) | +4.0 / +6.1 ps (FF) | +6.2 / +6.2 ps (FF) | slack |
| setup in capture, SS / FF | slack 0 or more | +3.13 / +3.93 ns | +3.34 / +4.06 ns | not timed | not timed | not timed | not timed | slack |
| hold in capture, SS / FF | slack 0 or more | +25.7 / +7.0 ps | +21.2 / +6.1 ps | not timed | not timed | not timed | not timed | slack |
| port registers against the mean clk arrival, SS / FF | within 5% of the period (44.4 ps, 2.0: 41.7 ps) | 11.8 / 8.1 ps | 15.1 / 6.5 ps | 11.8 / 8.1 ps | 14.7 / 9.0 ps | 15.1 / 6.5 ps | 14.6 / 6.3 ps | clocks |
| clock slew | at most 60 ps | 34.1 ps | 46.9 ps | 34.1 ps | 36.4 ps | 46.9 ps | 46.4 ps | clocks |
| clock slew at every clock-tree pin, SS / FF, func and shift | at most 60 ps (3.0) | 56.1 / 41.6 ps | reported only | 56.1 / 41.6 ps | reported only: 65.2 / 60.6 ps | reported only | reported only | own clock reports |
| static IR drop per rail (2.0 mW a macro, 2.0: 2.14 mW) | at most 3% | 1.14% VDD, 1.12% VSS | 0.98% VDD, 0.93% VSS | 1.14% VDD, 1.12% VSS | 1.04% VDD, 0.99% VSS | 0.98% VDD, 0.93% VSS | 0.98% VDD, 0.93% VSS | ir |
| power on the workload, TT |  | 33.1 mW | 33.1 mW | 33.1 mW | 35.1 mW | 33.1 mW | 32.9 mW | power |
| DRC | no class beyond a stock block's | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations | 0 violations | drc |
| LVS | clean | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | lvs |
| routing on M1 to M7 | no violation, open or short | 0 | 0 | 0 | 0 | 0 | 0 | routing |
| electrical (slew, capacitance, fanout) | kit and SDC limits | 19 of 19 (three modes) | 19 of 19 (three modes) | 13 of 13 | 13 of 13 | 13 of 13 | 13 of 13 | electrical |
| gate-level simulation | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | gatesim |
| mutants (all / control) | 85% / 70% | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | mutants |
| coverage, lines and branches | 90% | 98.4% / 97.9% | 98.4% / 97.9% | 98.4% / 97.9% | 98.4% / 97.9% | 98.4% / 97.9% | 98.4% / 97.9% | coverage |
| ECO: start cells moved / cells added | 0 / at most 1,392 | |  |  |  | 0 / 1,128 |  | goals, frozen |
| capture ECO: start cells moved / cells added | 0 / at most 4 (3.1: at most 3) | 0 / 3 | 0 / 4 |  |  |  |  | goals, frozen |
| skew within clk, SS / FF | at most 80 ps | 28.6 / 21.6 ps | 31.4 / 17.3 ps | 28.6 / 21.6 ps | 25.2 / 18.0 ps | 31.4 / 17.3 ps | 27.4 / 17.3 ps | own clock reports |
| skew within pclk, clk_div2, clk_div4, SS | at most 80 ps | 3.1, 2.7, 2.6 ps | 14.6, 1.7, 2.5 ps | 3.1, 2.7, 2.6 ps | 3.0, 2.2, 3.0 ps | 14.6, 1.7, 2.5 ps | under 3 ps | own clock reports |
| divider flops, clocked early to start the divided trees | no timed path to another register | none | none | none | none | none | none | own clock reports |
| skew clk to clk_div2 at crossing flops, SS / FF | at most 80 ps | 19.8 / 11.9 ps | 19.4 / 15.6 ps | 19.8 / 11.9 ps | 40.5 / 11.7 ps | 19.4 / 15.6 ps | 21.0 / 14.9 ps | own clock reports |
| skew clk to clk_div4 at crossing flops, SS / FF | at most 80 ps | 34.6 / 13.0 ps | 22.5 / 8.6 ps | 34.6 / 13.0 ps | 46.6 / 14.7 ps | 22.5 / 8.6 ps | 21.7 / 7.7 ps | own clock reports |
| port registers against the mean clk arrival (tree target) | within 40 ps | 11.8 / 8.1 ps | 15.1 / 6.5 ps | 11.8 / 8.1 ps | 14.7 / 9.0 ps | 15.1 / 6.5 ps | 14.6 / 6.3 ps | own clock reports |
| insertion delay of clk, SS | at most 350 ps | 279.0 ps | 298.6 ps | 279.0 ps | 285.3 ps | 298.6 ps | 296.3 ps | own clock reports |
| insertion delay of clk_div2 / clk_div4, SS | at most 420 ps | 275.0 / 293.0 ps | 287.2 / 296.9 ps | 275.0 / 293.0 ps | 304.8 / 310.7 ps | 287.2 / 296.9 ps | 286.5 / 295.2 ps | own clock reports |
| paths between clk, clk_div2 and clk_div4 | no false path, multicycle only with an RTL enable | all timed, none multicycle | all timed, none multicycle | all timed, none multicycle | all timed, none multicycle | all timed, none multicycle | all timed, none multicycle | own clock reports |
| SLVT share of cells | at most 32% | 6.5% | 6.5% | 6.5% | 7.6% | 6.5% | 6.5% | own clock reports |
| die area | at most 27,563.7 um2 (3.0 and 3.1: at most 24,000 um2) | 23,967.8 um2 (23,968 in sign-off) | 27,563.66 um2 | 23,967.8 um2 (23,968 in sign-off) | 27,563.66 um2 | 27,563.66 um2 | 27,563.66 um2 | goals |
| starting utilization, outline | 52%, 1.6:1 (2.0: at most 56% on the same outline; 3.0: at most 62% on its own) | as 3.0 | as 1.0 | 59.91% (at most 62%), 1.602 | 52.34% (at most 56%), 1.608 | as 1.0 | 52.25%, 1.608 | floorplan check (CI) |
| M7 corridors (a third of the tracks) | nothing routed in them | clear | clear | clear | clear | clear | clear | floorplan check on the final DEF, abstract check |
| scan chains | every flop shifts | 16 chains, 0 wrong bits, longest 1,117 flops | 16 chains, 0 wrong bits, longest 1,133 flops | 16 chains, 0 wrong bits, longest 1,117 flops | 16 chains, 0 wrong bits, longest 1,117 flops | 16 chains, 0 wrong bits, longest 1,133 flops | 16 chains, 0 wrong bits, longest 1,111 flops | own scan flush |
| control outputs after reset | never unknown | known on RTL and netlist | known on RTL and netlist | known on RTL and netlist | known on RTL and netlist | known on RTL and netlist | known on RTL and netlist | own four-state run |
| capture mask list (macro read data) | every flop that can capture an unknown, none reached from an unloaded flop | 1,152 flops, 96 a bank; none reached from the 8 unloaded flops; no unknown outside the list in 5 patterns | 1,152 flops, 96 a bank; no unknown outside the list in 5 patterns (1.2's list again under 3.1's derivation) | not made | not made | not made | not made | own capture simulation |

The clock reports read sign-off's extracted parasitics at SS and FF, one
corner a session. Figures on paths through the macros rest on their
typical-only view and are estimates. Flat timing across a hierarchy does not
apply: the block is one level. The drop analysis feeds the grid at its top
straps, as the chip's grid will from above.

The reports that are handed over with the layout, the paths between the
synchronous domains with setup and hold at SS and FF and the skew at the
crossing flops, are written by `make clock_reports` and copied by
`make handoff` into build/handoff (crossing_paths_slow.txt,
crossing_paths_fast.txt, crossing_skew.txt and clock_summary.txt). For release
1.1 the same reports come from `make eco_clock_reports` and go into
build/eco/handoff with `make eco_handoff`, and for release 1.2 from `make
capture_clock_reports` into build/capture/handoff with `make capture_handoff`,
together with the capture constraints and the test program's mask list, and
for release 3.1 from `make compact_capture_clock_reports` into
build/compact_capture/handoff with `make compact_capture_handoff`, with 3.1's
own mask list.

Every run that decided something has a record in [runs/](runs/), and
runs/runs.csv is the table of all runs. runs/signoff.csv holds the sign-off
figures of the six configurations, written by the sign-off command with
`--record` (1.0's by runs 008, 011 and 015, the ECO's by runs 014 and 015, all
with the same figures, the speed grade's by runs 019 and 020, with the
same figures, the compact part's by run 027, release 1.2's by run 032 and
release 3.1's by run 037), and runs 012, 016, 021, 028, 033 and 038 matched
them.

## Building and testing

The test command is

    make ci

which runs the model tests, the testbench with coverage and mutants on
release 1.0's configuration (`signoff run --only lock,design,bench,coverage,mutants`)
and `signoff run --only lock,design,bench` on the configurations of release
1.1, the speed grade, the compact part and releases 1.2 and 3.1, each with its
patched testbench, and the loop latency probe on 1.0's and on 1.1's patched RTL. The
layout part runs on the compact part: the flow through placement, the
placed-layout checks (constraints that match nothing, unconstrained
endpoints, macros, supplies, floorplan and scan targets, with the compact
core, start bound and pin spacing), `signoff run --early` on the placed DEF
and the equivalence of the placed netlist with the RTL. `signoff run --early`
also runs with release 3.1's configuration on that placed DEF, which is 3.1's
own layout up to its ECO, so the capture constraints are held to their limits
at every landing. The bad-input tests of the project's own checks run as
well, the capture simulation's and the mask list's among them. The layouts of
releases 1.0 to 2.0 and 1.2, and 3.1's ECO, stay out of CI. `.ci/run` installs
what it needs and calls it, and with an empty HOME it took 19 min on clean
checkouts of commits ad5e3f9 and 1d006c3, each beside a sign-off run (11 to
19 min before release 3.1).

`make compact_final` builds the compact part's layout in build/compact from
1.1's patched RTL, `make compact_handoff` its views into build/compact/handoff
(the abstract is held to the compact outline and to 1.0's pin sides, order
and layers), and `make signoff_compact` signs it off with its own checks and
hand-off, in 1 h 19 min from a clean checkout (run 027). `make released_defs`
rebuilds the final DEFs of releases 1.0, 1.1, 2.0, 3.0, 1.2 and 3.1 and
compares them with grade/released_defs.sha256.

`make capture_final` builds release 1.2's layout in build/capture: the
capture ECO (flow/capture_eco.tcl) on 1.1's final database, then 1.1's
finishing stages. `make capture_sim_final` writes the mask list from its
final netlist and runs the four-state capture simulation, `make
capture_handoff` writes its views, the capture constraints and the mask list
into build/capture/handoff, and `make signoff_capture` signs it off with 1.1's
own checks, the capture simulation and the hand-off.

`make compact_capture_final` builds release 3.1's layout in
build/compact_capture: the same two capture stages on 3.0's final database,
with 3.0's finishing settings. `make compact_capture_sim_final` writes its
mask list and runs the capture simulation, `make compact_capture_handoff`
writes its views into build/compact_capture/handoff, and `make
signoff_compact_capture` signs it off with 3.0's own checks, the ECO's
equivalence, the capture simulation and the hand-off.

`make grade_final` builds the speed grade's layout in build/grade from 1.1's
patched RTL, `make grade_handoff` its views into build/grade/handoff, and
`make signoff_grade` checks that 1.0's and 1.1's final DEFs rebuild byte for
byte (`make released_defs`) and then signs off the grade with its own checks
and hand-off, in 1 h 13 min to 1 h 36 min from a clean checkout (runs 019 to
022).

`make eco_final` builds the ECO's layout from 1.0's final one, and
`make eco_handoff` its views into build/eco/handoff, with the abstract held to
1.0's outline and pins.

`make final` builds the layout from the committed files to GDS, and
`make handoff` the hand-off set in build/handoff (GDS, LEF, Liberty at SS and
FF, the scan-inserted netlist, SPEF, the SDC of both modes, the two reports and
a file list that names the commit), after checking the abstract against the
floorplan. `make signoff` builds the layout, runs the sign-off command and
then the project's own checks (scan flush through every chain, the
four-state reset run, the loop latency probe, the clock reports and the
floorplan check on the final layout), and the hand-off, and then does the
same for the ECO's layout, whose own checks add release 1.0's testbench on the
ECO's RTL and final netlist, for the speed grade, the compact part and
releases 1.2 and 3.1. `make signoff SIGNOFF_ARGS=--record` renews
runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars. Each
stage runs again only when the content of its inputs changes. From a clean
checkout, `make signoff` took 2 h 5 min to 2 h 20 min with 12 sign-off threads
for 1.0 and 1.1 alone (runs 015 and 016). With the speed grade, the compact
part and releases 1.2 and 3.1 it has not been run as one call, and each of
them adds about 1 h to 1 h 45 min.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout and simulation tools named in [tools/](tools/README.rst),
which also gives their versions and which one runs each step.
