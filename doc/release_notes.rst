Vistula-CDR release 1.0
=======================

Release 1.0 is the first hand-off of Vistula-CDR, the PAM4 clock-recovery
engine, as one flat block in ASAP7 at 1.125 GHz with twelve fakeregfile_128x64
histogram macros. It was built and signed off by run 012 from a clean
checkout of commit 4f0c607, which gave SIGNOFF PASS with the release bars in
both modes at SS, TT and FF, with every check of the project's own passing in
the same call. Run 011 at the same commit wrote the sign-off record that run
012 compared with. The README gives every target against run 012.

Contents
--------

==============================  ================================================================
Part                            Where
==============================  ================================================================
Specification                   doc/plan.rst (function, sizes, floorplan, clocks, scan),
                                doc/interface.rst (ports, registers, resets, scan mode)
Integration notes               doc/integration.rst
Review findings                 doc/design_review.rst
RTL                             rtl/, 26 modules, ``UI_SLOTS`` = 4
Reference model and cases       model/, tests/cases/
Testbench                       tb/, 12 runs, with models of the macro and the clock cells
Constraints                     constraints/func.sdc, constraints/shift.sdc
Synthesis and layout            flow/ (floorplan, pins, power grid, scan, clock tree, routing,
                                hand-off), tools/ (tool settings, see tools/README.rst)
Own checks                      checks/ (scan flush, four-state reset run, loop latency, clock
                                reports), flow/check_floorplan.py, flow/check_abstract.py
Sign-off configuration          signoff/
Run records                     runs/
==============================  ================================================================

``make handoff`` writes the hand-off set into build/handoff: the GDS, the
abstract LEF with the M7 bus corridors open, timing models at SS and FF, the
scan-inserted netlist, the SPEF, the constraints of both modes, the report of
every path between clk, ``clk_div2`` and ``clk_div4`` at both corners, the skew
between domains at the crossing flops, and a file list that names the commit
the views were built from. The integration notes describe each view.

Known limitations
-----------------

* The loop pulls in over about 0.15% of frequency, so PERIOD must be set within
  that of the record's UI. KP = 0 is already the strongest proportional gain.
  An offset of 0.5% does not lock reliably with this detector.
* Exact results are specified for configurations committed while IDLE. A
  COMMIT during a record can give words in flight a mix of old and new fields.
* A word that waits behind others in the input buffer adds that wait to its
  loop latency. The limit of 10 cycles holds at full rate and, counted in core
  advances, under input and output stalls.
* The macros have no layout in the GDS, only their outlines. The chip's merge
  supplies it.
* The drop analysis feeds the grid along its M7 straps, since no bump map of
  the chip was available.
* Capture (``scan_mode`` 1, ``scan_en`` 0) has no constraints of its own and
  was not timed.
* Bin and counter saturation at 2^32 − 1 is tested on the reference model only.
* Mutant 0 of the sign-off command's draw survives the testbench. It changes
  only the sample pick of a slot that holds no instant, and a sequential proof
  shows the design equal at every port (run 010). That proof steps all clocks
  together and assumes a common power-up state. The same proof with free
  clocks did not finish.

Estimates
---------

* Timing on paths through the macros rests on their typical-only view, derated
  by 10%.
* Power on the workload (32.9 mW at TT) includes 2.0 mW assumed for each macro,
  and the static drop was computed at that power.
* The plan estimated about 50,000 placed cells. The block has 79,720 placed
  cells, most of them in the twelve banks with their 30-entry queues and
  counters, on an outline derived from the first synthesis.
