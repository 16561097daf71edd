Vistula-CDR integration notes
=============================

Vistula-CDR is one flat hard block, ``vistula_cdr``, of 209.196 x 131.760 um
in ASAP7 with routing on M1 to M7. Its core of 204.876 x 127.440 um starts at
(2.160, 2.160) in die coordinates and holds 79,720 placed cells and the twelve
fakeregfile_128x64 histogram macros, which fill the east in two rows. The chip
drives it with clk from the PLL and with pclk, feeds it samples from the
acquisition memory controller on the west edge and takes edge times on the
east edge. Three vertical corridors of M7 stay open over the block for the
chip's buses. The function, clocking and floorplan are given in the
specification, and the ports and registers in the interface specification.

This tree builds releases 1.3 and 3.2, described in the next section.
Outside that section and those on releases 1.2, 3.0, 2.0 and 1.1, every
measured figure in these notes comes from run 012 at commit 4f0c607, the
release run of release 1.0. It built the layout from a clean checkout and gave
SIGNOFF PASS with the release bars in both modes at SS, TT and FF. Releases
1.0 to 3.1 are built at commit 7f049c0.

Releases 1.3 and 3.2
--------------------

Release 1.3 takes the place of 1.0 to 1.2 on their outline and pins, and
release 3.2 that of 3.0 and 3.1 on theirs. Both are fresh layouts of the same
RTL, which adds three repairs to 1.2's and 3.1's function, and both are timed in
func, shift and capture. ``make capture_handoff`` and ``make
compact_capture_handoff`` write their views into build/capture/handoff and
build/compact_capture/handoff, with the constraints of the three modes and the
test program's mask list.

=================================  =======================================  =======================================
Item                               Release 1.3                              Release 3.2
=================================  =======================================  =======================================
Die, core                          1.0's: 209.196 x 131.760 um, core        3.0's: 194.670 x 123.120 um, core
                                   204.876 x 127.440 um                     190.350 x 118.800 um
Pins, corridors, supply            1.0's                                    3.0's
Placed cells                       81,632 with taps, trees and repair       81,738
Scan                               15,250 scan flops in 16 chains: 4 of     the same lengths, stitched on its own
                                   1,116 and 9 of 1,117 on clk, 178 on      placement
                                   ``clk_div2``, 57 on ``clk_div4`` and
                                   498 on pclk
Timing models, GDS, netlist,       new layout                               new layout
parasitics
Mask list                          1,152 flops, its own positions           1,152 flops, its own positions
=================================  =======================================  =======================================

What the chip sees change against 1.2 and 3.1:

- The loop's period is held within PERIOD/512 of the programmed PERIOD. A
  record must lie within the pull-in range given in the specification (Phase
  detector and loop filter) to lock.
- Once the loop has been quiet for 512 updates, its integral path shifts by
  KI + 1 instead of KI, until an update with a large error. A record of up to
  1,025 words gives the same edge times and histograms as without this, and a
  longer one stays locked on symbols whose transitions last about half a UI,
  where the loop used to swing off the symbol centres.
- ``presetn`` reaches the APB side through a synchronizer without a clear.
  The APB registers take their reset at the third or fourth pclk edge after
  the pin falls, not at once, and an access that ends before then is carried
  out whole. ``pready`` stays low until two or three pclk edges after
  ``presetn`` rises. The minimum lengths of both resets are unchanged.
- Nine flops stay out of the chains, one more than before: the three reset
  synchronizers' two stages, ``u_resets.apb_late_n`` and the two divider
  flops. ``scan_mode`` presets the ``presetn`` synchronizers and
  ``apb_late_n``, and holds every reset inactive in shift and capture as
  before.
- The mask lists differ from 1.2's and 3.1's in their positions, because the
  chains were stitched on the new placements. For example
  ``g_bank[6].u_bank.forward_data[44]$_DFFE_PP_`` is
  ``9 15 1100 g_bank[6].u_bank.forward_data[44]$_DFFE_PP_ 6`` on 1.3 and
  ``9 24 1091 g_bank[6].u_bank.forward_data[44]$_DFFE_PP_ 6`` on 3.2.

Their figures come from run 048 at commit a26e5d9, which signed both off in
all three modes at SS, TT and FF, and the README gives them against every
target. The least setup slack lies in the loop filter (+16.4 ps on 1.3 and
+13.6 ps on 3.2 at SS), and the least hold slack on scan inputs at FF (+7.9 ps
on 1.3, +9.4 ps on 3.2). Capture setup is +3.37 ns (1.3) and +3.55 ns (3.2)
at SS. The static drop is 0.98% and 1.13% on VDD with 2.0 mW a macro, and the
workload takes 33.0 and 32.9 mW at TT. The clock insertion at SS is 278.4 ps
(1.3) and 287.5 ps (3.2) for clk, and the port registers sit within 13.9 ps
of the mean clk arrival.

Release 1.2
-----------

Release 1.2 is release 1.1 with the scan capture mode timed and signed off.
The function, ports, pins, outline, clocks and timing models are 1.1's, and
the chip takes it in 1.1's place. ``make capture_handoff`` writes its views
into build/capture/handoff by the same rules as 1.0's, with two more files:
the capture constraints and the test program's mask list (see Test).

=================================  =============================================================
View                               Change from 1.1
=================================  =============================================================
GDS                                four BUFx2 cells added beside the ``scan_en`` port buffer on
                                   the south edge, and their nets routed again. No start cell
                                   moved.
LEF                                same outline and the same 322 pins, shapes included (checked
                                   against 1.0's abstract)
Timing models                      written afresh from the ECO's layout. They cover functional
                                   mode, where ``scan_en`` is held at 0, so no arc changes.
Netlist                            ``scan_en`` passes four more buffers before its tree. The
                                   chains are as in 1.1.
SDC                                ``vistula_cdr_capture.sdc`` added. func and shift unchanged.
``mask_list.txt``                  1,152 scan flops that can capture unknown macro read data
=================================  =============================================================

Capture setup is +3.34 ns at SS and capture hold +21.2 ps at SS and +6.1 ps
at FF, the same as shift's. func and shift keep 1.1's figures exactly. These
figures come from run 033 at commit 22246a8, the release run of release 1.2,
whose layout equals that of runs 030 to 032 byte for byte.

Release 3.0
-----------

Release 3.0 is release 1.1 on a compact outline: the same function, HOLDOFF
included, the same ports, clocks and timing targets at 1.125 GHz, laid out
afresh on a die 13% smaller. It has its own abstract, so the chip places it
as a new block. ``make compact_handoff`` writes its views into
build/compact/handoff by the same rules as 1.0's.

=================================  =============================================================
Item                               Release 3.0
=================================  =============================================================
Die                                194.670 x 123.120 um (23,967.8 um²), against
                                   209.196 x 131.760 um in 1.0 to 2.0
Core                               190.350 x 118.800 um from (2.160, 2.160), 3525 sites by 440
                                   rows
Macros                             two rows of six at the east, x = 112.32 to 192.50 um, the
                                   south row from y = 2.16 um and the north row from
                                   y = 87.36 um. The band between them is 51.6 um high.
Pins                               the same 322 pins on the same sides, in the same order and
                                   on the same layers as 1.0 (the abstract check compares them
                                   with 1.0's abstract). Positions change with the outline.
M7 corridors                       three, each 21.150 um wide, at the same fractions of the
                                   core width
Supply                             12 VDD and 12 VSS straps on M7, as below
Timing models, GDS, netlist,       new layout. The netlist has 15,148 scan flops in 16 chains,
SPEF                               the longest of 1,117 flops.
SDC                                constraints/func.sdc and constraints/shift.sdc, as in 1.1
Insertion delay at SS              clk 279.0 ps, ``clk_div2`` 275.0 ps and ``clk_div4``
                                   293.0 ps
Static drop                        1.14% on VDD and 1.12% on VSS, with 2.0 mW for each macro
=================================  =============================================================

Pins of release 3.0, spread evenly in the order given:

=====  =====  ============================================================  =================
Edge   Layer  Ports, in order                                               Span (um)
=====  =====  ============================================================  =================
West   M4     ``smp_data[0]`` to ``smp_data[127]``, ``smp_valid``,          y 4.62 to 118.52
              ``smp_ready``, from south to north
East   M4     ``edg_data[0]`` to ``edg_data[63]``, ``edg_valid``,           y 40.09 to 83.05
              ``edg_ready``, from south to north
North  M5     ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,     x 43.64 to 94.04
              ``prdata``, ``pready``, ``pslverr``, from west to east
North  M5     ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_clk``       x 95.34 to 99.32
South  M5     ``scan_in[i]`` then ``scan_out[i]`` for i = 0 to 15,          x 5.58 to 108.92
              ``scan_mode``, ``scan_en``, from west to east
=====  =====  ============================================================  =================

========  ==========  ==========  ==========
Corridor  Centre      From x      To x
========  ==========  ==========  ==========
West      33.885 um   23.310 um   44.460 um
Middle    97.335 um   86.760 um   107.910 um
East      160.785 um  150.210 um  171.360 um
========  ==========  ==========  ==========

The M7 straps run from y = 2.151 um to 120.969 um, 0.544 um wide, on 1.0's
pitch of 10.8 um with the straps that would fall in a corridor left out:

=====  ===========================================================================
Net    Left edges of the M7 straps (um)
=====  ===========================================================================
VDD    4.880, 15.680, 48.080, 58.880, 69.680, 80.480, 112.880, 123.680, 134.480,
       145.280, 177.680, 188.480
VSS    3.888, 14.688, 47.088, 57.888, 68.688, 79.488, 111.888, 122.688, 133.488,
       144.288, 176.688, 187.488
=====  ===========================================================================

Every other figure of these notes that concerns the interface, the clocks,
resets and port budgets holds for release 3.0 as for 1.1. The edge buffer
sits in the centre-west of the core as in 1.0 to 2.0, and its port paths close
with margin (+142.7 ps on ``edg_data`` at SS). The figures come from run 028
at commit b99f841, the release run of release 3.0, whose layout equals that
of runs 026 and 027 byte for byte.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of release 1.1: a fresh layout of 1.1's
RTL on the same outline, with the same 322 pins in the same places and the
same M7 corridors, so the chip can place it where 1.1 stands. ``make
grade_handoff`` writes its views into build/grade/handoff by the same rules as
1.0's. The chip changes its clocks and takes the new timing models:

=================================  =============================================================
Item                               Change from 1.1
=================================  =============================================================
clk                                1.2 GHz (833.3 ps), with ``clk_div2`` at 600 MHz and
                                   ``clk_div4`` at 300 MHz inside the block. ``pclk`` and
                                   ``scan_clk`` stay at 100 MHz.
Port budgets                       the same in ns: 360 ps on the sample stream, 445 ps on the
                                   edge stream, 5 ns on APB, now against an 833.3 ps period
Port registers                     within 41.7 ps of the mean clk arrival (5% of the period);
                                   measured 14.7 ps at SS and 9.0 ps at FF
Timing models                      written afresh at SS and FF from the grade's layout, one
                                   corner a session. Every arc changes, since the layout is new.
LEF                                same outline and the same 322 pins, shapes included (checked
                                   against 1.0's abstract). Obstructions differ with the routing.
GDS, netlist, SPEF                 new layout. The netlist has 15,148 scan flops in 16 chains,
                                   the longest of 1,117 flops.
SDC                                constraints/func_1200.sdc in functional mode (the clocks,
                                   uncertainties and the bounds of the reset and APB crossings
                                   follow the period), constraints/shift.sdc unchanged
Insertion delay at SS              clk 285.3 ps, ``clk_div2`` 304.8 ps and ``clk_div4`` 310.7 ps
                                   (298.6, 287.2 and 296.9 ps in 1.1)
Resets                             the same minimum lengths in cycles: 64 clk cycles (53.3 ns)
                                   and 5 ``pclk`` cycles of ``rst_n``, and 4 ``pclk`` cycles of
                                   ``presetn``
Supply                             the same grid. The static drop was computed with 2.14 mW for
                                   each macro: 1.04% on VDD and 0.99% on VSS.
=================================  =============================================================

The figures come from run 021 at commit b6e4f22, the release run of release
2.0, whose layout equals that of run 019 (commit 1f35d14) byte for byte.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with the hold-off ECO, and ``make
eco_handoff`` writes its views into build/eco/handoff by the same rules as
1.0's. The views and figures below come from run 016, the release run of
release 1.1 at commit 0b17085, whose ECO layout equals that of runs 014 and
015 byte for byte.

=================================  =============================================================
View                               Change from 1.0
=================================  =============================================================
GDS                                1,128 cells added and 228 removed in the APB area and along
                                   the path to binning, 2,142 nets routed again, fillers and
                                   metal fill placed again around them. No start cell moved.
LEF                                same outline and the same 322 pins, shapes included (checked
                                   against 1.0's abstract). The M7 obstructions grow from 1,076
                                   to 1,125 shapes where nets were routed again, all outside the
                                   corridors.
Timing models                      written afresh from the ECO's layout. The APB inputs drive
                                   the new HOLDOFF register as well, and ``prdata`` and
                                   ``pslverr`` come from new logic. The arcs were not compared
                                   one by one with 1.0's.
Netlist                            138 new scan flops (HOLDOFF, its snapshot, the engine's copy,
                                   the down-counter and the mark), in chains 3 to 7 and 15. The
                                   longest chain has 1,133 flops (1,111 before), so a full shift
                                   takes 22 more ``scan_clk`` cycles.
SPEF                               extracted from the ECO's layout
SDC                                unchanged
Reports                            made again on the ECO's layout. clk skews 31.4 ps at SS
                                   (27.4 before), pclk 14.6 ps (under 3 before), and the crossing
                                   skews are 19.4 and 22.5 ps at SS.
=================================  =============================================================

The mean pclk arrival at SS rose by about 10 ps with the clock leaf copies of
the new flops, and every pclk port register stays within 12 ps of it. The
insertion delays stay under their limits (clk 298.6 ps at SS).

Hand-off views
--------------

``make handoff`` writes the views below into build/handoff from the final
layout, together with the clock reports of ``make clock_reports``.
``manifest.txt`` names the commit that the hand-off was built from and lists
every file with its SHA-256 sum and contents. Before writing it, the step
checks the abstract against the floorplan and refuses reports that are older
than the layout or were made without sign-off's extracted parasitics.

=================================  =============================================================
File                               Contents
=================================  =============================================================
``vistula_cdr.gds``                layout with metal fill on M2 to M6 (datatype 5 of each
                                   metal). The macros have no layout here and appear as their
                                   outlines alone.
``vistula_cdr.lef``                abstract with size, signal pins, VDD and VSS pins on M7 and
                                   obstructions on M1 to M7
``vistula_cdr_slow.lib``           timing model at SS (0.63 V, 100 C)
``vistula_cdr_fast.lib``           timing model at FF (0.77 V, 0 C)
``vistula_cdr.v``                  final netlist with the 15,010 scan flops stitched into 16
                                   chains, without fill
``vistula_cdr.spef``               parasitics extracted from the final layout
``vistula_cdr_func.sdc``           constraints of functional mode
``vistula_cdr_shift.sdc``          constraints of scan shift
``crossing_paths_slow.txt``,       every path between clk, ``clk_div2`` and ``clk_div4``, the
``crossing_paths_fast.txt``        worst path to each endpoint, setup and hold, at SS and FF
``crossing_skew.txt``              skew between clk and each divided clock at the crossing flops
``clock_summary.txt``              clock targets against the measured figures, SS and FF
``manifest.txt``                   commit and file list
=================================  =============================================================

The two timing models are written from the routed database and its parasitics,
one corner a session, since with both corners loaded the fast model would take
the slow clock-to-output. They cover functional mode only. The constraints
they are written with have no driving cells, because the model would count a
driver into every arc, and clock source latency is set to 0. Arcs are taken
from the clock pins, so they include the block's own insertion delay. For
example the model at SS puts ``smp_ready`` 456 to 485 ps after a sharp clk
edge at the pin into 3 fF, and about 274 ps of that is the clock's way to the
``smp_ready`` register. The clock-tree path arcs of clk and pclk carry the
insertion delay for the chip's tree builder. The model writer leaves out
exceptions given with ``-to`` and warns that the model may therefore be too
tight. Here they are only the bounds between clk and pclk inside the block.

The abstract grows the block's own shapes into obstructions instead of
blocking each layer over the whole die. On M1 to M6 they cover the core. On
M7 they are the block's straps and clock trunks. The corridor obstructions of
the floorplan are removed before the abstract is written, so nothing of the
block shows in the corridors.

The SDC files are the constraints of each mode as the timer reads them behind
the clock tree at SS. They stand alone, since the mean-arrival procedure that
the project's constraints source is resolved into plain commands, and every
port delay names its reference register (see Port timing).

The crossing reports hold 1,164 paths at each corner. They show every path
timed as a single-cycle synchronous path, with no false path and no multicycle
path, and no path between ``clk_div2`` and ``clk_div4``.

=====================  =========  ==========  ==========  ==========
Paths                  Endpoints  Setup, SS   Hold, SS    Hold, FF
=====================  =========  ==========  ==========  ==========
clk to ``clk_div2``    83         +169.3 ps   +59.8 ps    +38.0 ps
clk to ``clk_div4``    57         +150.7 ps   +78.0 ps    +40.7 ps
``clk_div2`` to clk    343        +27.6 ps    +83.2 ps    +33.2 ps
``clk_div4`` to clk    99         +76.0 ps    +88.8 ps    +34.8 ps
=====================  =========  ==========  ==========  ==========

Clocks
------

Only clk and pclk come from the chip in functional mode. Both enter on the
north edge and pass a root mux that selects ``scan_clk`` in shift. The core's
clock gate makes ``gclk`` from clk, and a two-bit divider on ``gclk`` makes the
divided clocks. ``clk_div2`` is its bit 0 and ``clk_div4`` its bit 1, each
through a clock mux, and the SDC defines them as generated clocks on the mux
outputs (``u_clocks.u_div2_mux.u_cell/Y`` and ``u_clocks.u_div4_mux.u_cell/Y``).
Because the divider counts core advances, the divided clocks stop whenever the
core stalls, and their edges always coincide with clk edges. For that reason
they stay inside and are not ports. No port is timed to a divided clock, and
every crossing between clk and the divided clocks lies inside the block, where
it is timed as synchronous.

The chip's tree ends at the clk pin, and the block's tree adds the insertion
delay below. The specification caps it at 350 ps for clk and 420 ps for the
divided clocks, so that the chip can balance the block's registers with those
of the acquisition memory controller, whose port timing counts from the same
edge (see Port timing). Latest and mean arrivals are taken from the clk or
pclk port at the rising edge, midway between early and late.

==============  ==============  ==============  ==============  ==============  ==========
Clock           Latest, SS      Mean, SS        Latest, FF      Mean, FF        Limit
==============  ==============  ==============  ==============  ==============  ==========
clk             296.3 ps        284.4 ps        189.6 ps        181.9 ps        350 ps
``clk_div2``    286.5 ps        285.8 ps        171.2 ps        170.4 ps        420 ps
``clk_div4``    295.2 ps        294.1 ps        177.6 ps        176.3 ps        420 ps
pclk            280.7 ps        279.7 ps        174.1 ps        173.0 ps
==============  ==============  ==============  ==============  ==============  ==========

Skew stays within 27.4 ps in clk and under 3 ps in the other domains at SS, and
between clk and the divided clocks at the crossing flops it is 21.0 and
21.7 ps at SS and 14.9 and 7.7 ps at FF, against 80 ps.

pclk is asynchronous to every other clock. Its tree has root delay that brings
it to clk's insertion, so that the four trees meet when ``scan_clk`` drives
them all. ``scan_clk`` runs in shift only, where every root mux selects it,
and it reaches the registers 281.3 ps after its pin at SS on the mean.

Port timing
-----------

The budgets are those of the specification (section Port budgets). Each is
counted from the mean clk (or pclk) arrival at the block's registers, not
from the clock pin, so the chip meets it when its own registers see the same
edge as the block's. Every output comes from a flop, and no path joins two
ports. The hand-off SDC writes each delay against one register, the one whose
clock arrival lies nearest the mean at SS, with ``-reference_pin``::

    set_input_delay 360.0000 -clock [get_clocks {clk}] -max -add_delay \
        -reference_pin [get_pins {g_bank[10].u_bank.free_slot[10]$_DFFE_PP_/CLK}] \
        [get_ports {smp_data[0]}]

=====================================  =====  ==========  ======================================  ======
Ports                                  Mode   Max delay   Reference register                      Load
=====================================  =====  ==========  ======================================  ======
``smp_data``, ``smp_valid``            func   360 ps      ``g_bank[10].u_bank.free_slot[10]``
``smp_ready``                          func   360 ps      same                                    3 fF
``edg_data``, ``edg_valid``            func   445 ps      same                                    10 fF
``edg_ready``                          func   445 ps      same
APB inputs                             func   5 ns        ``u_apb.read_item[2]``
``prdata``, ``pready``, ``pslverr``    func   5 ns        same                                    5 fF
``scan_in``, ``scan_out`` 0 to 12      func   444.45 ps   ``g_bank[10].u_bank.free_slot[10]``     3 fF
``scan_in[13]``, ``scan_out[13]``      func   888.89 ps   ``u_core.u_loop.period[7]``             3 fF
``scan_in[14]``, ``scan_out[14]``      func   1777.78 ps  ``u_core.u_adapt.target[27]``           3 fF
``scan_in[15]``, ``scan_out[15]``      func   5 ns        ``u_apb.read_item[2]``                  3 fF
``scan_in``, functional ports          shift  5 ns        ``g_bank[0].u_bank.above_count[10]``
``scan_out``                           shift  5 ns        same                                    5 fF
=====================================  =====  ==========  ======================================  ======

In shift every port but ``scan_clk``, ``scan_mode`` and ``scan_en`` has a
delay against ``scan_clk``, clk, pclk and the resets included, with the loads
of functional mode.

The minimum delay is 0 on every port. The chip must therefore not change an
input before the clock edge reaches the block's registers, and it gets no hold
time on an output beyond that edge. The block's worst hold slack, +6.2 ps at
FF, is on such an input path (``pwdata[31]``). The worst output setup slack is
+149.8 ps at SS on ``edg_valid``. The constraints assume that every input,
clocks included, is driven by a BUFx4_ASAP7_75t_L. The resets are asynchronous
at the pins. Inside, each is bounded to one clk period from its pin to the
synchronizers, so the chip need not align them to a clock.

Pins and corridors
------------------

Pins are 24 nm wide and 84 nm deep at the die edge, spread evenly in the order
given. ``flow/pins.tcl`` places them and the abstract gives their coordinates.

=====  =====  ============================================================  =================
Edge   Layer  Ports, in order                                               Span (um)
=====  =====  ============================================================  =================
West   M4     ``smp_data[0]`` to ``smp_data[127]``, ``smp_valid``,          y 4.62 to 127.12
              ``smp_ready``, from south to north
East   M4     ``edg_data[0]`` to ``edg_data[63]``, ``edg_valid``,           y 40.14 to 91.60
              ``edg_ready``, from south to north
North  M5     ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,     x 50.89 to 101.29
              ``prdata``, ``pready``, ``pslverr``, from west to east
North  M5     ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_clk``       x 102.59 to 106.62
South  M5     ``scan_in[i]`` then ``scan_out[i]`` for i = 0 to 15,          x 5.77 to 123.28
              ``scan_mode``, ``scan_en``, from west to east
=====  =====  ============================================================  =================

The clk pin sits at x = 104.60 um, above the clock root. The east pins lie in
the band between the macro rows, which span x = 126.82 to 207.00 um, the south
row from y = 2.16 um and the north row from y = 96.00 um.

A third of the M7 tracks belong to the chip's buses. They run in three
vertical corridors over the whole die height, each one ninth of the core width
(22.764 um) and centred at 1/6, 1/2 and 5/6 of it.

========  ==========  ==========  ==========
Corridor  Centre      From x      To x
========  ==========  ==========  ==========
West      36.306 um   24.924 um   47.688 um
Middle    104.598 um  93.216 um   115.980 um
East      172.890 um  161.508 um  184.272 um
========  ==========  ==========  ==========

The block has no wire, via, pin or fill on M7 in the corridors, and the
floorplan check on the final layout confirmed it. The rest of M7 over the
block carries its supply straps and clock trunks and is not free for the chip.

Power
-----

The block has one supply, VDD, and one ground, VSS, and its pins are the M7
straps of its grid. They are vertical, 0.544 um wide and run from
y = 2.151 um to 129.609 um. Each VSS strap has a VDD strap 0.992 um to its
east, and the pairs repeat every 10.8 um from x = 3.888 um, with the straps
that would fall in a corridor left out. That leaves 13 VDD straps and 12 VSS
straps, since the VDD strap at 48.08 um is just east of the west corridor and
its VSS partner is inside it. The chip's grid must connect to every one of
them from above.

=====  ==================================================================================
Net    Left edges of the M7 straps (um)
=====  ==================================================================================
VDD    4.880, 15.680, 48.080, 58.880, 69.680, 80.480, 91.280, 123.680, 134.480, 145.280,
       156.080, 188.480, 199.280
VSS    3.888, 14.688, 57.888, 68.688, 79.488, 90.288, 122.688, 133.488, 144.288, 155.088,
       187.488, 198.288
=====  ==================================================================================

Below them the grid has M6 straps (0.288 um) and M5 straps (0.12 um) at a
pitch of 5.4 um, rails on M1 and M2 along the cell rows, and M5 straps at a
pitch of 2.7 um over each macro that take up its M4 supply pins.
``flow/pdn.tcl`` builds it.

On the workload run at TT the block draws 32.9 mW. Of that, 26.2 mW is in the
macros, which is the 2.0 mW assumed for each plus about 0.19 mW each from their
timing view. The cells take 6.6 mW, of which 1.9 mW is in the clock trees. The
static drop at that power is 0.98% on VDD (6.85 mV) and 0.93% on VSS
(6.5 mV), against 3%. It was computed with ideal supplies along all 25 M7
straps, which stands for the chip's grid feeding the block from above. The
worst point is the macro of bank 3 at (176.08, 112.94) um, under the east
corridor where the grid has no M7. The drop of the chip's grid down to the
straps adds to these figures, so the chip's own grid has to stay within what
the chip's limit leaves after them.

Resets and start-up
-------------------

``rst_n`` resets the engine and ``presetn`` the APB side. Either pin may fall
at any time. ``rst_n`` acts on the engine at once and is released through a
synchronizer, while ``presetn`` passes a synchronizer both ways and acts from
the third or fourth pclk edge, and in shift ``scan_mode`` holds both
inactive. Both clocks must run while either
reset is low, because each reset clears the handshakes at both of their ends.
The interface specification (section Resets) gives the effect of each reset
on every port and state.

===========  ===============  ==========================================  ==========================================
Reset        Minimum low      Alone                                       First access after release
===========  ===============  ==========================================  ==========================================
``rst_n``    64 clk cycles    The engine, both streams, the banks and     The APB registers answer at once.
             (57 ns) and 5    the counters are reset. The APB registers   Engine-side reads and CTRL writes end
             pclk cycles      keep their values.                          with ``pslverr`` until ENGINE_READY
                                                                          rises, about 138 clk cycles and up to
                                                                          3 pclk cycles after release.
                                                                          ``smp_ready`` stays low until a START.
``presetn``  4 pclk cycles    The APB registers return to their reset     ``pready`` stays low until two or three
             (40 ns)          values. The engine keeps running its        pclk edges after release, and an access
                              record.                                     presented then is carried out afresh.
===========  ===============  ==========================================  ==========================================

A typical start-up runs as follows:

#. Run clk and pclk, hold both resets low for their minimum lengths and
   release them.
#. Poll STATUS until it reads 0x00000003 (ENGINE_READY and IDLE, no command
   or clear busy).
#. Write the configuration registers. PERIOD must lie within the loop's
   pull-in range of the record's UI: 0.14% up to 8 samples a UI, 0.05% above
   8 up to 11, and no range is established above 11 samples a UI
   (specification, Phase detector and loop filter).
#. Write CTRL.START and poll until CMD_BUSY clears. START commits every field
   and sets up the engine, and ``smp_ready`` then rises.
#. Stream the record. It ends after RECORD_LEN words or on a DRAIN, and
   STATUS.IDLE then rises.
#. Read the counters and histograms.

COMMIT applies every field except PERIOD, LEVELS, RECORD_LEN and HOLDOFF at
the next group boundary, during a record or while IDLE, without a new START. The
interface specification (section Records and commands) gives the commands in
full.

Test
----

Scan is full. Every flop except the six reset synchronizer flops and the two
divider flops, which have asynchronous resets, is an SDFH scan flop, and the
15,010 of them form 16 chains, each within one clock tree so that no lockup
latch is needed. The specification (section Scan) lists the chains with their
clocks, lengths and inversion as the hand-off run stitched them. SDFH has a QN
output only, so every stage inverts and a chain of odd length inverts as a
whole. A BUFx2_ASAP7_75t_L sits at each ``scan_in`` and ``scan_out`` pin and a
BUFx4_ASAP7_75t_L on ``scan_en`` and ``scan_mode``, none of which inverts.

In shift ``scan_mode`` and ``scan_en`` are both held at 1. Every root mux then
selects ``scan_clk`` at up to 100 MHz, every clock gate is open through its
test input and both resets are held inactive, so clk and pclk may idle. The
project's scan flush simulation drives each ``scan_in`` after the falling
edge of ``scan_clk`` and samples each ``scan_out`` just before the next rising
edge. It expects ``scan_out[i]`` to repeat ``scan_in[i]`` after as many shifts
as chain i has flops, inverted where the chain inverts. A full load takes as
many shifts as the longest chain has flops. The shift constraints give every
port half the ``scan_clk`` period each way, with 3.51 ns of setup slack left
at SS.

In functional mode the test controls are held at 0, and each ``scan_out``
follows the last flop of its chain and is timed at half a period of that
chain's clock.

Capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is constrained and
signed off on releases 1.2, 3.1, 1.3 and 3.2. Releases 1.0, 1.1, 2.0 and 3.0
were not timed in capture. A stuck-at pattern runs as follows:

#. Load every chain with ``scan_en`` at 1 (1,133 shifts on 1.2, 1,117 on 3.1,
   1.3 and 3.2).
#. Drop ``scan_en`` to 0 within 5 ns after the rising ``scan_clk`` edge of the
   last shift.
#. Give one rising ``scan_clk`` edge, the capture.
#. Raise ``scan_en`` to 1 within 5 ns after the capture edge.
#. Unload with ``scan_en`` at 1, while the next pattern loads.

The tester must keep ``scan_en``, like every other input in shift and capture,
stable from the rising edge of ``scan_clk`` at the block's registers (the
chip balances its tree with the block's mean arrival) until 5 ns before the
next one, and change it only in the first half of the period. Inside the
block ``scan_en`` reaches its 15,161 enable pins in 65 to 460 ps at FF and 126
to 888 ps at SS on 1.2, and in 51 to 708 ps at FF and 100 to 1,444 ps at SS on
3.1.

The histogram macros are not wrapped for test, so their read data is unknown
after a load, and a flop that takes it in the capture cycle captures X.
``mask_list.txt`` in each release's hand-off lists every such flop, 96 in each
bank and 1,152 in all, one a line with its chain, its position from ``scan_in``
(0 is the first flop), its unload cycle (the number of shifts after the
capture edge before its bit is on ``scan_out``, the chain's length less one
less the position), its instance name and its bank. The tester must mask
those bits of every unloaded pattern. For example, the line
``9 1 1108 g_bank[6].u_bank.forward_data[44]$_DFFE_PP_ 6`` masks the bit of
``scan_out[9]`` after 1,108 shifts on 1.2. The same flop is
``10 14 1101 g_bank[6].u_bank.forward_data[44]$_DFFE_PP_ 6`` on 3.1, whose
chains were stitched on its own placement, so each release needs its own
list. The header names the netlist the list was derived from, with its
SHA-256, which must be that of the hand-off's netlist. The list is written by
make from the final netlist, and a four-state simulation of load, capture and
unload on that netlist found no unknown outside it.

The list also holds for a tester that powers the block up and scans without
a functional reset. The reset synchronizers and the divider flops are then
unknown, but ``scan_mode`` at 1 holds their outputs off in capture, and the
derivation, which applies that constant, found that none of them reaches a
scan flop, a clock pin or an asynchronous pin. This rests on ``scan_mode``
staying at 1 through every load, capture and unload.

At-speed (transition) test needs launch and capture pulses at the functional
rate from an on-chip clock controller, which the block does not have.

Estimates and limitations
-------------------------

* The macros have a typical-only timing view, which the constraints derate by
  10% either way in every mode and corner. Every figure on a path through a
  macro is therefore an estimate.
* The macros have no layout. The GDS holds their outlines, and DRC and LVS
  took them as black boxes from their LEF pins, so the chip's merge must
  supply their layout.
* The drop figures assume ideal supplies along the M7 straps, because no bump
  map or chip grid was available, and 2.0 mW a macro. Both the drop and the
  power are estimates. The activity came from a simulation without cell
  delays, so glitch power is left out.
* The loop's pull-in range, lock, relock and tracking figures come from a
  study of the reference model (specification, Phase detector and loop
  filter), not from the RTL or the netlist, which the testbench compares with
  the model on its records (one 0.1% off, ``pull_in``, ``relock``,
  ``short_ramps`` and ``step_relock``). The lock monitor can move the phase
  by half a UI in lock when most of the eye is close to the thresholds, as
  with thresholds set far from the midpoints of the levels. THRESH should
  therefore follow the levels, or adaptation be enabled.
* The estimate was about 50,000 placed cells. Synthesis gave 72,134 cells and
  placement 79,720 with taps, clock trees and repair. Most of them are in the
  twelve banks with their queues and counters (about 3,000 cells each) and in
  the slicer, which spans the whole sample word. The outline was derived from
  that synthesis, which gives a core of 26,109 um2 where the estimate gave
  about 18,000 um2.
* The DRC deck ran on 59 of the die's 294 windows, and its 26,792 markers in
  14 rules that stock blocks also break were not judged. The kit has no LVS
  deck, so LVS traced the metal to the cells' pins without extracting devices.
  The kit has no antenna rules either, so antennas were not checked.
* Sign-off records a clock skew figure of 155 ps that it does not judge. It is
  the spread of all clk sinks, and its earliest two are the divider flops,
  which are clocked 128 ps ahead of the other clk registers so that the divided
  trees that start at them land with clk. No timed path joins them to any other
  register, which the clock report checks, and without them clk spreads
  27.4 ps (run 010).
