Run 023: trial of the compact outline
=====================================

Before any change for release 3.0, release 1.1's patched RTL was synthesized
for 888.9 ps and laid out on the compact floorplan by 1.0's scripts, with only
the outline changed (core of 3525 sites by 440 rows, 190.350 × 118.800 um, in
a die of 194.670 × 123.120 um). Scan flops, clock gates, 5% OCV and the
uncertainties are in. The trial ran in build/compact (``make compact_grt``,
then ``make compact_final``) from the working tree before commit 8b8f690, when
flow/config_compact.mk held only the outline on 1.0's settings and the tree
hook was 1.0's.

Synthesis gave 72,601 cells and 13,479.6 um², the same as 1.1's patched
synthesis. The floorplan check (``--max-start-utilization 62 --core 3525 440
--min-pin-pitch 0.57``) passed all 24 rows:

.. code-block:: text

   PASS  utilization at start   59.91% of 190.350 x 118.800 um (at most 62%): cells 10177.3 um2, macros 3370.8 um2
   PASS  core outline           3525 sites by 440 rows (190.350 x 118.800 um), planned 3525 by 440
   PASS  pin spacing            least west 0.864, east 0.624, north 0.576, south 3.120 um (at least 0.57)
   note  placed utilization 66.79% (cells, taps and macros), SLVT 6.4% of 77097 cells

The start is counted on the check's basis (synthesized cells and macros on the
core; the taps come in at placement), which the plan quotes as about 60%.

Global route
------------

The global route behind the tree ended with no overflow on any layer:

=====  =========  ==========  ========
Layer  Resource   Usage       Overflow
=====  =========  ==========  ========
M2     448,721    18.3%       0
M3     716,730    29.0%       0
M4     535,493    34.8%       0
M5     589,870    19.9%       0
M6     375,271    27.6%       0
M7     259,713    16.4%       0
=====  =========  ==========  ========

The router's first pass left 500 edges short of tracks. Its last round left two
edges one track over the derated capacity, both with free tracks, as in run
006. The fullest gcells lie in the pin channels of the middle pair of each
macro row, under the east M7 corridor: 91% of capacity at (151, 97) um in the
north row, and the routability estimate on the clock-tree database puts its
fullest spot at (153, 18) um in the south row. The congestion map below (the
layout tool's RUDY estimate on the placed DEF, drawn by
flow/congestion_picture.tcl and reduced to 600 pixels) shows the macros' own
obstructions and the corridors. Among the cells the sample bus's fan-out in the
slicer's south-west is the warmest area, at about half of capacity.

.. figure:: 023-compact-trial-congestion.png

   Estimated routing demand of the trial's placed layout.

.. figure:: 023-compact-trial.png

   The trial's placed layout, registers by unit: slicer red, interpolators
   yellow, phase loop cyan, adaptation pink, binning orange, banks green, edge
   buffer violet, input buffer and advance control white, other cells dark
   grey and macros grey (flow/picture_units.py on the placed DEF).

As in 1.0 to 2.0, the edge buffer (violet) sits in the centre-west, about
100 um from the east pins, and the banks' logic fills the band.

Failing setup endpoints by path class
-------------------------------------

With ideal clocks on placement wires, 15 endpoints fail (flow/path_classes.tcl
and flow/path_classes.py):

============  =======  =========  ========  ======  ==========
Launch        Capture  Endpoints  Worst ps  TNS ps  Loop
============  =======  =========  ========  ======  ==========
classify      adapt    10         −20.9     −154.3  adaptation
slicer        slicer   1          −16.6     −16.6
phase_detect  loop     4          −5.2      −11.8   phase loop
all                    15         −20.9     −182.7
============  =======  =========  ========  ======  ==========

Behind the trial's clock tree, with propagated clocks on placement wires and
before any repair (the clock-tree stage with its repair left out, in a scratch
copy), 33 endpoints fail:

============  ============  =========  ========  ======  ==========
Launch        Capture       Endpoints  Worst ps  TNS ps  Loop
============  ============  =========  ========  ======  ==========
classify      adapt         19         −38.4     −420.4  adaptation
slicer        slicer        2          −32.4     −45.4
slicer        bin           1          −29.1     −29.1
phase_detect  loop          5          −17.0     −64.3   phase loop
slicer        advance       1          −15.8     −15.8
port          edge_out      1          −15.4     −15.4
interp        interp        2          −13.9     −16.9   phase loop
phase         phase         1          −3.5      −3.5    phase loop
loop          phase         1          −1.6      −1.6    phase loop
all                         33         −38.4     −612.4
============  ============  =========  ========  ======  ==========

The worst class is threshold adaptation's decision-to-group-sum path
(``u_core.u_classify.decision_3[1]`` to ``u_core.u_adapt.word_total_4``), the
same class that was worst in the speed grade's trial. The only port path is
``edg_ready`` to ``u_edge_out.count[4]`` at −15.4 ps.

The flow's own sizing and Vt repair behind the tree (lever 3 of the plan, and
part of 1.0's flow) closed every class: setup +1.9 ps and hold +6.2 ps on
placement wires after the clock tree, +9.6 ps and +8.0 ps on the global routes.

Routed and finished
-------------------

Since the global route was clean and timing met, the trial went on through
detailed routing (0 violations), the last-fix stage (nothing under its
targets) and finishing, with the flow's figures at setup +8.3 ps and hold
+8.2 ps. Its clock trees, read with the flow's extracted parasitics by
checks/clock_slew.tcl, miss the compact part's 60 ps at every tree pin:

==========================================  =========  =========
Worst clock slew (func)                     SS         FF
==========================================  =========  =========
Register clock pins                         91.1 ps    42.3 ps
Tree buffers, gates and muxes               91.1 ps    59.5 ps
Macro clock pins                            44.7 ps    28.2 ps
==========================================  =========  =========

The 91.1 ps is the core gate's net (an x1 gate) to the divider flops and the
shift delay stages, which placement left 11 um below the gate, as in the speed
grade's run 018. Behind it come leaf buffer inputs on the long nets of the
x24 root buffers (65.4 ps at SS) and the outputs of the x1 bank gates (64.3
ps). Shift mode gives the same figures.

Decision
--------

The compact outline holds: zero overflow and met timing with 1.0's scripts.
The levers therefore go to what the trial missed and to what the plan asks:

1. Floorplan: the edge output registers in the band beside the east pins,
   which the plan asks for and the one port path behind the tree supports
   (run 024).
2. Clock tree: the speed grade's placement of the divider's loads beside the
   core gate, and clock drivers sized, or copied where already the largest,
   until no tree pin sees more than 50 ps at SS on estimated wires (run 025).
