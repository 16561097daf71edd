Run 030: delay in the scan_en trunk
===================================

Run 029 left one enable pin short of capture hold, by 35.2 ps at SS and 27.6
ps at FF, and every other enable pin with more margin than that pin lacked.
Delay at the head of the ``scan_en`` trunk reaches every enable pin alike and
costs only enable setup, which had 3.8 ns to spare, so the ECO puts its delay
there and needs neither branch nor endpoint buffers. No clock cell is touched,
and func and shift hold ``scan_en`` by case analysis, so neither mode sees the
change.

flow/capture_eco.tcl (``make capture_layout``) works on 1.1's final database
in build/capture. It removes the fillers, times the paths from ``scan_en`` on
the router's extraction at SS and FF, and puts as many BUFx2 cells after the
port buffer as the larger of the two misses under a 15 ps target needs (24 ps
a buffer at SS, 12 ps at FF). The new cells are legalized in free sites with
every start cell locked, and only their nets are routed again. ``make
capture_final`` then runs 1.1's finishing stages. A first attempt that took
the SS miss at the FF delay put in five buffers (+32.8 ps at FF); counting each
corner at its own delay gives four.

.. code-block:: none

   round 1, slow: worst enable hold -35.7 ps at g_bank[6].u_bank.forward_data[44]$_DFFE_PP_/SE, setup 3816.0 ps, 0 delay buffers
   round 1, fast: worst enable hold -29.0 ps at g_bank[6].u_bank.forward_data[44]$_DFFE_PP_/SE, setup 4230.8 ps, 0 delay buffers
   round 2, slow: worst enable hold 76.2 ps at g_bank[6].u_bank.forward_data[44]$_DFFE_PP_/SE, setup 3697.1 ps, 4 delay buffers
   round 2, fast: worst enable hold 21.5 ps at g_bank[6].u_bank.forward_data[44]$_DFFE_PP_/SE, setup 4172.4 ps, 4 delay buffers
   added 4 cells

The ECO took 10 s and the finishing 41 s. The router reported no violation.

Sign-off on the ECO
-------------------

.. code-block:: none

   signoff run signoff/vistula_cdr_capture.toml --only timing,frozen,goals,crossings,placement,routing \
       -j 12 --out build/signoff/capture_eco

Every check passed (15 min 16 s) but goals, which could not read the bench's
throughput in a run without the bench. Its other items held: 4 cells added
(at most 4), none moved, removed or resized, and the die as released.

Before and after, from sign-off (ps):

=====================  ===============  ===============
Figure                 1.1 (run 029)    ECO (run 030)
=====================  ===============  ===============
func setup SS, FF      +24.4, +205.4    +24.4, +205.4
func hold SS, FF       +21.2, +4.0      +21.2, +4.0
shift setup SS, FF     +3,340.6,        +3,340.6,
                       +4,063.6         +4,063.6
shift hold SS, FF      +21.2, +6.1      +21.2, +6.1
capture setup SS, FF   +3,340.6,        +3,340.6,
                       +4,063.6         +4,063.6
capture hold SS, FF    −35.2, −27.6     +21.2, +6.1
capture hold failing   1                0
=====================  ===============  ===============

Capture hold is now bound by the same SI and D paths as shift. The endpoints by
class from flow/capture_report.tcl with sign-off's parasitics:

================================  ====================  ====================
Class (hold, ps)                  1.1, SS / FF          ECO, SS / FF
================================  ====================  ====================
SE pins of scan flops             −40.3 / −29.9         +70.6 / +20.2
Clock-gate test inputs            +374.6 / +205.8       +485.9 / +256.4
Functional D pins, gate enables   +21.2 / +4.1          +21.2 / +4.1
Scan inputs (SI)                  +21.2 / +6.1          +21.2 / +6.1
Macro pins                        +86.1 / +16.5         +86.1 / +16.5
Output ports                      +118.2 / +55.5        +118.2 / +55.5
Enable pins under 20 ps at FF     4                     0
Port to the earliest enable pin   30.7 / 17.2           126.3 / 64.5
Port to the latest enable pin     770.1 / 402.3         887.5 / 460.1
================================  ====================  ====================

The four buffers stand beside the port buffer on the south edge
(doc/layout_capture.png marks them). The four-state capture simulation on the
ECO's final netlist passed (``make capture_sim_final``): 1,152 flops listed,
96 in each bank, none unknown outside the list in five patterns, and all 1,152
unknown in the pattern that sets every bank's conditions.

The equivalence checker proved the ECO's final netlist equal to 1.1's patched
RTL, with ``scan_en`` and ``scan_mode`` held at 0 and the macros compared at
their pins (``make capture_equiv``, 1 min 37 s, at commit e157708). The chains
were not stitched again: the floorplan check holds each one to the length of
1.1's ECO record, and the scan flush passes through all 16.
