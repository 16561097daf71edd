Run 019: sign-off of the speed grade with its record
====================================================

``make signoff_grade SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit 1f35d14 with an empty build folder, the same call as run 018 after the
divider's clock loads were placed beside the core gate. It took 1 h 36 min and
peaked at 9.8 GB.

- Releases 1.0 and 1.1 were rebuilt from the committed files, and both final
  DEFs equal run 016's byte for byte (``make released_defs``: ae786819… and
  d5b4880e…).
- The grade's layout was built in 28 minutes. The last-fix stage found no
  endpoint under its targets (worst setup +13.7 ps, hold +8.2 ps on the flow's
  extraction) and changed nothing. The final DEF equals the working build's
  byte for byte.
- The sign-off command gave SIGNOFF PASS for vistula_cdr_1200: 28 checks
  passed, with frozen, antenna, rebuilt, levels and faults not applicable.
  ``--record`` wrote the grade's 16 figures into runs/signoff.csv, which is
  committed with this record. The clocks check that failed in run 018 now
  passes::

      PASS  clocks       19 of 19 items passed, 2139 s
      slew/func/TT: 36.38 ps (at most 60), u_clocks.phase[1]$_DFF_PP0_/CLK; 0 of 15156 pins over
      port_skew/func/SS/clk: 0.014709 ns (at most 0.041667), 0 of 1208 port registers over

==========================================  =============  =============
Figure                                      Run 018        Run 019
==========================================  =============  =============
Setup slack, func at SS                     +13.1 ps       +17.9 ps
Hold slack, func at FF / shift at FF        +8.4 / +4.2    +7.4 / +3.9 ps
Port registers from the mean, SS / FF       23.1 ps        14.7 / 9.0 ps
Clock-pin slew at TT                        71.7 ps        36.4 ps
Power on the workload, TT                   35.1 mW        35.1 mW
Static drop, VDD / VSS                      1.04% / 0.99%  1.04% / 0.99%
Placed cells                                81,550         81,647
Gate-level simulation                       24 of 24       24 of 24
Mutants, all / control                      29/30, 20/20   29/30, 20/20
==========================================  =============  =============

Own checks
----------

In the same call the scan flush (16 chains, longest 1,117 flops, 0 wrong
bits), the four-state reset run on RTL and netlist, the latency probe at
0.832 ns (10 and 9 cycles) and the floorplan check on the final DEF (start
52.34%, at most 56%) passed. The clock report failed to run::

    clock_report: no macro pin on the clock trees

The slew rows added in commit 1f35d14 looked for macros by a Liberty property
that the macro's view does not set, so the report stopped, and the hand-off,
which needs the reports, stopped with it. Commit 41e98d4 finds the macros as
blocks of the layout, holds the 60 ps limit at FF to register and macro clock
pins, and reports the tree's own buffer pins. In the same checkout, updated to
41e98d4, ``make grade_clock_reports grade_handoff`` then ran on run 019's
unchanged layout and parasitics: the clock reports passed (CLOCK REPORTS PASS, 80 rows at SS and FF), and the
hand-off passed, with its abstract holding 1.0's outline and all 322 pins
with the same direction, use and shapes. Its file list names commit 41e98d4.

Clock figures from that report, at SS and FF: clk skew 25.2 and 18.0 ps,
``pclk`` 3.0 ps, ``clk_div2`` 2.2 ps and ``clk_div4`` 3.0 ps at SS, crossing
skew 40.5 and 46.6 ps at SS (11.7 and 14.7 ps at FF), insertion 285.3 ps for
clk and 304.8 and 310.7 ps for the divided clocks at SS, port registers within
14.7 ps (SS) and 9.0 ps (FF) of the mean, SLVT 7.6% of cells. The worst
register clock pin sees 55.3 ps at SS and 28.6 ps at FF. The inputs of four
leaf buffers of the core tree see 60.6 ps at FF and 65.2 ps at SS, which the
report lists without a limit.

Not run
-------

The call with ``--release`` was not made in this session, so release 2.0 is
not released. Its record, made here at 1f35d14, is the one that run will
compare with.
