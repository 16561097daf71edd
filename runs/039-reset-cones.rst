Run 039: reset cones before and after the reset mend
====================================================

Both resets are asserted asynchronously, and the copies that reset the two
ends of the pclk handshakes were taken straight from the reset synchronizers'
asynchronous outputs. They were used only as synchronous terms, and they gated
the loads of registers that they do not reset. When ``presetn`` falls inside
the clk cycle of a command's accept, some of the 215 configuration bits can
take the new snapshot and others keep the old one. With a read start, we can
set ``bank_reading`` without ``bank_rd_req``, and every later engine-side read
then holds ``pready`` low until ``rst_n``. A zero-delay simulation never shows
this, because ``presetn`` then always falls on a cycle boundary.

checks/reset_cones.py looks for every such place in a netlist. Its sources are
the reset ports and every flop with a live clear or preset. It traces each one
through combinational cells in functional mode (``scan_mode`` and ``scan_en``
at 0), applies the asserted value as a constant and propagates it by the
cells' Liberty functions. A register that the source reaches must then have a
constant next state within four held edges, or it is a fault.

Before the mend
---------------

``make reset_cones`` on a synthesis of the RTL of commit 7f049c0 (the patched
copy, with the same loop filter as after the mend):

.. code-block:: none

   source flop u_resets.u_apb_clk_sync.stage[1]$_DFF_PP0_ (preset): 281 pins reached (281 data), 262 not reset
   source flop u_resets.u_apb_sync.stage[1]$_DFF_PP0_ (preset): 484 pins reached (484 data), 263 not reset
   source flop u_resets.u_engine_sync.stage[1]$_DFF_PP0_ (preset): 3042 pins reached (3027 data, 13 gate enable, 2 asynchronous), 46 not reset
   RESET CONES FAIL: 525 pins of 525 registers (571 with their sources) are reached from an asynchronously asserted reset that does not reset them

=========================================  =======================================================  =====
source                                     registers not reset                                      pins
=========================================  =======================================================  =====
clk copy of ``presetn``                    every ``cfg_*`` field (``holdoff`` included),            262
                                           ``bank_reading``, the held answer (``read_data``,
                                           ``read_error``, ``bank_index``, ``bank_rd_sel``)
pclk copy of ``presetn``                   the APB snapshot (``snap_*``), ``cmd_code``, the read    263
                                           request fields and ``prdata``
engine synchronizer, through ``link_rst``  the held answer                                          46
=========================================  =======================================================  =====

The mend
--------

The clk end takes ``presetn`` through a two-flop synchronizer without an
asynchronous clear, so it asserts at the second or third clk edge, and the
engine reset through ``engine_hold``, the same reset taken at the first edge.
A first mend took the pclk end's reset from a flop on the APB synchronizer's
first stage, so that it released with the APB registers. That stage then fed
two flops, and sign-off's crossing check refused it:

.. code-block:: none

   fail reset/presetn: presetn to u_resets.u_apb_sync.stage[0]: stage 1 of 2 (u_resets.u_apb_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds u_resets.apb_link_n, u_resets.u_apb_sync.stage[1]

The APB synchronizer on pclk is now a plain two-flop synchronizer without a
clear as well, so the APB registers and the pclk end of the handshakes take
their reset together from the third or fourth pclk edge. The review of the
change (row L1 of the design review) then found that the clk end, still on
its own ``presetn`` synchronizer, entered reset about 3 ns after ``presetn``
fell while the APB side answered writes for two more pclk edges, so a COMMIT
could end without ``pslverr`` and be dropped. The clk end now takes the APB
side's synchronized reset one pclk edge later, through ``apb_late_n`` and a
clk synchronizer, so a command that the APB side has answered reaches it
first. The new flops are preset by ``scan_mode``, which holds them in shift
and capture and keeps them out of the chains, as the other synchronizers'
clears do. ``bank_reading`` is still cleared only by a finished read, so that
a later read never takes the answer of one still in flight.

On the full-size synthesis of the mended RTL (commit e92f48a) the same call
gives:

.. code-block:: none

   sources: 2 reset ports and 4 clears or presets of 4 flops
   source port presetn: 1 pins reached (1 data), all reset
   source flop u_resets.u_engine_sync.stage[1]$_DFF_PP0_ (preset): 3073 pins reached (3058 data, 13 gate enable, 2 asynchronous), all reset
   RESET CONES PASS

The engine reset still reaches 3,058 data pins directly, and every one of them
is reset by it within three edges, so a register that it catches mid-cycle is
overwritten while it is held. ``presetn`` now reaches only the first stage of
its pclk synchronizer. The APB side enters reset two or three pclk edges later
than before and the clk end one pclk edge after it, both inside the 4 pclk
cycles that ``presetn`` must stay low (specification, Reset sequence). The
testbench's reset runs pass unchanged.

Testbench
---------

The ``reset_apb`` run now writes a COMMIT of new thresholds with ``presetn``
falling at nine offsets, from 25 ns before the write's setup edge to inside
its access phase, and checks through CUR_THRESH that a write that ended OKAY
took effect and any other did not. On the first mend above, with the clk end
on its own ``presetn`` synchronizer, five offsets failed:

.. code-block:: none

   ERROR at 189220 ns: COMMIT of THRESH 00b17151 with presetn -15.0 ns from its setup edge ended OKAY, but CUR_THRESH reads 00c08040, not 00b17151
   BENCH FAIL 5 errors in test reset_apb

With ``apb_late_n`` all nine pass. A zero-delay simulation cannot show the
torn load of the original fault, which the reset-cone check covers instead.

Not checked
-----------

The check follows one combinational stage from each source. A register that a
source resets can still go metastable at the edge where the reset lands, and
its own fan-out one edge later is not traced: ``engine_hold`` samples the
asynchronous engine reset in a single flop and has almost a full cycle to
settle. The sign-off command's crossing check and the
check's bad-input tests cover the structure, not the timing of the
assertion.
