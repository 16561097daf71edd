Run 024: edge output registers in the band
==========================================

The plan puts the edge buffer's output registers and its ``edg_ready`` capture
in the band beside the east pins, where releases 1.0 to 2.0 left them in the
centre-west. The trial's one port path behind the tree (``edg_ready`` to
``u_edge_out.count[4]``, −15.4 ps before repair) pointed the same way. So the
first lever put the 82 registers that ``edg_ready`` reaches (``edg_data``,
``edg_valid``, the read and write pointers, the store count and the occupancy)
in a region 10 um wide at the east end of the band, from 39.76 to 83.36 um
(flow/edge_region.tcl at commit 8b8f690). The store stayed where placement put
it. The clock-tree hook became the speed grade's, which places the divider's
loads beside the core gate. Attempt 1a had only these changes, attempt 1b added
the clock-driver sizing of run 025 on the same placement. Builds
build/compact_a1 and build/compact_a2, ``make compact_grt``.

Results
-------

===================================  ==============  ==============  ==============
Figure                               Trial (023)     Attempt 1a      Attempt 1b
===================================  ==============  ==============  ==============
Start / placed utilization           59.91 / 66.79%  59.91 / 66.73%  as 1a
Placement, ideal clocks: WNS, TNS    −20.9, −182.7   −28.6, −335.1   as 1a
Failing endpoints at placement       15              19              as 1a
Clock tree after repair: setup       +1.9 ps         −0.6 ps         (not read)
Global route: setup, hold            +9.6, +8.0 ps   +10.4, +8.1 ps  +9.6, +7.3 ps
Global route overflow                0 on every      M6: 4           M6: 4
                                     layer
clk mean arrival at SS (global       288.3 ps        289.3 ps        281.1 ps
route)
Crossing gap clk to clk_div4, SS     44.6 ps         23.1 ps         21.7 ps
SLVT share (global route)            6.5%            6.6%            6.6%
Cell area                            15,623 um²      15,608 um²      15,629 um²
===================================  ==============  ==============  ==============

Power was not read on these unrouted layouts. At placement the worst classes
were adaptation (16 endpoints, −28.6 ps) and the classifier to the loop filter
(3 endpoints, −15.6 ps), against −20.9 and none in the trial.

Both global routes end with four tracks over on M6, so the attempt fails the
plan's rule of zero overflow on every layer. The four gcells lie at
111.7 to 114.0 um by 15.4 to 16.0 um, over the west edge of bank 6 (the west
macro of the south row). Seven nets of bank 6 cross their macro there on M6,
between cells that placement put west of the macro (107 to 110 um) and the
macro's pins in its channel (121 to 124 um). With the region, bank 6's
read-modify-write logic split around its macro, and M6 over the macro has six
tracks in such a gcell.

The port paths did not gain either. Behind the tree after repair, on
placement wires, the worst ``edg_ready`` path had +13.8 ps in attempt 1a
against +71.2 ps without the region (run 025's placement):

.. code-block:: text

   445.0  760.1 v input external delay
    33.5  799.6 v hold12166/Y (BUFx2_ASAP7_75t_R)
   ...
          1150.1 ^ u_edge_out.count[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    13.8         slack (MET)

The input budget counts from the mean clk arrival at the block's registers
(315 ps here), and the leaf that clocks the band's registers arrives at
261 ps, so the path lost 54 ps to the tree. Being beside the pin also made the
path short enough for a 33.5 ps hold buffer on ``edg_ready``. In the
centre-west the same registers sit on a leaf near the mean.

By path class, behind the tree after its repair on placement wires, for
every setup endpoint within 100 ps of failing (flow/path_classes.tcl with
``PARASITICS=propagated SLACK_MAX=100``), the classes that differ most:

============  ============  ==================  ==================  ==========
Launch        Capture       Trial: count, worst  1a: count, worst   Loop
============  ============  ==================  ==================  ==========
loop          loop          21, +7.4 ps         21, −0.6 ps         phase loop
port          edge_out      7, +57.0 ps         23, +13.8 ps
phase_detect  loop          14, +1.9 ps         14, +17.3 ps        phase loop
hist_bank     hist_bank     98, +28.6 ps        417, +23.3 ps
classify      adapt         37, +24.6 ps        30, +35.0 ps        adaptation
all                         378, +1.9 ps        677, −0.6 ps
============  ============  ==================  ==================  ==========

The region moved some margin between the loop classes, and it cost margin on
the port paths and in the banks, whose 417 endpoints within 100 ps against 98
come from bank logic pushed out of the band.

Decision
--------

The region is not kept. The compact part's edge buffer stays where placement
puts it (the centre-west, as in 1.0 to 2.0), and the plan states why: in the
band its registers take an early leaf and a hold buffer, the port path loses
margin rather than gaining it, and bank 6's logic splits around its macro into
M6 overflow. The region script was removed after this run, and the clock-tree
changes went on to run 025.
