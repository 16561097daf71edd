Run 004: first routes
=====================

The trees of run 003 went through global routing, repair on its parasitics
and detailed routing on M2 to M7 (M1 for pin access). The global route ended
without an edge short of tracks, two edges one track over the adjusted
capacity in the first pin channel, and WNS -12.0 ps, so detailed routing
started. It stopped after six rounds with 635 markers, 621 of them on M4 at
x = 191.8 um, the pin edge of the east macro in each row::

    violation type: Short
        srcs: net:_014202_ net:VSS
        bbox = (191.9100, 2.2080) - (191.9290, 2.2320) on Layer M4
    [WARNING DRT-9910] 635 violations are left after 6 rounds; this layout does not close.

The macro pins are 24 nm strips at the macro edge, with the macro's M4
supply stripes starting 48 nm in. At x = 191.862 um an M5 track ran 6 nm
inside the strip, the router dropped its vias there, and their M4 landing
reached the stripes. At the other five macros of a row the nearest track lay
on the edge or up to 22 nm outside it. Moving the east macros to a track
24 nm outside still left 371 markers there, with the router now taking the
track 24 nm inside. The macro script now builds each row from the east edge
with every pin edge on an M5 track: the pin channels are 208 M5 pitches
(9.984 um) and the pairs stand back to back, 32 nm apart. The floorplan
check passes on it (channels 9.984 um, east row end 4 nm from the core edge).

The trunk rule asked for double width on M5 to M7, but the kit's width tables
allow only 1x or 5x metal there, and the router wrote 4,446 um of trunk as
taper. The rule now keeps the least width and doubles the spacing. 11 um of
trunk near pins is still written as taper.

Shift mode was timed on this layout for the first time: with scan_clk on
every tree, five synchronizer first stages between pclk and clk missed hold
by up to 4.2 ps at FF, a path that functional mode does not check. Repair
behind the tree and after global routing now works on both modes, with
shift as its own scenes at SS and FF.

=======================  ============  ============  ==============
figure                   first route   east macros   all pin edges
                                       moved 162 nm  on M5 tracks
=======================  ============  ============  ==============
router markers           635           371           0
WNS at SS, extracted     -8.0 ps       -2.3 ps       +1.2 ps
TNS at SS, extracted     -52.1 ps      -2.3 ps       0
hold, worst mode/corner  +4.7 ps       +4.4 ps       +7.4 ps
detailed routing         2.5 min       0.8 min       2.0 min
=======================  ============  ============  ==============

The second and third columns come from a new floorplan and placement of the
same netlist, so their timing also differs by the placement.
