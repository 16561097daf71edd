Run 029: capture timed on release 1.1's layout
==============================================

The trial put the new mode on release 1.1's final layout as make builds it
from the committed files. ``make eco_final`` found every stage up to date, and
the final DEF is 1.1's released one (d5b4880e…). Sign-off's timing groups and
the crossings ran with the capture configuration pointed at that build
(``flow = "build/eco/flow"``):

.. code-block:: none

   signoff run signoff/vistula_cdr_capture.toml --only timing,crossings -j 12 \
       --out build/signoff/capture_trial

It took 15 min 44 s and failed one check, slack, on one endpoint:

.. code-block:: none

   FAIL  slack        57 of 60 items passed, 311 s
     fail hold/capture/SS: -0.035187 ns (at least 0), scan_en to g_bank[6].u_bank.forward_data[44]$_DFFE_PP_/SE; 1 of 46410 endpoints miss
     fail hold/capture/TT: -0.026921 ns (at least 0), scan_en to g_bank[6].u_bank.forward_data[44]$_DFFE_PP_/SE; 1 of 46410 endpoints miss
     fail hold/capture/FF: -0.027581 ns (at least 0), scan_en to g_bank[6].u_bank.forward_data[44]$_DFFE_PP_/SE; 1 of 46410 endpoints miss
   PASS  sdc          31 of 31 items passed (load/capture among them)
   PASS  constrained, exceptions, clocks, electrical, corners, parasitics, crossings

Setup in capture was +3.34 ns at SS and +4.06 ns at FF, the same paths and
figures as shift (``paddr[2]`` to ``u_apb.prdata[18]``). Hold on every path
but the enable's was also shift's, +21.2 ps at SS and +6.1 ps at FF. func and
shift kept 1.1's signed-off figures: setup +24.4 ps and hold +4.0 ps in func,
hold +6.1 ps in shift at FF.

Endpoints by class
------------------

flow/capture_report.tcl times capture on the same DEF with sign-off's
parasitics, one corner a session, and sorts every endpoint by its pin. Its
figures read 2 to 5 ps below sign-off's on the failing pin.

================================  =========  ==================  ==================
Class                             Endpoints  Hold SS, failing    Hold FF, failing
================================  =========  ==================  ==================
SE pins of scan flops             15,148     −40.3 ps, 1         −29.9 ps, 1
Clock-gate test inputs (SE)       13         +374.6 ps, 0        +205.8 ps, 0
Functional D pins, gate enables   15,141     +21.2 ps, 0         +4.1 ps, 0
Scan inputs (SI)                  15,148     +21.2 ps, 0         +6.1 ps, 0
Macro pins                        960        +86.1 ps, 0         +16.5 ps, 0
Output ports                      116        +118.2 ps, 0        +55.5 ps, 0
================================  =========  ==================  ==================

No setup endpoint failed in any class (least +3,347 ps at SS). So capture adds
only the enable checks, as the review's case T2 expects, and only one of them
failed. At FF two enable pins had under 5 ps and four under 20 ps.

The failing path
----------------

``scan_en`` enters through its port buffer (``scan_en_buffer7302``, a
BUFx4), whose net drives two branch buffers and one enable pin directly. That
pin belongs to a flop of bank 6, placed beside the port on the south edge, and
its clock comes late because it hangs behind the bank's clock gate:

.. code-block:: none

   FF   0.1670  mean scan_clk arrival (reference register u_bin.bank_bin[131])
        0.1844  scan_en_buffer7302/Y
        0.1851  g_bank[6].u_bank.forward_data[44]$_DFFE_PP_/SE   data arrival
        0.1963  its clock pin, behind g_bank[6].u_bank.u_clock_gate
        0.2127  required (8 ps uncertainty, 8.3 ps hold)          slack -27.6 ps

The ``scan_en`` network, from the port to its enable pins:

==============================================  ===============  ===============
Figure                                          SS               FF
==============================================  ===============  ===============
Enable pins (scan flops and clock gates)        15,161           15,161
Buffers, levels                                 565, 9           565, 9
Port to the latest pin                          770.1 ps         402.3 ps
Slew at the latest pin                          110.0 ps         61.1 ps
Port to the earliest pin (level 1)              30.7 ps          17.2 ps
Worst slew at any enable pin                    221.9 ps         146.4 ps
==============================================  ===============  ===============

Enable setup has 3.8 ns to spare at SS, so delay in the trunk costs nothing
that matters, and it moves every enable pin alike. That is the fix of run 030.
