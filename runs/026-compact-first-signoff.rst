Run 026: the compact part's first whole sign-off
================================================

Run 025's layout (build/compact_a4, whose flow scripts are those of commit
61cbbd6) went through ``make signoff_compact`` with eight sign-off threads,
beside the rebuild of the three released DEFs.

The sign-off command passed 28 checks and failed one:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vistula_cdr_compact: run once with --record, and commit it
   SIGNOFF FAIL vistula_cdr_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails until a ``--record`` run writes the part's row, which
is the next run. Every target of the specification passed, the die-area goal
among them (23,968 um², at most 24,000).

Two own checks failed at once:

.. code-block:: text

   build/compact_a4/flow/final/vistula_cdr.v:332238: error: no module, interface, program or primitive is named ICGx2_ASAP7_75t_R
   OWN FAIL compact_scan_flush
   OWN FAIL compact_xcheck

The slew repair puts ICGx2 to ICGx5 in place of x1 bank gates, and the netlist
simulations take clock gates from behavioural models, since Liberty gives
none. Only the x1 model existed. Models of the four larger sizes went into
checks/models (commit 82354a0), and both checks then passed on the same final
netlist: 16 chains, the longest of 1,117 flops, 0 wrong bits, and every
control output known after reset on RTL and netlist.

The latency probe, the clock reports (with every tree pin held to 60 ps at SS
and FF in both modes), the floorplan check on the final DEF and the hand-off
passed. The abstract has the compact outline and the 320 signal pins and two
supply pins of 1.0, on the same sides, in the same order and on the same
layers as 1.0's abstract.

===========================================  =====================
Figure (sign-off unless noted)               Run 026
===========================================  =====================
Setup, func at SS / shift at SS              +17.6 ps / +3.47 ns
Hold, func at FF / shift at FF               +7.7 / +7.0 ps
Port registers from the mean, SS / FF        11.8 / 8.1 ps
Clock-pin slew at TT                         34.1 ps
Worst clock-tree pin, SS / FF (own)          56.1 / 41.6 ps
Skew within clk, SS / FF (own)               28.6 / 21.6 ps
Insertion clk / clk_div2 / clk_div4, SS      279.0 / 275.0 / 293.0 ps
Crossing skew to clk_div2 / clk_div4, SS     19.8 / 34.6 ps
Power on the workload, TT                    33.1 mW
Static drop, VDD / VSS                       1.14% / 1.12%
Die area                                     23,968 um²
SLVT share (own)                             6.5%
Gate-level simulation                        24 of 24
Mutants, all / control                       29/30, 20/20
Coverage, lines / branches                   98.4% / 97.9%
===========================================  =====================

The worst setup path lies in the phase loop, from the phase detector's
centred sample to the loop filter's pair sum, as in release 2.0. The worst
hold in shift is ``psel`` to ``u_apb.active``.
