# Vistula-CDR

Vistula-CDR is the PAM4 clock-recovery engine of a serial-data oscilloscope's
analysis ASIC. It replays acquired records at 16 samples a clk cycle, recovers
the symbol clock with four baud-rate interpolators, a Mueller-Muller phase
detector and a second-order loop, adapts its three slicing thresholds, and
returns the recovered edge times on a 64-bit stream and twelve time-interval-error
histograms (one fakeregfile_128x64 macro per transition type) over APB. It is
one flat block in ASAP7 at 1.125 GHz: 72,146 cells at synthesis, 78,864 logic
cells placed, and 12 macros.

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

## Status

**The design is not signed off.** The RTL is frozen (see below). The first
full pass (run 007) reached a routed, filled GDS and ran the whole sign-off:
26 checks passed, among them slack in both modes at SS and FF, clocks,
electrical, DRC, LVS, routing, IR drop, power, gate-level simulation,
equivalence and coverage. It failed crossings, because they were not yet listed;
once listed, the check found a scan chain ending on a synchronizer's first
stage, which the stitching script now avoids, and the rebuilt layout passed
crossings on its own (the other checks were not run again on it). Still open,
in [signoff/pending](signoff/pending) with their figures: mutants (25 of 30
caught against 26) and the record of sign-off figures, which needs a whole run
with `--record`. The project's own scan flush, reset run and clock reports
were run on an earlier routed layout, not yet on this final one.

RTL freeze: the RTL of commit a785dd1 (core restaged for timing) is frozen.
The outline frozen with it is a die of 209.196 x 131.760 um and a core of
204.876 x 127.440 um (26,109 um2), which gives 52.25% utilization at the start;
flow/config.mk holds it.

| target | limit | measured | source |
|---|---|---|---|
| throughput, UI per clk cycle (random PAM4) | at least 3.99 | 4.00 | bench +test=workload, sign-off run 007 |
| loop latency from the port register | at most 10 cycles | 10 | bench +test=phase_step, run 007 |
| setup at SS with 5% OCV, both modes | slack 0 or more | +21.9 ps, 42 of 42 slack items | sign-off run 007 |
| hold at SS and FF, both modes | slack 0 or more | +5.2 ps | sign-off run 007 |
| static IR drop per rail (2.0 mW a macro) | at most 3% | met, 2 of 2 | sign-off run 007 |
| power on the workload | | 32.9 mW | sign-off run 007 |
| DRC | clean | met, 3 of 3 | sign-off run 007 |
| worst setup slack at SS (flow, extracted) | 0 | +15.5 ps | run 006 |
| clk skew within the domain at SS (flow) | at most 80 ps | 27.6 ps | run 006 |
| crossing skew clk to clk_div2 / clk_div4 at SS (flow) | at most 80 ps | 27.8 / 32.7 ps | run 006 |
| port registers against the mean clk arrival (flow) | within 40 ps (sign-off 44 ps) | 15.8 ps | run 006 |
| insertion delay clk / divided clocks | 350 ps / 420 ps | about 288 / 298 ps latest leaf (flow) | run 006 |
| SLVT share of cells | at most 32% | 6.7% | run 006 |
| starting utilization, outline | 52%, 1.6:1 | 52.25%, 1.608 | run 006 |
| electrical (slew, capacitance, fanout) | kit and SDC limits | met, 13 of 13 | sign-off run 007 |
| routing on M1 to M7, M7 corridors free | no router violation | 0 violations, corridors clear | run 006, check_floorplan |
| LVS | clean | met, 7 of 7 | sign-off run 007 |
| mutants (all / control) | 26 of 30 / 14 of 20 | 25 of 30 / 19 of 20 | sign-off run 007, pending |
| coverage, lines and branches | 90% | met | sign-off run 007 |

The clock figures marked "flow" come from the flow's own report on the final
layout with its parasitics; the project's clock reports (`make clock_reports`)
read sign-off's extracted parasitics and are run by `make signoff`. Figures on
paths through the macros rest on their typical-only view and are estimates.
Flat timing across a hierarchy does not apply: the block is one level.

Every run that decided something has a record in [runs/](runs/), and
runs/runs.csv is the table of all runs.

## Building and testing

The test command is

    make ci

which runs the model tests, the testbench with coverage and mutants
(`signoff run --only lock,design,bench,coverage,mutants`), the flow through
placement, the placed-layout checks (constraints that match nothing,
unconstrained endpoints, macros, supplies, floorplan and scan targets), the
equivalence of the placed netlist with the RTL, the bad-input tests of the
project's own checks, and `signoff run --early` on the placed DEF. `.ci/run`
installs what it needs and calls it.

`make final` builds the layout from the committed files to GDS, `make handoff`
the hand-off views (GDS, LEF, Liberty at SS and FF, the scan-inserted netlist,
SPEF and the SDC of both modes) in build/handoff, and `make signoff` runs both,
the sign-off command and the project's own checks (scan flush through every
chain, the four-state reset run and the clock reports). Each stage runs again
only when the content of its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout and simulation tools named in [tools/](tools/README.rst),
which also gives their versions and which one runs each step.
