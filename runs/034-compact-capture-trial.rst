Run 034: capture timed on release 3.0's layout
==============================================

The trial put the capture mode on release 3.0's final layout as make builds it
from the committed files. ``make compact_final`` found every stage up to date,
and the final DEF is 3.0's released one (b6689603…). Sign-off's timing groups
and the crossings ran with release 3.1's configuration pointed at that build
(``flow = "build/compact/flow"``, synthesized netlist, DEF and GDS all 3.0's):

.. code-block:: none

   signoff run signoff/vistula_cdr_compact_capture.toml --only timing,crossings -j 12 \
       --out build/signoff/compact_capture_trial

It took 15 min and failed one check, slack, on one endpoint, as on 1.1:

.. code-block:: none

   FAIL  slack        57 of 60 items passed, 260 s
     fail hold/capture/SS: -0.02654 ns (at least 0), scan_en to g_bank[6].u_bank.above_count[14]$_DFFE_PP_/SE; 1 of 46410 endpoints miss
     fail hold/capture/TT: -0.023873 ns (at least 0), scan_en to g_bank[6].u_bank.above_count[14]$_DFFE_PP_/SE; 1 of 46410 endpoints miss
     fail hold/capture/FF: -0.019674 ns (at least 0), scan_en to g_bank[6].u_bank.above_count[14]$_DFFE_PP_/SE; 1 of 46410 endpoints miss
   PASS  sdc          31 of 31 items passed, 874 s
   PASS  constrained, exceptions, clocks, electrical, corners, parasitics, crossings

Capture setup was +3.22 ns at SS and +3.97 ns at FF, on ``scan_en`` to the
core clock gate's SE pin. Hold on every path but the enable's was shift's,
+25.7 ps at SS and +7.0 ps at FF. func and shift kept 3.0's signed-off
figures: setup +17.6 ps and hold +7.7 ps in func, hold +7.0 ps in shift at FF.

Endpoints by class
------------------

flow/capture_report.tcl timed capture on the same DEF with the trial's
parasitics, one corner a session. As on 1.1, its figures read 2 to 5 ps below
sign-off's on the failing pin.

================================  =========  ==================  ==================
Class                             Endpoints  Hold SS, failing    Hold FF, failing
================================  =========  ==================  ==================
SE pins of scan flops             15,148     −28.5 ps, 1         −24.9 ps, 1
Clock-gate test inputs (SE)       13         +578.3 ps, 0        +278.7 ps, 0
Functional D pins, gate enables   15,141     +28.7 ps, 0         +1.7 ps, 0
Scan inputs (SI)                  15,148     +25.7 ps, 0         +6.5 ps, 0
Macro pins                        960        +73.9 ps, 0         +13.8 ps, 0
Output ports                      116        +94.9 ps, 0         +49.0 ps, 0
================================  =========  ==================  ==================

No setup endpoint failed in any class (least +3,228 ps at SS). The functional
D class reads +1.7 ps at FF on ``u_apb.active``, the path from ``psel`` that
sign-off gives +7.0 ps in shift. Capture thus adds only the enable checks, and
only one of them failed. At FF three enable pins had under 20 ps and 35 under
50 ps.

The failing path
----------------

The failing flop is again in bank 6 and fed straight from the ``scan_en``
port buffer, whose net drives one branch buffer and this pin. Its clock comes
late behind the bank's clock gate:

.. code-block:: none

   SS   0.2358  mean scan_clk arrival
        0.2687  scan_en_buffer5309/Y (BUFx4)
        0.2688  g_bank[6].u_bank.above_count[14]$_DFFE_PP_/SE    data arrival
        0.2805  its clock pin, 44.7 ps after the mean
        0.2973  required (8 ps uncertainty, 8.9 ps hold)         slack -28.5 ps
   FF   0.1454  mean scan_clk arrival
        0.1621  scan_en_buffer5309/Y
        0.1623  SE pin                                            data arrival
        0.1741  its clock pin, 28.7 ps after the mean
        0.1871  required (8 ps uncertainty, 5.1 ps hold)          slack -24.9 ps

The ``scan_en`` network, beside 1.1's (run 029):

==============================================  ===================  ===================
Figure                                          3.0, SS / FF         1.1, SS / FF
==============================================  ===================  ===================
Enable pins (scan flops and clock gates)        15,161               15,161
Buffers, levels                                 871, 13              565, 9
Port to the latest pin                          1,350.6 / 664.6 ps   770.1 / 402.3 ps
Slew at the latest pin                          145.6 / 77.2 ps      110.0 / 61.1 ps
Port to the earliest pin (level 1)              28.3 / 15.9 ps       30.7 / 17.2 ps
Worst slew at any enable pin                    241.4 / 117.1 ps     221.9 / 146.4 ps
==============================================  ===================  ===================

3.0's tree is deeper and slower than 1.1's, since the compact die's placement
repair built it through more levels, but its first level is the same: one
flop beside the port on the port buffer's own net. Enable setup has 3.2 ns to
spare at SS, so delay at the head of the trunk costs nothing that matters, and
it moves every enable pin alike. That is run 035's fix, as 1.2's run 030 was.
The worst enable slew, 241.4 ps at ``g_bank[0].u_bank.rd_data[5]``, is under
the kit's 320 ps limit, and electrical passed.
