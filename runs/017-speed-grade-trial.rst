Run 017: trial of the 1.2 GHz speed grade
==========================================

Before any change for the speed grade, release 1.1's patched RTL
(eco/holdoff.patch on 1.0's RTL) was synthesized for 833.33 ps and placed on
1.0's floorplan at commit 8779738 (``make grade_place``). The floorplan, pins,
corridors, grid and scan rules are 1.0's, the synthesis script is 1.0's with the
grade's constraints (constraints/func_1200.sdc), and the timing below has the
scan flops, clock gates, 5% OCV and the grade's uncertainties in. Synthesis gave
73,050 cells and 13,597.6 um² against 72,601 and 13,479.6 for 1.1's patched
synthesis at 888.9 ps, and the floorplan check reports a start of 52.34% (at
most 56%).

Failing endpoints by path class
-------------------------------

``flow/path_classes.tcl`` lists every failing setup endpoint at SS and
``flow/path_classes.py`` sorts them by the unit that launches the path and the
unit that captures it. A class is marked when both ends lie in the phase loop
(``cdr_phase``, the interpolators, classifier, phase detector and loop filter)
or in threshold adaptation (decisions to the group sums and back).

On the placed layout with ideal clocks only one class fails:

==========  ==========  =========  ========  =======  ==========
Launch      Capture     Endpoints  Worst ps  TNS ps   Loop
==========  ==========  =========  ========  =======  ==========
classify    adapt       13         −14.5     −117.2   adaptation
==========  ==========  =========  ========  =======  ==========

The ideal clock hides most of the cost, so the same table was made behind the
trial's clock tree, with propagated clocks on placement wires and before any
repair (the flow's clock-tree stage with its repair left out, in a scratch
folder):

============  ============  =========  ========  ========  ==========
Launch        Capture       Endpoints  Worst ps  TNS ps    Loop
============  ============  =========  ========  ========  ==========
port          edge_out      64         −64.9     −1,447.5
slicer        bin           5          −45.4     −143.5
port          input         1          −25.1     −25.1
slicer        advance       8          −24.0     −91.4
classify      adapt         16         −23.6     −216.0    adaptation
loop          phase         6          −20.6     −80.5     phase loop
phase         phase         4          −11.2     −38.5     phase loop
interp        interp        1          −8.6      −8.6      phase loop
interp        phase_detect  2          −5.7      −11.4     phase loop
phase_detect  loop          2          −5.7      −5.8      phase loop
loop          loop          1          −2.5      −2.5      phase loop
port          advance       1          −0.3      −0.3
all                         111        −64.9     −2,071.1
============  ============  =========  ========  ========  ==========

The worst paths:

- ``edg_ready`` to ``u_edge_out.count[4]``, −64.9 ps. The input has 445 ps of
  budget from the mean arrival (323.6 ps before repair), and its register is
  clocked at 259.0 ps, 65 ps before the mean. The edge buffer sits in the
  centre-west of the core (violet in the picture), about 110 um from the
  ``edg_ready`` pin on the east edge.
- ``u_core.u_slicer.hit_tie[39]`` to ``u_bin.slot_kind[3][1]``, −45.4 ps. This
  is 1.1's worst path. The launch flop is clocked at 355.6 ps behind the core's
  gate, with 88 ps of slew at its output, and the capture flop at 258.6 ps, so
  the tree takes 81 ps of the period after 15.6 ps of reconvergence credit.
- ``u_core.u_classify.decision_3[0]`` to ``u_core.u_adapt.word_total_4[14]``,
  −23.6 ps, a 34-gate sum that is mostly SLVT already. This class is the only
  one that fails with ideal clocks, and it lies in threshold adaptation, which
  has no spare stage.

.. figure:: 017-speed-grade-trial.png

   The trial's placed layout, registers by unit: slicer red, interpolators
   yellow, phase loop cyan, adaptation pink, binning orange, banks green, edge
   buffer violet, input buffer and advance control white, other cells dark
   grey and macros grey (drawn by flow/picture_units.py from the placed DEF).

Levers
------

The first lever, SLVT and sizing in repair rather than in the synthesis
target, is what the flow's repair behind the tree already does. Carried on
without any change, that repair closed every class: 43,707 cells resized
(35,248 of them a Vt change, mostly upward), 832 buffers inserted and 777
removed, and setup went from −65.4 ps and 111 endpoints to +10.7 ps on
placement wires. The layout then went through global routing (one track over
on one edge, none short), detailed routing (0 violations) and finishing:

==============================  ============  =========  ===========  =========
Stage (flow's own reports)      Setup ps      Hold ps    SLVT share   Area um²
==============================  ============  =========  ===========  =========
placement, ideal clocks         −14.5         +11.0      7.5%         15,245
clock tree, after repair        +14.4         +6.3       7.5%         15,522
global route                    +7.6          +8.5       7.4%         15,603
detailed route                  +8.2          +5.9       7.4%         15,603
final                           +8.2          +6.4       7.4%         15,603
==============================  ============  =========  ===========  =========

Sign-off's slack and electrical checks on this final layout (``--only``,
build/signoff/grade_try1) passed: setup +13.1 ps in func at SS and +181.1 ps at
FF, hold +8.4 ps in func at FF and +4.2 ps in shift at FF, 42 of 42 slack items
and 13 of 13 electrical items. The run was stopped in the exceptions audit,
since the whole sign-off covers it.

Clock figures of the final layout at SS (flow report): clk's registers from
261.0 to 311.3 ps (mean 284.1, spread 50.3 ps), port registers within 22.9 ps
of the mean, divided trees at 313.6 and 314.9 ps, crossing gaps 49.2 and 51.3
ps, macro clock pins 267.0 to 284.3 ps.

So the cheapest lever closes the grade, and the clock tree, placement and RTL
levers were not tried. The margins are small (+13.1 ps setup and +4.2 ps hold
at sign-off), and two things stand out for later margin: the edge buffer is far
from the east pins, and the slicer-to-binning paths start behind the core's
gate on a late branch.

Before and after
----------------

The same sort was made on the released layout (commit b6e4f22, whose final
DEF runs 019 to 022 built byte for byte the same), at SS with sign-off's
extracted parasitics, for every setup endpoint within 200 ps of failing
(``PARASITICS=spef``, ``SLACK_MAX=200``, run 022's build). Nothing fails
there, so the released column gives each class's worst slack. The classes are
the trial's, in its order:

============  ============  ===========================  ===========  ==========
Launch        Capture       Trial: count, worst, TNS     Released ps  Loop
============  ============  ===========================  ===========  ==========
port          edge_out      64, −64.9, −1,447.5          +44.4
slicer        bin           5, −45.4, −143.5             +33.0
port          input         1, −25.1, −25.1              +69.7
slicer        advance       8, −24.0, −91.4              +175.7
classify      adapt         16, −23.6, −216.0            +29.4        adaptation
loop          phase         6, −20.6, −80.5              +17.4        phase loop
phase         phase         4, −11.2, −38.5              +33.2        phase loop
interp        interp        1, −8.6, −8.6                +41.6        phase loop
interp        phase_detect  2, −5.7, −11.4               +32.7        phase loop
phase_detect  loop          2, −5.7, −5.8                +17.4        phase loop
loop          loop          1, −2.5, −2.5                +22.9        phase loop
port          advance       1, −0.3, −0.3                +79.6
all                         111, −64.9, −2,071.1         +17.4
============  ============  ===========================  ===========  ==========

The least margin now lies in the phase loop (the loop filter's period to the
phase step, and the pair sum), not in binning or at the ports. Sign-off gives
+17.9 ps on the same layout, and this report, which reads the same SPEF in the
layout tool's timer, gives 0.5 ps less.

===========================  ===============================  ==========================
Figure                       Trial                            Released (run 021)
===========================  ===============================  ==========================
SLVT share of cells          7.5% (placement)                 7.6%
clk insertion at SS, latest  311.3 ps, spread 50.3 ps (flow   285.3 ps, skew 25.2 ps
                             report, trial's final layout)    (clock reports)
clk_div2 / clk_div4, SS      313.6 / 314.9 ps (flow report)   304.8 / 310.7 ps
power on the workload, TT    not measured on the trial        35.1 mW (1.1: 33.1 mW at
                                                              1.125 GHz, run 016)
===========================  ===============================  ==========================

The trial's clk spread of 50.3 ps came from the divider's clock loads on a late
branch, which run 018 moved beside the core's gate. Power was not measured on
the trial, since it has no routed parasitics and no workload activity.
