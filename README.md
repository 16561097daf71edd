# Vistula-CDR

Vistula-CDR is the PAM4 clock-recovery engine of a serial-data oscilloscope's
analysis ASIC. It replays acquired records at 16 samples a clk cycle, recovers
the symbol clock with four baud-rate interpolators, a Mueller-Muller phase
detector and a second-order loop, adapts its three slicing thresholds, and
returns the recovered edge times on a 64-bit stream and twelve time-interval-error
histograms (one fakeregfile_128x64 macro per transition type) over APB. It is
one flat block in ASAP7 with 12 macros, at 1.125 GHz.

This tree builds two releases, both fresh layouts of the same RTL, timed in
functional, scan shift and scan capture mode:

- Release 1.3, the full-size part: release 1.0's outline and pins (die
  209.196 x 131.760 um), 82,815 placed cells.
- Release 3.2, the compact part: release 3.0's outline and pins (die
  194.670 x 123.120 um, 23,967.8 um²), 82,802 placed cells.

Both carry four repairs of the RTL that every earlier release shares. The
loop filter bounds the loop's period to PERIOD ± PERIOD/512, so that its
integral path can no longer run away and leave the loop unlocked. Once the
loop has been quiet for 512 updates, its integral path takes one more bit of
shift (the tracking gear), so that T no longer swings across the flat tops of
symbols whose transitions last about half a UI and the loop stays on the
symbol centres. The integral step is rounded to nearest rather than
truncated, so that the loop no longer rests at the early edge of flat symbol
tops, and a lock monitor moves the phase by half a UI when the decided levels
show the loop in the phase detector's false lock, about 0.4 UI off. Every copy of `presetn` and the engine reset that gates the
loads of registers it does not reset now acts on clock edges only, so that a
reset falling inside a clock cycle cannot load part of a command or leave an
engine-side read hanging. Releases 1.0, 1.1, 1.2, 2.0, 3.0 and 3.1 do not
carry these repairs. They are built and signed off at commit 7f049c0, whose
README gives their figures; 1.3 takes the place of 1.0 to 1.2 and 3.2 that of
3.0 and 3.1. The 1.2 GHz speed grade, release 2.0, has no repaired release.
The layouts of 1.3 and 3.2 that commits 19aefe7 (run 042) and a26e5d9 (run
048) built lack the later loop repairs and are replaced by these.

![routed layout of release 3.2](doc/layout_3.2.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).
The release notes are [doc/release_notes.rst](doc/release_notes.rst) and the
integration notes [doc/integration.rst](doc/integration.rst). Release 1.3's
layout is [doc/layout_1.3.png](doc/layout_1.3.png).

## Status

**Releases 1.3 and 3.2 are signed off.** Both were built from commit e017fdc
by one `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an
empty build folder (run 052), which gave SIGNOFF PASS for
signoff/vistula_cdr_capture.toml (28 checks) and
signoff/vistula_cdr_compact_capture.toml (28 checks) in func, shift and
capture, and in which every own check and both hand-offs passed. Its figures
are in runs/signoff.csv. The release bars (`--release`) were not run.
signoff/pending is empty. The later commits add the marginal count's unit
bench and documents, and change no RTL, constraint, layout script or
sign-off configuration.

The loop bound, the tracking gear, the rounded integral step, the lock
monitor and the reset change are specified in doc/plan.rst (Phase detector
and loop filter, Reset sequence) and doc/interface.rst (Resets). The
testbench plays two records that never lock without the bound (`pull_in` and
`relock`), which fail on the RTL without it (run 040), and `short_ramps` and
`step_relock`, on which it forms the decision at every reported instant from
the samples and checks it against the waveform's symbol. On `step_relock`
(a step of 0.248 UI at 8 samples a UI) it also requires a relock within 534
words of the step, which the RTL before the rounding fails with 1,055 words
(run 051). It writes a COMMIT with `presetn` falling at nine offsets around
it, which fails on an earlier form of the reset change whose clk end entered
reset before the APB side (run 039). A unit bench of the loop filter (`make
loop_gear`) drives pair sums exactly onto the gear's quiet limit and the
monitor's blocks onto their limits, and fails on 30 mutants of the filter
(runs 049 and 051). A unit bench of the phase detector's marginal count
(`make marginal`) fails on 11 mutants of the count (run 052). The reset-cone check (`make reset_cones`, in CI and in
each release's own checks) found 525 register pins reached by a reset that
does not reset them before the change and none after. The last fixes of the
layout flow time capture as well as func and shift and repair slew and
capacitance, since `scan_en` is a constant in the other two modes (run 045).
Neither layout takes a capture ECO.

Still open, though no target is missed:

- Two relock figures of the loop study are higher than those that the
  specification gave before the tracking gear: the worst step relock at 4.0
  samples a UI (326 against 311 words, one record of 300) and at 15.5 (111
  against 0). Every other lock, relock and pull-in figure is lower or wider,
  and on 7,200 further records at 4.0 to 8.0 the 90th and 99th percentiles
  and the worst relock after steps and bursts are lower at every PERIOD
  (run 051).
- The study's worst lock at 4 samples a UI (352 words) does not hold beyond
  its records: of 700 further records at PERIOD 0x40000 with the UI 0.05%
  above and transitions of 0.5 to 0.6 UI, 12 locked later, the latest at word
  1,457, because the loop swings across the flat tops until the tracking gear
  engages (run 051). The specification states about 1,500 words for such
  records.
- The lock monitor can move the phase by half a UI in lock when much of the
  eye lies close to the thresholds: four records with THRESH at (48, 128,
  172) and the default levels made one jump in all (run 051). No register
  turns the monitor off or counts its jumps.
- The reset-cone check follows one combinational stage from each
  asynchronously asserted reset. That a register which the engine reset
  catches mid-cycle cannot pass a split value on before the reset overwrites
  it rests on every such register being reset within three edges (run 039).
- Both releases' least setup margin lies in the loop filter, which has no
  spare stage (its update path from `integral_step` to `next_jump`, +22.5 ps
  on 1.3 and +14.9 ps on 3.2 at SS).
- Sign-off's RTL check rests 48 (1.3) and 49 (3.2) of 15,309 registers'
  next states on random cycles, not on a proof.
- Release 1.3's worst clock-tree pin (the output of bank 9's macro clock
  driver) sees 59.2 ps of slew at SS, against the 60 ps to which the own
  clock reports hold every pin of the trees (3.2: 55.6 ps).
- The least hold slack is +6.8 ps (1.3) and +8.7 ps (3.2) at FF, on a scan
  input of the adaptation (1.3) and on an APB data input (3.2).
- The edge buffer sits in the centre-west, about 100 um from the `edg_ready`
  pin. The compact part tried its output registers in the band (run 024) and
  lost margin there.
- Sign-off's mutant 14, the marginal band's bit 7 forced in one slot's upper
  compare, survives the testbench, because no record lets a marginal count
  change an output. The marginal count's unit bench fails on that kind of
  mutant (run 052), but the sign-off command's mutation test runs the
  testbench only.
- Mutant 0 survives the bench. A sequential proof shows it equal to the RTL
  at every port, within limits that run 010 states. Its premise about the
  loop filter's outputs is proved by induction on the filter, and the proof
  passed again on the filter with the lock monitor (loop 22 s, phase 3 s,
  step 864 s; run 052).
- A COMMIT loads KP, KI and LOOP_EN at the `gclk` edge at which `clk_div2`
  rises. The zero-delay simulations give them to the loop filter's
  `clk_div2` registers at that edge, and the timed layout one update later
  (design review, M6, found by reading the RTL). A COMMIT during a record is
  specified as inexact, so no stated result changes, and no bench shows it.
- The hold-off run starts a record right after CLEAR with 64 words held off,
  which outlast the clear, so no binned hit waits in a queue for a clear in
  that run.
- A word queued behind others in the input buffer waits there before its loop
  latency starts, and the latency probe does not cover that case.
- The drop analysis assumes the grid fed along the M7 straps, since no bump map
  is known.
- The mask lists cover one capture pulse, and the capture simulation checks
  which unloaded bits are unknown, not the known bits' values. It holds the
  resets inactive from the start, so the synchronizers load ones on the first
  shift edges; that they reach no chain in capture rests on the derivation's
  trace under capture's constants.
- At-speed (transition) test needs an on-chip clock controller, which the
  block does not have.

RTL freeze: the RTL of commit a785dd1 (core restaged for timing) was frozen,
and the releases change it through eco/holdoff.patch (the histogram hold-off
of release 1.1) and the four repairs above, which sit in rtl/ itself. Release
1.3's outline, a die of 209.196 x 131.760 um and a core of 204.876 x 127.440
um, is in flow/config.mk, and release 3.2's, a die of 194.670 x 123.120 um
and a core of 3525 sites by 440 rows, in flow/config_compact.mk. The locked
limits hold each die area as a goal.

The figures of releases 1.3 and 3.2 come from run 052 (commit e017fdc),
from the sign-off command unless the source says otherwise.

| target | limit | release 1.3 | release 3.2 | source |
|---|---|---|---|---|
| throughput, UI per clk cycle (random PAM4) | at least 3.99 | 4.00 | 4.00 | bench +test=workload |
| loop latency from the port register | at most 10 cycles | 10 | 10 | bench +test=phase_step |
| loop latency at the registers, first / second word of a pair | at most 10 cycles | 10 / 9 | 10 / 9 | own latency probe (RTL), full rate and under stalls |
| setup at SS with 5% OCV, func / shift | slack 0 or more | +22.5 ps / +3.52 ns | +14.9 ps / +3.68 ns | slack |
| hold at SS and FF, func / shift | slack 0 or more | +6.8 / +6.8 ps (FF) | +8.7 / +9.6 ps (FF) | slack |
| setup in capture, SS / FF | slack 0 or more | +3.05 / +3.90 ns | +3.23 / +3.99 ns | slack |
| hold in capture, SS / FF | slack 0 or more | +22.1 / +6.8 ps | +23.5 / +9.6 ps | slack |
| port registers against the mean clk arrival, SS / FF | within 5% of the period (44.4 ps) | 9.3 / 8.1 ps | 15.2 / 11.9 ps | clocks |
| clock slew | at most 60 ps | 33.5 ps | 33.2 ps | clocks |
| clock slew at every clock-tree pin, SS / FF, func and shift | at most 60 ps | 59.2 / 39.2 ps | 55.6 / 39.0 ps | own clock reports |
| static IR drop per rail (2.0 mW a macro) | at most 3% | 0.98% VDD, 0.93% VSS | 1.13% VDD, 1.12% VSS | ir |
| power on the workload, TT |  | 33.3 mW | 33.1 mW | power |
| DRC | no class beyond a stock block's | 0 violations | 0 violations | drc |
| LVS | clean | 7 of 7 | 7 of 7 | lvs |
| routing on M1 to M7 | no violation, open or short | 0 | 0 | routing |
| electrical (slew, capacitance, fanout) | kit and SDC limits | 19 of 19 (three modes) | 19 of 19 (three modes) | electrical |
| gate-level simulation | every run passes | 24 of 24 | 24 of 24 | gatesim |
| mutants (all / control) | 85% / 70% | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | mutants |
| coverage, lines and branches | 90% | 98.9% / 98.2% | 98.9% / 98.2% | coverage |
| skew within clk, SS / FF | at most 80 ps | 31.8 / 22.2 ps | 32.4 / 25.8 ps | own clock reports |
| skew within pclk, clk_div2, clk_div4, SS | at most 80 ps | 3.5, 3.3, 1.6 ps | 3.5, 3.9, 1.9 ps | own clock reports |
| divider flops, clocked early to start the divided trees | no timed path to another register | none | none | own clock reports |
| skew clk to clk_div2 at crossing flops, SS / FF | at most 80 ps | 31.7 / 16.7 ps | 39.7 / 19.6 ps | own clock reports |
| skew clk to clk_div4 at crossing flops, SS / FF | at most 80 ps | 9.9 / 9.3 ps | 15.2 / 15.4 ps | own clock reports |
| port registers against the mean clk arrival (tree target), SS / FF | within 40 ps | +9.3 / +8.1 ps | +15.2 / +11.9 ps | own clock reports |
| insertion delay of clk, SS | at most 350 ps | 289.8 ps | 290.6 ps | own clock reports |
| insertion delay of clk_div2 / clk_div4, SS | at most 420 ps | 303.2 / 279.0 ps | 298.3 / 273.6 ps | own clock reports |
| paths between clk, clk_div2 and clk_div4 | no false path, multicycle only with an RTL enable | all timed, none multicycle | all timed, none multicycle | own clock reports |
| SLVT share of cells | at most 32% | 5.9% | 6.1% | own clock reports |
| die area | at most 27,563.7 um2 (3.2: at most 24,000 um2) | 27,563.66 um2 | 23,967.8 um2 (23,968 in sign-off) | goals |
| starting utilization, outline | 52%, 1.6:1 (1.3: at most 56%; 3.2: at most 62%, on their outlines) | 52.98%, 1.608 | 61.17%, 1.602 | floorplan check |
| M7 corridors (a third of the tracks) | nothing routed in them | clear | clear | floorplan check on the final DEF |
| scan chains | every flop shifts | 16 chains, 0 wrong bits, longest 1,118 flops | 16 chains, 0 wrong bits, longest 1,118 flops | own scan flush |
| control outputs after reset | never unknown | known on RTL and netlist | known on RTL and netlist | own four-state run |
| registers reached by an asynchronously asserted reset | every one reset by it | all reset | all reset | own reset cones |
| capture mask list (macro read data) | every flop that can capture an unknown, none reached from an unloaded flop | 1,152 flops, 96 a bank; none reached from the 9 unloaded flops; no unknown outside the list in 5 patterns | 1,152 flops, 96 a bank; none reached from the 9 unloaded flops; no unknown outside the list in 5 patterns | own capture simulation |

The clock reports read sign-off's extracted parasitics at SS and FF, one
corner a session. Figures on paths through the macros rest on their
typical-only view and are estimates. Flat timing across a hierarchy does not
apply: the block is one level. The drop analysis feeds the grid at its top
straps, as the chip's grid will from above.

The reports that are handed over with each layout, the paths between the
synchronous domains with setup and hold at SS and FF and the skew at the
crossing flops, are written by `make capture_clock_reports` (release 1.3)
and `make compact_capture_clock_reports` (release 3.2) and copied by `make
capture_handoff` and `make compact_capture_handoff` into build/capture/handoff
and build/compact_capture/handoff, with the constraints of the three modes
and the test program's mask list.

Every run that decided something has a record in [runs/](runs/), and
runs/runs.csv is the table of all runs. runs/signoff.csv holds the sign-off
figures of each configuration, written by the sign-off command with
`--record`.

## Building and testing

The test command is

    make ci

which runs the model tests, the testbench with coverage and mutants on
release 1.3's configuration (`signoff run --only
lock,design,bench,coverage,mutants`), `signoff run --only lock,design,bench`
on release 3.2's, the loop latency probe on the patched RTL, and the unit
bench of the loop filter (`make loop_gear`) and of the phase detector's
marginal count (`make marginal`). The layout
part runs on the compact part: the flow through placement, the placed-layout
checks (constraints that match nothing, unconstrained endpoints, macros,
supplies, floorplan and scan targets, with the compact core, start bound and
pin spacing), `signoff run --early` with release 3.2's configuration on the
placed DEF, the equivalence of the placed netlist with the RTL and the reset
cones of the placed netlist. The bad-input tests of the project's own checks
run as well. `.ci/run` installs what it needs and calls it. With an empty
HOME it took 23 min on a clean checkout of commit aca6887, beside a sign-off
run.

`make signoff` builds both layouts from a clean checkout to GDS, runs the
sign-off command on signoff/vistula_cdr_capture.toml (release 1.3) and
signoff/vistula_cdr_compact_capture.toml (release 3.2) one after the other,
then each release's own checks (scan flush through every chain, the four-state
reset run, the loop latency probe, the clock reports, the floorplan check on
the final layout, the equivalence of the final netlist with the RTL, the mask
list and capture simulation, and the reset cones) and its hand-off.
`make signoff_capture` and `make signoff_compact_capture` do the same for one
release. `SIGNOFF_ARGS=--record` renews runs/signoff.csv, and
`SIGNOFF_ARGS=--release` applies the release bars. Each stage runs again only
when the content of its inputs changes.

`make full_final` and `make compact_final` build the layouts in build/full and
build/compact from the patched copy of the RTL that `make eco_sources` writes
into build/eco/src. Release 1.1's functional ECO (flow/eco.tcl,
flow/eco_plan.py), the capture ECO of releases 1.2 and 3.1
(flow/capture_eco.tcl), the speed grade's Makefile (grade/) and the
configurations of releases 1.0, 1.1, 2.0 and 3.0 stay in the tree but out of
the build and CI; they run at commit 7f049c0, where `make released_defs`
rebuilds the final DEFs of releases 1.0, 1.1, 2.0, 3.0, 1.2 and 3.1 byte for
byte.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout and simulation tools named in [tools/](tools/README.rst),
which also gives their versions and which one runs each step.
