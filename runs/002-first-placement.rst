Run 002: first placement at the slow corner
===========================================

The first synthesis mapped every adder to chains of the kit's full-adder cell,
and placement at the slow corner missed 888.89 ps badly::

    wns max -165.0
    tns max -31.4 ns

The ripple chains set the depth of the position recurrence, the interpolator
sums and the bank increments. On one frozen netlist we tried four settings of
synthesis. Barring the full-adder and majority cells and raising the effort
let synthesis build carry-lookahead adders from simple gates.

===================================  ======  =========
variant                              WNS ps  TNS
===================================  ======  =========
as planned                           -165    -31.4 ns
full-adder and majority cells barred -98     -5.3 ns
full-adder cells barred only         -103    -3.9 ns
both barred, high effort             +4      0
===================================  ======  =========

With the complete RTL and those settings the placed design came out at WNS
-23.0 ps and TNS -491 ps at SS (5% OCV, scan flops, clock gates, 27 ps
uncertainty), inside the -45 ps target of the trial netlist. All 57 failing
endpoints are in the core:

=======  =========  ==================================================
slack    endpoints  path
=======  =========  ==================================================
-23.0    23         decision register to the adaptation's group sums
-21.0    10         slicer divider to the TIE register
-19.8    6          slicer numerator to the divider remainder
-16.0    3          adaptation count times level to the deviation
-13.5    2          loop period (clk_div2) to the phase step (clk)
-6.3     8          KI shift, add and clamp of the loop period
=======  =========  ==================================================

Starting utilization 52.28%, aspect 1.609, utilization after placement 58.17%,
SLVT 8.1% of 72,604 cells. Hold at the slow corner +9.6 ps; the fast corner was
not looked at. The RTL fixes for these paths follow in the next run.
