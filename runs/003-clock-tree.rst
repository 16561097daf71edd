Run 003: first clock trees
==========================

The tree builder ran on the placed database of run 002 with SLVT buffers, a
skew limit of 50 ps and the 24 macro clock pins taken off the tree. Behind
the tree the macros were hung on drivers of their own, the divider flops
moved to the output of the core gate, the pclk tree got root delay, and the
functional constraints were read again before repair. Figures are at SS on
placement estimates.

The first macro drivers took their input straight from the bank gates. The
gates are x1 cells, and the wire to a driver at the macro pins runs up to
95 um, so every bank tree came out 60 ps late::

    g_bank[0].u_bank.u_clock_gate.u_cell/GCLK  (clk ^) r 241.7:282.1   (was 181.1:212.1)
    clock clk slow registers 12970 mean 316.2 earliest 265.8 latest 398.8 spread 133.0

A BUFx4f beside each gate now takes that wire, and the BUFx12f at the pins
drives the two clock pins.

Left on the leaves of the gated tree, the divider flops put both divided
trees 180 ps behind clk. Moved to the core gate's output, ahead of its tree,
they bring the divided leaves to 54 ps behind clk's mean at SS and 15 ps at
FF. Most of what remains is the divider's clock-to-output (81 ps) and the
clock mux driving the wire to the first buffer of each divided tree (41 ps).
Moving that buffer next to the mux made it worse (339 ps against 331 at SS,
212 against 186 at FF), so the builder's placement stays. No divided tree
needs root delay: none ends early.

The pclk tree took 10 delay buffers after its mux, which bring its mean from
138 ps to 283 ps against clk's 277 ps, so that the four trees meet in shift.

=========================  =============  ===========  ===========
figure (SS)                macro drivers  tap buffer   target
                           at the gate    at the gate
=========================  =============  ===========  ===========
clk mean arrival           316.2 ps       277.2 ps
clk register spread        133.0 ps       23.2 ps      80 ps
port registers from mean   50.4 ps        11.6 ps      40 ps
clk_div2 mean arrival      331.0 ps       330.6 ps
clk_div4 mean arrival      323.1 ps       323.0 ps
pclk mean arrival          312.1 ps       287.4 ps
SLVT share                 9.3%           9.4%         32%
=========================  =============  ===========  ===========

Repair behind the tree, on both corners with a hold margin of 5 ps, started
from WNS -94.8 ps and TNS -4.1 ns and left WNS -9.8 ps and TNS -34.8 ps, on
the loop period (clk_div2) to the phase step, which the late divided tree
makes 54 ps harder. Most of its hold buffers sit between neighbouring scan
flops (QN to SI). Hold at FF was +5.1 ps. Shift mode was not repaired in this
run; run 004 adds it.
