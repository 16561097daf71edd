Run 025: clock drivers sized for slew
=====================================

The trial's routed layout (run 023) had 91.1 ps of clock slew at SS on the
core gate's net, 65.4 ps at leaf buffer inputs and 64.3 ps at the outputs of
the x1 bank gates, against the compact part's 60 ps at every tree pin. Two
changes went into the tree hook (flow/cts_finish_compact.tcl):

- The speed grade's step that places the divider flops and the heads of the
  shift delay stages beside the core gate, which fixed the same net in run
  018.
- flow/clock_slew_repair.tcl: in up to four rounds on estimated wires, every
  clock net whose worst load sees more than 50 ps at SS gets the next size of
  its driver (ICGx1 to ICGx5, or the next clock buffer). A buffer that is
  already x24 is copied instead. The copy takes the same input, sits at the
  centre of the farther half of the loads and drives them, so the leaves keep
  their depth. Shift delay stages and clock muxes keep their cells, since
  they set the balance between the trees. Estimated slews read 20 to 25% above
  extraction on the trial's long tree nets, which leaves the 50 ps aim about
  10 ps inside the limit.

Attempt 2a (build/compact_a3) had the sizing alone, without copies, on the
trial's placement. It resized 18 drivers and left six x24 root buffers at 55
to 69 ps on estimated wires. Attempt 2b (build/compact_a4, ``make
compact_final``) added the copies: 29 drivers resized and eight copies, six
in the first round and two more in the second. The divider's clock mux (an
AO22x2 in the RTL's wrapper) stays at 56.5 ps estimated, which the hook
reports.

Results
-------

The sizing runs after the tree's own repair, so setup fell to −7.8 ps and
hold to −1.3 ps on placement wires at the end of the clock-tree stage. The
repair on the global routes closed both:

===================================  ==============  ==============  ==============
Figure                               Trial (023)     Attempt 2a      Attempt 2b
===================================  ==============  ==============  ==============
Global route: setup, hold            +9.6, +8.0 ps   +9.8, +8.0 ps   +11.7, +8.0 ps
Global route overflow                0 on every      0 on every      0 on every
                                     layer           layer           layer
Detailed route violations            0               (not routed)    0
Final: setup, hold (flow)            +8.3, +8.2 ps                   +12.5, +7.8 ps
clk mean arrival at SS (final)       275.8 ps                        263.8 ps
clk spread at SS (final)             31.7 ps                         29.9 ps
Crossing gaps clk_div2 / clk_div4,   31.5 / 46.7 ps                  21.3 / 35.7 ps
SS (final)
SLVT share (final)                   6.5%                            6.6%
Cell area (final)                    15,623 um²                      15,636 um²
===================================  ==============  ==============  ==============

Clock slew on the final layout with the flow's extracted parasitics
(checks/clock_slew.tcl), the same in both modes:

==========================================  ==============  ==============
Worst clock slew                            Trial, SS / FF  2b, SS / FF
==========================================  ==============  ==============
Register clock pins                         91.1 / 42.3 ps  45.6 / 31.3 ps
Tree buffers, gates and muxes               91.1 / 59.5 ps  56.0 / 41.7 ps
Macro clock pins                            44.7 / 28.2 ps  44.7 / 28.2 ps
==========================================  ==============  ==============

The worst tree pin at SS is now the output of bank 2's macro clock driver,
which drives the macro's two 25 fF pins. Power was read only in sign-off
(run 026).

By path class the sizing cost the phase loop a few picoseconds behind the
tree, since faster edges on some branches moved their leaves earlier: on
placement wires after the clock-tree stage, loop to phase went from +4.5 ps
(trial) to −7.8 ps and the loop filter's own paths from +7.4 to −4.9 ps, which
the repair on the global routes then closed. On the final layout, read at SS
with sign-off's extracted parasitics (run 026's SPEF, ``PARASITICS=spef
SLACK_MAX=100``), against the trial's classes behind the tree before repair:

============  ============  ===========================  ==========  ==========
Launch        Capture       Trial: count, worst, TNS     Final ps    Loop
============  ============  ===========================  ==========  ==========
classify      adapt         19, −38.4, −420.4            +35.2       adaptation
slicer        slicer        2, −32.4, −45.4              +40.6
slicer        bin           1, −29.1, −29.1              over 100
phase_detect  loop          5, −17.0, −64.3              +17.5       phase loop
slicer        advance       1, −15.8, −15.8              over 100
port          edge_out      1, −15.4, −15.4              +61.1
interp        interp        2, −13.9, −16.9              +31.8       phase loop
phase         phase         1, −3.5, −3.5                +43.9       phase loop
loop          phase         1, −1.6, −1.6                +26.3       phase loop
all                         33, −38.4, −612.4            +17.5
============  ============  ===========================  ==========  ==========

The least margin is in the phase loop, the phase detector's centred sample to
the loop filter's pair sum (+17.5 ps here, +17.6 ps in sign-off), as in
release 2.0.

Decision
--------

Attempt 2b is the compact part's layout: zero overflow on every layer at the
global route, no router violation, setup and hold met on the flow's figures,
and every clock-tree pin under 60 ps at SS and FF in both modes. It went to a
whole sign-off (run 026).
