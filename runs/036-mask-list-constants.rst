Run 036: mask list derived under capture's constants
====================================================

Release 1.2's derivation traced only from the macros' read data. A tester
powers the block up and scans without a functional reset, so the flops that no
chain loads are unknown as well: the three reset synchronizers' two stages and
the divider's two ``phase`` flops. checks/mask_list.py now traces from those
too, with ``scan_mode`` at 1 and ``scan_en`` at 0 propagated through every cell
by its function in the kit's Liberty views, within one cycle. What the macros
reach is the list. Any D, clock or asynchronous pin reached from an unloaded
flop is a fault, and the script then writes no list.

Release 1.2's final netlist
---------------------------

``make capture_mask_list`` on 1.2's final netlist, rebuilt by make with the
generalized capture stages (final DEF 723ebf63…, as released):

.. code-block:: none

   constants: scan_mode=1 scan_en=0, 1440 nets held
   non-scan flops traced: 8
     u_clocks.phase[0]$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_SL)
     u_clocks.phase[1]$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_SL)
     u_resets.u_apb_clk_sync.stage[0]$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_R)
     ...
     u_resets.u_engine_sync.stage[1]$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_SL)
     reached among them: 5 D pins
   total:    1152 flops, on chains 9 10 11 12
   also reached: 768 macro wdata_in pins, which the capture does not observe

The 1,152 entries are identical, line for line, to the list handed over with
release 1.2. Only the header changed: it now gives the netlist's SHA-256 and
the constants. The five D pins reached among the unloaded flops are each
synchronizer's second stage and the divider's own feedback.

The same trace without the constant on ``scan_mode``
-----------------------------------------------------

With only ``scan_en`` held, the synchronizers' and divider's cones open, as
the review's case K1 said they would. On 1.2's and 3.1's final netlists alike:

======================================================  ===========
Pins reached from unloaded flops                        Count
======================================================  ===========
D pins of scan flops (synchronous resets)               3,511
Clock pins of scan flops (clk_div2 and clk_div4 muxes)  140
Clock gates' enables                                    13
Divider flops' RESETN (among the unloaded flops)        2
======================================================  ===========

``u_resets.u_engine_sync.stage[1]`` alone reaches 2,759 of the D pins,
``u_clocks.phase[0]`` 83 clock pins and ``phase[1]`` 57. The script stops with
"3664 D, clock or asynchronous pins are reached from non-scan flops" and writes
no list. checks_test holds this case on a small netlist
(tests/cases/checks/capture/capture_resets.v, run without ``scan_mode=1``),
together with a netlist in which a synchronizer reaches a scan flop's D pin
with the constants applied (capture_unblocked.v), a constant on a port that
is not there and an unreadable Liberty file.

Release 3.1's final netlist
---------------------------

On the final netlist of run 035's ECO (``make compact_capture_mask_list``), the
same eight unloaded flops were traced and none reaches a scan flop. The list has
1,152 flops, 96 in each bank, on chains 9 to 12. 3.0's chains are stitched on
its own placement, so positions and unload cycles differ from 1.2's. The
four-state capture run (``make compact_capture_sim_final``, 2 s) gave no
unknown outside the list in four random patterns and unknowns at all 1,152
listed flops, 96 of 96 in every bank, in the pattern that sets every bank's
conditions.

What this leaves out
--------------------

The simulation holds ``rst_n`` and ``presetn`` high from the start, so the
synchronizers load ones on the first scan_clk edges and only the divider
flops stay unknown through the run. The synchronizers' cones are covered by
the trace alone. The trace is one cycle deep, for the one capture pulse.
