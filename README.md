# Vistula-CDR

Vistula-CDR is the PAM4 clock-recovery engine of a serial-data oscilloscope's
analysis ASIC. It replays acquired records at 16 samples a clk cycle, recovers
the symbol clock with four baud-rate interpolators, a Mueller-Muller phase
detector and a second-order loop, adapts its three slicing thresholds, and
returns the recovered edge times on a 64-bit stream and twelve time-interval-error
histograms (one fakeregfile_128x64 macro per transition type) over APB. It is
one flat block in ASAP7 at 1.125 GHz: 72,134 cells at synthesis, 79,720
cells placed (taps, clock tree and repair included), and 12 macros. Release
1.0, built from commit 4f0c607, is signed off. Release 1.1 adds a histogram
hold-off as a functional ECO on 1.0's layout; it is built and checked, and its
release runs are still to be made (see Status).

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

### Release 1.1, the hold-off ECO: not yet released

Release 1.1 adds the register HOLDOFF (0x003C), which leaves the first words
of a record out of the histograms and HITS. It is release 1.0's layout with a
functional ECO: eco/holdoff.patch changes a copy of the RTL and testbench,
and `make eco_final` runs flow/eco.tcl on 1.0's final database. The ECO's
configuration is [signoff/vistula_cdr_holdoff.toml](signoff/vistula_cdr_holdoff.toml),
with the same locked limits, a frozen table against 1.0's final DEF and goals
of no moved cell and at most 1,392 added cells. `make signoff` now signs off
1.0 and then the ECO in one call.

The figures of this part come from runs 013 and 014, at commit eade02c in the
working build folder, not from a clean checkout. Run 014 gave 28 of 29
checks passed with the record written: frozen (ports, pins, pin order,
outline, placement), goals (0 moved, 1,128 added of at most 1,392),
equivalence of all 15,168 registers with the patched synthesis, slack in both
modes at SS, TT and FF (setup +24.4 ps, hold +4.0 ps), clocks, electrical,
IR drop, DRC, LVS, routing, mutants (29 of 30, 20 of 20) and coverage. Its
gate-level simulation missed one item by time-out: the hold-off run needs
about 45 minutes on the final netlist against the default limit of 20, so
the configuration now sets `patience = 3`, and with it `signoff run --only
gatesim` passed 24 of 24 on the same layout (run 014b). The own checks on the ECO's layout
passed: scan flush through all 16 chains (longest 1,133 flops, 1,111 before),
the four-state reset run, the latency probe (10 and 9), the clock reports,
the floorplan check with the ECO's chain record, and release 1.0's testbench,
unchanged, on the ECO's RTL and final netlist. 1.0's final DEF, rebuilt in the
same folder, equals run 012's byte for byte.

Open for release 1.1:

- The release runs: `make signoff SIGNOFF_ARGS=--record` and then
  `SIGNOFF_ARGS=--release`, each from a clean checkout with an empty build
  folder. Until one of them gives SIGNOFF PASS at both configurations with
  every own check, release 1.1 is not signed off.
- The ECO's hand-off (`make eco_handoff`) ran on run 014's layout only.

The layout picture with the ECO's new cells marked is
[doc/layout_holdoff.png](doc/layout_holdoff.png).

### Release 1.0: signed off

**Release 1.0 is signed off.** The release was built
from commit 4f0c607 by one `make signoff SIGNOFF_ARGS=--release` from a clean
checkout with an empty build folder (run 012). It gave SIGNOFF PASS with the
release bars, where nothing may be open: 29 checks passed in both modes at SS,
TT and FF with extracted parasitics, among them the die-area goal of the
frozen outline and the record compared with runs/signoff.csv, and frozen,
antenna, rebuilt, levels and faults do not apply to this block. The
project's own checks passed in the same call on the final layout: scan flush
through all 16 chains, the four-state reset run, the loop latency probe on
the RTL, the clock reports and the floorplan check on the routed DEF, and
then the hand-off with its abstract check. Run 011, the same call at the same
commit with `--record`, wrote runs/signoff.csv, since the sign-off command
takes the record and the release bars only in runs of their own.
[signoff/pending](signoff/pending) is empty. The release notes are
[doc/release_notes.rst](doc/release_notes.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

Still open, though no target is missed:

- Mutant 0 survives the bench. A sequential proof shows it equal to the RTL at
  every port, within limits that run 010 states.
- A word queued behind others in the input buffer waits there before its loop
  latency starts, and the latency probe does not cover that case.
- The drop analysis assumes the grid fed along the M7 straps, since no bump map
  is known.

RTL freeze: the RTL of commit a785dd1 (core restaged for timing) is frozen.
The outline frozen with it is a die of 209.196 x 131.760 um and a core of
204.876 x 127.440 um (26,109 um2), which gives 52.25% utilization at the start;
flow/config.mk holds it, and the locked limits hold the die area as a goal.

Every figure below comes from run 012 (commit 4f0c607), from the sign-off
command unless the source says otherwise. Runs 009 and 011 gave the same
layout figures.

| target | limit | measured | source |
|---|---|---|---|
| throughput, UI per clk cycle (random PAM4) | at least 3.99 | 4.00 | bench +test=workload |
| loop latency from the port register | at most 10 cycles | 10 | bench +test=phase_step |
| loop latency at the registers, first / second word of a pair | at most 10 cycles | 10 / 9, full rate and in advances under stalls | own latency probe (RTL) |
| setup at SS with 5% OCV, both modes | slack 0 or more | +23.3 ps (func), +3.51 ns (shift) | slack, 42 of 42 items |
| hold at SS and FF, both modes | slack 0 or more | +6.2 ps (FF, both modes) | slack |
| port registers against the mean clk arrival | within 44 ps | 14.6 ps at SS, 6.3 ps at FF | clocks |
| clock slew | at most 60 ps | 46.4 ps | clocks |
| static IR drop per rail (2.0 mW a macro) | at most 3% | 0.98% VDD, 0.93% VSS | ir |
| power on the workload, TT | | 32.9 mW | power |
| DRC | no class beyond a stock block's | 0 violations | drc |
| LVS | clean | 7 of 7 | lvs |
| routing on M1 to M7 | no violation, open or short | 0 | routing |
| electrical (slew, capacitance, fanout) | kit and SDC limits | 13 of 13 | electrical |
| gate-level simulation | every run passes | 24 of 24 | gatesim |
| mutants (all / control) | 85% / 70% | 29 of 30 / 20 of 20 | mutants |
| coverage, lines and branches | 90% | 98.4% / 97.9% | coverage |
| skew within each domain, SS / FF | at most 80 ps | clk 27.4 / 17.3 ps, divided and pclk under 3 ps | own clock reports |
| divider flops, clocked early to start the divided trees | no timed path to another register | none (clk spreads 155.2 ps with them, sign-off's clock_skew) | own clock reports |
| skew clk to clk_div2 at crossing flops, SS / FF | at most 80 ps | 21.0 / 14.9 ps | own clock reports |
| skew clk to clk_div4 at crossing flops, SS / FF | at most 80 ps | 21.7 / 7.7 ps | own clock reports |
| port registers against the mean clk arrival (tree target) | within 40 ps | 14.6 ps at SS, 6.3 ps at FF | own clock reports |
| insertion delay of clk, SS | at most 350 ps | 296.3 ps | own clock reports |
| insertion delay of clk_div2 / clk_div4, SS | at most 420 ps | 286.5 / 295.2 ps | own clock reports |
| paths between clk, clk_div2 and clk_div4 | no false path, multicycle only with an RTL enable | all timed, none multicycle, SS and FF | own clock reports |
| SLVT share of cells | at most 32% | 6.5% | own clock reports |
| die area of the frozen outline | at most 27,563.7 um2 | 27,563.66 um2 | goals |
| starting utilization, outline | 52%, 1.6:1 | 52.25%, 1.608 | floorplan check (CI) |
| M7 corridors (a third of the tracks) | nothing routed in them | clear, and no M7 shape in the abstract | floorplan check on the final DEF, abstract check |
| scan chains | every flop shifts | 16 chains, 0 wrong bits, longest 1,111 flops | own scan flush |
| control outputs after reset | never unknown | known on RTL and netlist | own four-state run |

The clock reports read sign-off's extracted parasitics at SS and FF, one
corner a session. Figures on paths through the macros rest on their
typical-only view and are estimates. Flat timing across a hierarchy does not
apply: the block is one level. The drop analysis feeds the grid at its top
straps, as the chip's grid will from above.

The reports that are handed over with the layout, the paths between the
synchronous domains with setup and hold at SS and FF and the skew at the
crossing flops, are written by `make clock_reports` and copied by
`make handoff` into build/handoff (crossing_paths_slow.txt,
crossing_paths_fast.txt, crossing_skew.txt and clock_summary.txt).

Every run that decided something has a record in [runs/](runs/), and
runs/runs.csv is the table of all runs. runs/signoff.csv holds the sign-off
figures, written by the sign-off command with `--record` (runs 008 and 011,
which gave the same figures), and run 012 matched them.

## Building and testing

The test command is

    make ci

which runs the model tests, the testbench with coverage and mutants
(`signoff run --only lock,design,bench,coverage,mutants`), the loop latency
probe on the RTL, the flow through
placement, the placed-layout checks (constraints that match nothing,
unconstrained endpoints, macros, supplies, floorplan and scan targets), the
equivalence of the placed netlist with the RTL, the bad-input tests of the
project's own checks, `signoff run --early` on the placed DEF, and
`signoff run --only lock,design,bench` on the ECO's configuration with its
patched testbench. The ECO's layout stays out of CI. `.ci/run`
installs what it needs and calls it.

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
floorplan check on the final layout), and last the hand-off.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv, and
`SIGNOFF_ARGS=--release` applies the release bars. Each stage runs again only
when the content of its inputs changes. From a clean checkout, `make signoff`
took 72 to 80 minutes on eight threads (runs 008 to 012).

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout and simulation tools named in [tools/](tools/README.rst),
which also gives their versions and which one runs each step.
