Run 035: delay in the scan_en trunk of the compact part
=======================================================

Run 034 left one enable pin of 3.0's layout short of capture hold, by 26.5 ps
at SS and 19.7 ps at FF, with every other enable pin passing. The fix is 1.2's:
delay at the head of the ``scan_en`` trunk, which reaches every enable pin
alike and costs only enable setup (3.2 ns to spare at SS). func and shift hold
``scan_en`` by case analysis, so neither mode sees the change, and no clock
cell is touched.

flow/capture_eco.tcl needed no change. It finds the ``scan_en`` port net, its
one port buffer and the trunk that buffer drives by query, so it served 3.0's
database as it was. capture/Makefile's two stages now take their start
database, its stamp and constraints, the finishing settings file and the
delay settings by variable, with 1.2's as defaults, and compact_capture/Makefile
runs them on 3.0's final database in build/compact_capture with 1.2's delay
settings (15 ps target, BUFx2 at 24 ps at SS and 12 ps at FF). With the
generalized stages, 1.2's final DEF still rebuilds byte for byte (723ebf63…),
and ``make released_defs`` now checks it.

.. code-block:: none

   round 1, slow: worst enable hold -26.3 ps at g_bank[6].u_bank.above_count[14]$_DFFE_PP_/SE, setup 3212.8 ps, 0 delay buffers
   round 1, fast: worst enable hold -18.9 ps at g_bank[6].u_bank.above_count[14]$_DFFE_PP_/SE, setup 3964.3 ps, 0 delay buffers
   round 2, slow: worst enable hold 54.9 ps at g_bank[6].u_bank.above_count[14]$_DFFE_PP_/SE, setup 3115.7 ps, 3 delay buffers
   round 2, fast: worst enable hold 18.5 ps at g_bank[6].u_bank.above_count[14]$_DFFE_PP_/SE, setup 3921.1 ps, 3 delay buffers
   added 3 cells

The larger of the two misses under the target, at FF, took three buffers
(ceil(33.9 / 12)), one fewer than on 1.1. They stand at x = 108.9 to 109.2 um
on the south edge, beside the port buffer, and doc/layout_compact_capture.png
marks them, though at that scale they are barely visible. The ECO took 8 s,
the finishing 20 s, and the router reported no violation. The final DEF is
693563df…, and a clean checkout of ad5e3f9 built the same.

Sign-off on the ECO
-------------------

.. code-block:: none

   signoff run signoff/vistula_cdr_compact_capture.toml \
       --only timing,crossings,frozen,goals,placement,routing,equiv,size -j 12 \
       --out build/signoff/compact_capture_eco

Every check passed but goals, which could not read the bench's throughput in
a run without the bench. Its other items held: 3 cells added (at most 3), none
moved, and the die at 23,968 um² (at most 24,000). frozen found no change to
ports, pins, pin order, outline or placement against 3.0's final DEF.

Before and after, from sign-off (ps):

=====================  =================  =================
Figure                 3.0 (run 034)      ECO (run 035)
=====================  =================  =================
func setup SS, FF      +17.6, +219.6      +17.6, +219.6
func hold SS, FF       +25.7, +7.7        +25.7, +7.7
shift setup SS, FF     +3,473.6,          +3,473.6,
                       +4,109.7           +4,109.7
shift hold SS, FF      +25.7, +7.0        +25.7, +7.0
capture setup SS, FF   +3,223.8,          +3,127.5,
                       +3,969.5           +3,926.8
capture hold SS, FF    −26.5, −19.7       +25.7, +7.0
capture hold failing   1                  0
=====================  =================  =================

Capture hold is now bound by shift's paths (bank 9's ``forward_data[53]`` into
bank 8 at SS, ``psel`` to ``u_apb.active`` at FF). Capture setup lost 96 ps at
SS, on ``scan_en`` to the core clock gate's test input, the latest enable pin.
The endpoints by class from flow/capture_report.tcl with the ECO run's
parasitics:

================================  ====================  ====================
Class (hold, ps)                  3.0, SS / FF          ECO, SS / FF
================================  ====================  ====================
SE pins of scan flops             −28.5 / −24.9         +52.2 / +12.3
Clock-gate test inputs            +578.3 / +278.7       +656.2 / +316.2
Functional D pins, gate enables   +28.7 / +1.7          +28.7 / +1.7
Scan inputs (SI)                  +25.7 / +6.5          +25.7 / +6.5
Macro pins                        +73.9 / +13.8         +73.9 / +13.8
Output ports                      +94.9 / +49.0         +94.9 / +49.0
Enable pins under 20 ps at FF     3                     1
Buffers, levels of the tree       871, 13               874, 16
Port to the earliest enable pin   28.3 / 15.9           99.7 / 51.4
Port to the latest enable pin     1,350.6 / 664.6       1,443.8 / 708.3
================================  ====================  ====================

The own checks on the ECO's final netlist passed: the floorplan check on the
final DEF (16 chains at 3.0's lengths, so the chains were not stitched again),
the scan flush through all 16 chains, the four-state reset run on the RTL and
the netlist, the latency probe, and the four-state capture simulation (run
036). The equivalence checker proved the final netlist equal to 1.1's patched
RTL, with ``scan_en`` and ``scan_mode`` held at 0 and the macros compared at
their pins (``make compact_capture_equiv``). The clock reports need the whole
run's parasitics and ran in the record run (run 037).
