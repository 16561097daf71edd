Run 018: first whole sign-off of the speed grade
================================================

``make signoff_grade SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit 6d703d0 with an empty build folder. It first rebuilt release 1.0 and
the ECO of release 1.1 from the committed files, and both final DEFs equalled
run 016's byte for byte (``make released_defs``). It then built the grade's
layout, whose final DEF equals the working build's of run 017 byte for byte,
and ran the grade's configuration, signoff/vistula_cdr_1200.toml, on twelve
threads. The build took 27 minutes, the sign-off command 61 minutes.

Result
------

SIGNOFF FAIL: 27 checks passed and one failed, ``clocks``::

    FAIL  clocks       17 of 19 items passed, 2594 s
            fail slew/func/TT: 71.705 ps (at most 60), u_clocks.phase[1]$_DFF_PP0_/CLK; 2 of 15156 pins over
            fail slew/shift/TT: 71.705 ps (at most 60), u_clocks.phase[1]$_DFF_PP0_/CLK; 2 of 15156 pins over

Everything else passed, among it the bench at 0.832 ns (17 of 17), gate-level
simulation of all twelve runs on the synthesized and the final netlist (24 of
24 in 3,623 s, within patience 3), coverage (98.4% of lines, 97.9% of
branches), mutants (29 of 30, control 20 of 20, mutant 0 surviving as in 1.0),
equivalence, crossings, slack in both modes at SS, TT and FF, electrical, the
grid, IR drop, DRC and LVS. The figures:

==========================================  ===========================
Figure                                      Run 018
==========================================  ===========================
Setup slack, func at SS / FF                +13.1 / +181.1 ps
Hold slack, func at FF / shift at FF        +8.4 / +4.2 ps
Port registers from the mean clk arrival    23.1 ps
Clock-pin slew at TT                        71.7 ps (limit 60)
Power on the workload, TT                   35.1 mW
Static drop                                 1.04%
Placed cells, cell area                     81,550, 12,118.5 um²
==========================================  ===========================

Cause and fix
-------------

Both failing pins are the divider flops. They take the core gate's output
ahead of its tree, as in 1.0, and the core gate is an x1 cell. Here the
placer left the two flops and the heads of the two shift delay stages 14 to
19 um from the gate, so the gate's net carried 4.0 fF of wire besides its five
pins, and its output slew was 71.5 ps at TT and 112 ps at SS. The same slew
reached the input of the core tree's root buffer, which made the whole core
tree late: clk's registers spread over 50.3 ps at SS.

The grade now has its own clock-tree hook, flow/cts_finish_1200.tcl, which runs
1.0's and then moves these four cells beside the gate and legalizes them
(commit 6ec7c5a). On the flow's own extraction the worst clock-tree slew at TT
is then 60.7 ps at a leaf buffer's input, and the divider pins are below it.
clk's spread at SS fell to 25.8 ps, the port registers came within 15.0 ps of
the mean, and setup rose from +8.2 to +12.3 ps (flow figures). The next run,
019, is the same call at the fixed commit.

The project's own checks passed on this layout in the same call (scan flush,
reset run on RTL and netlist, latency probe, clock reports and the floorplan
check on the final DEF, 5 of 5), and so did the hand-off, whose abstract keeps
1.0's outline and all 322 pins. The whole call took 1 h 37 min and peaked at
9.7 GB. The clock reports gained slew rows at SS and FF in commit 1f35d14,
after this run. The call wrote the grade's rows into runs/signoff.csv of its
checkout, which were not kept, since the layout changed.
