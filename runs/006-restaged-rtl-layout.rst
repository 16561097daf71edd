Run 006: the restaged RTL to GDS
================================

The restaged RTL (the core's longest paths in stages of their own) went
through the whole flow: 72,146 cells and 15,018 registers at synthesis, a
core of 204.9 x 127.4 um at 52.25%, and placement with no setup miss at SS.
The first pass from synthesis to detailed routing took 10 minutes 40 seconds
and routed clean, but the divided trees came out 76 and 84 ps behind clk's
mean at SS, and the widest gap between the two ends of a crossing path passed
the 80 ps limit::

    clock crossing clk-clk_div2 slow clk registers  377 widest gap  91.3
    clock crossing clk-clk_div4 slow clk registers  211 widest gap  90.3

Synthesis had mapped the two divider flops to RVT, whose clock-to-output at
SS is 100 ps against about 60 ps in SLVT, and each drives its clock mux
through an RVT x1 inverter. The clock-tree stage now gives the divider flops
and the gates between them and the muxes the SLVT cell of their size, as it
does the tree buffers, which brought the mux outputs 63 ps earlier.

=========================  ===========  ===========  ==========
figure (SS unless noted)   RVT divider  SLVT divider  target
=========================  ===========  ===========  ==========
clk_div2 mean arrival      361.0 ps     297.8 ps
clk_div4 mean arrival      368.1 ps     309.7 ps
clk mean arrival           284.6 ps     284.8 ps
crossing gap, clk_div2     91.3 ps      28.8 ps      80 ps
crossing gap, clk_div4     90.3 ps      32.9 ps      80 ps
crossing gaps at FF        21.0, 22.8   7.7, 4.3     80 ps
=========================  ===========  ===========  ==========

(Arrivals after the tree on placement estimates, gaps after detailed
routing.)

The final layout, from the repeat of the clock tree onward:

=====================  ========  =======  ========  ========  =====  ======
stage                  WNS ps    TNS ps   hold ps   overflow  DRC    area
=====================  ========  =======  ========  ========  =====  ======
clock tree             +14.3     0        +5.2                       15405
global route           +13.5     0        +7.1      0                15494
detailed route         +16.4     0        +5.3                0      15494
final, extracted       +15.5     0        +5.4                0      15494
=====================  ========  =======  ========  ========  =====  ======

WNS is the worst setup slack at SS, hold the worst of both corners in both
modes, area the design area with the macros in um2. The global route left two
edges two tracks over the adjusted capacity, both with free tracks, and its
tightest area at 98%. Repair placed 1,151 hold buffers behind the tree and
1,088 after global routing, where only eight endpoints missed hold. At the
final layout clk reaches its registers at 260 to 288 ps (mean 276 ps) and its
macro clock pins at 262 to 285 ps; the latest rising clock edge, derates
included, is 312 ps for clk and 323 ps for the divided clocks. The port
registers lie within 16 ps of the mean, and SLVT cells are 6.7% of the logic
cells.

A partial sign-off of this layout passed all three checks it ran, in
31 minutes: slack (42 of 42 items), clocks (19 of 19) and electrical (13 of
13), with a worst setup slack of +21.9 ps and a worst hold slack of +5.2 ps::

    figures: period_ns=0.88889 setup_slack_ns=0.021936 hold_slack_ns=0.005202

Routing, antenna, DRC, LVS, power, drop and the project's own clock reports
were not run on it.

Run times on eight threads: synthesis 1:07, floorplan 0:28, placement 1:07,
clock tree 2:00 to 2:50, global route 1:06 to 1:25, detailed route 1:23 to
2:37, fill with the final report and GDS 0:37, each stage's own report about
a minute more; the views and the picture about 1:30.
