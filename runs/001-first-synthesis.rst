Run 001: first synthesis and the UI slot count
==============================================

We synthesized one snapshot of the complete RTL twice, with ``UI_SLOTS`` at 4
and at 3, at the slow corner with LVT, RVT and SLVT cells.

=========  ======  =========  ==============
UI_SLOTS   cells   registers  cell area um2
=========  ======  =========  ==============
4          67,763  13,431     9,335.7
3          63,498  13,042     8,891.1
=========  ======  =========  ==============

Three slots save only 6% of the cells, because most of the block is the twelve
histogram banks (about 3,000 cells each with their queues and counters) and
the sample-wide slicer, which do not scale with the slot count. Neither setting
comes near 50,000 placed cells, and 4 comes nearer the throughput target, so
``UI_SLOTS`` stays at 4. The bank queues were sized conservatively (26
entries); a queue sized to the real stop delay would save about 4,500 cells,
but the plan's queue rule asks for 24 or more, so it stays.

The counts were taken on a snapshot while the RTL was still being edited. The
first synthesis of the committed RTL (run 002) gave 68,006 cells.
