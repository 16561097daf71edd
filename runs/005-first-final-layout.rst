Run 005: first final layout and hand-off views
==============================================

The clean route of run 004 went through metal fill, the final database, GDS
and the hand-off views. Fill covers M2 to M6 with bars of the second width in
each layer's width table (0.09 um on M2 and M3, 0.12 um on M4 and M5,
0.16 um on M6), 59,263 shapes, and leaves M7 empty so that nothing of the
block lands in the bus corridors. In the GDS the fill lies on datatype 5 of
each metal. A trace of the final database found no M7 wire, via or pin of the
block in the three corridors. The macros have no layout (typical view and
abstract only), so the GDS holds their outlines alone.

The first abstract blocked M7 over most of the corridors: it grew the corridor
obstructions of the floorplan together with the block's straps::

    LAYER M7
      RECT  90.192 2.151 113.424 12.149 ;

The hand-off session now removes the M7 obstructions before it writes the
abstract, and the abstract then has no M7 shape in a corridor.

A partial sign-off (slack, clocks, electrical) on this layout took 31 minutes
and passed slack (42 of 42 items, setup +7.4 ps, hold +7.4 ps) and clocks
(19 of 19 items), and failed one electrical item::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: edg_ready, scan_clk

Repair in placement had rebuilt the logic behind edg_ready, and scan_clk, a
clock in shift only, reaches its two clock muxes straight from the pin. The
clock-tree stage now gives every input that lacks one a buffer at its pin
(BUFx4, SLVT), and keeps all port buffers out of later repair.

===========================  ==========  ==========
figure                       run 005     target
===========================  ==========  ==========
router markers               0           0
WNS at SS, extracted         +0.9 ps     0
hold, worst mode and corner  +7.3 ps     0
clk insertion, latest (SS)   288 ps      350 ps
divided leaves, latest (SS)  321 ps      420 ps
crossing gap clk to divided  52.8 ps     80 ps
port registers from mean     16.2 ps     40 ps
SLVT share                   8.2%        32%
ports without a buffer       2           0
===========================  ==========  ==========

The netlist of this run predates the restaged RTL, so run 006 repeats the
whole flow on the new one. Routing, antenna, DRC, LVS, power and drop were not
run here.
