Run 041: the repaired RTL laid out at full size and on the compact outline
==========================================================================

The loop bound and the reset change are in rtl/ itself, so every layout of
this tree changes. Releases 1.1 and 1.2 came from release 1.0's layout by two
ECOs (the hold-off, then capture), and 3.1 from 3.0's by the capture ECO. A
functional ECO of the loop filter on those routed databases was not tried:
the full-size layout of the patched RTL is a fresh run of the flow, as the
speed grade and the compact part were, and it takes about 12 minutes.

- full/Makefile lays out the patched RTL on release 1.0's outline and pins
  (flow/config.mk), with the compact part's clock steps (the divider's loads
  placed beside the core gate, clock drivers sized for slew) and the last
  fixes on the routed database (flow/config_full_backend.mk). The start
  utilization follows from the patched netlist and is held at 56% or less.
- compact/Makefile is 3.0's, on the same RTL.

Both were built in the working tree with six threads for the later stages
(the release runs use eight), on the RTL of commit e92f48a, and judged with
sign-off's ``slack`` and ``crossings`` groups in all three modes:

==========================  ==============================  ==============================
Figure (sign-off)           Full size (release 1.3)         Compact (release 3.2)
==========================  ==============================  ==============================
setup, func SS              +23.5 ps, ``div2_toggle`` to    +15.9 ps, ``div2_toggle`` to
                            ``next_jump[20]``               ``next_jump[20]``
hold, func FF               +7.4 ps (``pwdata[29]``)        +8.7 ps (``pwdata[24]``)
hold, shift FF              +7.3 ps (``pwdata[29]``)        +0.5 ps, then +3.0 ps
                                                            (``pwdata[24]``)
capture setup, SS / FF      +3.26 / +3.99 ns (``scan_en``)  +3.22 / +3.97 ns (``scan_en``)
capture hold, SS / FF       +22.5 / +7.3 ps, as shift       +25.5 / +3.0 ps, as shift
crossings                   9 of 9                          9 of 9
==========================  ==============================  ==============================

Capture needs no ECO on either layout. The capture ECO script, run on earlier
builds of the same two layouts, found every enable pin's hold at +67.9 ps or
more at SS and +32.3 ps or more at FF and added no cell: the ``scan_en``
trees that these runs built have no enable pin straight on the port buffer,
which is what missed on 1.1's and 3.0's layouts. The capture configurations
therefore judge the two layouts as built, with no [frozen] table, and the
ECO's stage is out of the build.

On the compact layout the first trial gave +0.5 ps of hold at FF in shift at
``pwdata[31]``, where the last fixes' own timing had read 5.2 ps. The APB
data inputs have a minimum input delay of 0, and sign-off's extraction reads
their hold 5 to 7 ps lower. The compact part's last fixes now aim at 10 ps of
hold (``FIX_HOLD_TARGET``), which added 25 delay buffers and gave +3.0 ps at
``pwdata[24]`` with setup unchanged. The full-size layout kept the default
4 ps target.

Two further findings of these trials changed the RTL and the constraints
before the release runs: the crossing check refused a synchronizer stage that
fed two flops (run 039), and CI's placed-layout check found the two new
``presetn`` synchronizer inputs unconstrained, which an input delay of 0 on
pclk under the existing one-clk-period bound mended (commit 98131de).
