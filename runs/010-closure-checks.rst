Run 010: sign-off's clock skew figure, loop latency at the registers, survivors
===============================================================================

No layout was built for this record. It reads the build of run 009 (commit
dd3a29d), runs the new checks on it and on the RTL, and runs the proofs of
mutant 0 on copies of the RTL in a scratch folder.

Sign-off's clock_skew figure
----------------------------

Sign-off records ``clock_skew_ns`` = 0.155 and judges it against no limit. Its
timing script emits one ``sink`` line for every register clock pin and every
macro clock pin of each clock, with the pin's latency at the rising edge, and
the figure is the largest spread between the earliest and the latest sink of
one clock. We read the ``sink`` lines of timing/func/SS/sta.tsv of run 009 and
found the 155 ps in clk at SS::

    clk  14442 sinks  earliest 141.1 ps  u_clocks.phase[1]$_DFF_PP0_/CLK
                      next     268.9 ps  u_edge_out.store[12][9]$_DFFE_PP_/CLK
                      latest   296.3 ps  u_core.u_slicer.thresholds_previous[20]$_DFFE_PP_/CLK

The two earliest sinks are the divider flops, ``u_clocks.phase[0]`` and
``phase[1]``, whose outputs are the sources of ``clk_div2`` and ``clk_div4``.
They sit 128 ps before every other clk register on purpose. The divided trees
start at them, and their leaves must land with clk's, so the divider flops are
clocked early by the divider stage and the mux. Without them the spread of
clk's 14,440 other sinks is 27.4 ps, which is the figure of the project's clock
report. The same pair sets the other corners and the shift mode (scan_clk
spreads 155.2 ps at SS, 119.1 ps at TT and 102.0 ps at FF). Within
``clk_div2``, ``clk_div4`` and pclk the spread is under 3 ps.

The divider flops drive only the clock muxes and each other. The clock report
now proves that on each layout: it lists them with their latency and counts
the timed paths that start at them and end anywhere else, and the summary
fails if there is one. On run 009::

    divider flop paths only to divider flops  slow  0 outside, at 141.1 ps  pass  clk spread with it 155.2 ps
    divider flop paths only to divider flops  fast  0 outside, at 87.7 ps   pass  clk spread with it 101.9 ps

No pair of registers that a path joins, within one domain or at a crossing
between clk and a divided clock, is over 80 ps, so the tree was left as it is.
``checks/tests/test_checks.py`` feeds the summary a divider flop with two
outside paths, and one without divider lines, and both fail.

Loop latency at the registers
-----------------------------

``make latency`` runs a probe on the RTL that watches the input buffer and the
phase accumulator's ``position`` register, with a phase step on pair 8 of a
32-word record (doc/plan.rst, Loop latency). It measured 10 for the first word
of the pair and 9 for the second, at full rate and counted in core advances
under input and output stalls::

    latency first word full rate 10 cycles (word 16 loaded, P of word 25 corrected)
    latency first word output stalls seed 2 10 advances 22 cycles (word 16 loaded, P of word 25 corrected)
    latency second word full rate 9 cycles (word 17 loaded, P of word 25 corrected)
    LATENCY PASS

With ``+limit=9`` it fails with ``LATENCY FAIL: 7 of 14 figures above the limit
of 9``. A copy of the phase unit with one more register on the correction path
gave 11 and failed. A word that is loaded while earlier words wait in the input
buffer, under sustained backpressure on the edge stream, enters the core one
advance later for each word ahead of it (up to seven). That is queueing ahead
of the loop and is not covered by the probe.

Surviving mutants
-----------------

Run 009 left four survivors of sign-off's mutants: 0, 9, 10 and 22. No run
had ever set ``scan_mode`` or toggled ``scan_clk``, and 10 and 22 change only
the scan-mode path of ``clk_div4`` (the mux select inverter input and the delay
chain input stuck at 0). 9 inverts bit 4 of the pair sum at its register
output. Since the hold mux feeds back the inverted value, the stored bit flips
on every hold cycle and a reader sees the wrong bit only in the cycle right
after a load, and in func ``clk_div2`` reads it one ``gclk`` edge later.

The ``adapt`` run now plays a second record: 144 words with every sample at 0,
T = 4.0, the loop on (KP 0, KI 2) and adaptation on (KA 10), with 96
``scan_clk`` cycles of capture (``scan_mode`` 1, ``scan_en`` 0) after the first
24 words. In capture ``clk_div4`` and ``clk_div2`` follow every ``gclk`` edge.
The grouping then never reaches a group end, so the level update repeats the
step loaded before the capture at every word, and L0 reaches 0 after about 63
of the 94 advances. The loop updates at every word from pair sums that stay 0.
The run checks every beat, the counters, CUR_PERIOD = 0x00040000 and
CUR_THRESH = 0x00C08030 at the ports. Each mutant was run in the mutated bench:

=========  ===============  ============  =======
Design     CUR_THRESH       CUR_PERIOD    Run
=========  ===============  ============  =======
RTL        0x00C08030       0x00040000    passes
mutant 9   0x00C08030       0x00040178    fails
mutant 10  0x00C08036       0x00040000    fails
mutant 22  0x00C0803D       0x00040000    fails
=========  ===============  ============  =======

A mutants-only run of the sign-off command on the new bench caught 29 of 30
and 20 of 20 in control logic, with 0 the only survivor. The ``adapt`` run also
passed on run 009's synthesized and routed netlists from all ones and three
random starts. The bench's twelve runs took 28.0 s on the RTL against 25.7 s
before, on a loaded machine.

Mutant 0
~~~~~~~~

Mutant 0 survives the new bench too. The change is in
``cdr_interp.sv`` line 38, in the pick of ``sample_low`` of slot 0's
interpolator (``u_core.g_interp[0].u_interp``). In the mutated netlist the
select of the first loop iteration (index -5, ``_01718_``) is ORed with the
mutant enable (``assign _00673_ = _01718_ | _00839_[0];``). That select ends
the priority chain through ``_08617_`` whose head loads ``_04889_``, slot 0's
``sample_low``. Later iterations win, so the mutant changes only slot 0's
``sample_low``, and only when its index (``position[10:6]``) matches none of
-5..14. The original then picks zero and the mutant picks ``window[0]``.
``pick_high`` and slots 1 to 3 are unchanged.

Slot 0's index is the integer part of the phase accumulator's P. We proved
that after a core reset P stays from -5 up to 15.5 samples, so the index
leaves -5..14 only at 15. It does get there. A word whose one instant lies
just below 15 samples, with a period near 16 and a correction of +0.5, moves
P to about 15.4, and the next word has no instant. So the mutant changes the
register in normal operation, but only for a word without an instant in
slot 0, whose level and decision the classifier, phase detector, adaptation
and slicer drop by their valid and transition bits. The stale values still
travel down the slicer's pipeline and leave the core on ``hit_bank`` and
``hit_tie`` beside a low ``hit_valid``, where ``cdr_bin`` drops them through
``slot_valid``.

No stimulus can show this mutant at a port, so no test was added. We proved
the mutated design equal to the original at every port of ``cdr_core`` and
``cdr_bin`` with SBY. The equivalence checker could not decide it.

Equivalence check
~~~~~~~~~~~~~~~~~

The mutated RTL was built outside the repository, with only slot 0's
interpolator changed (``cdr_interp_m0`` with ``MUTANT`` set for
``g_interp[0]``, in a copy of ``cdr_core``). It was synthesized with the
flow's synthesis script and compared with the original RTL by the flow's
equivalence job, as the check after placement does. The same job passes on
a netlist synthesized from the unchanged RTL.

::

    tools/proofs/mutant0.sh equiv BUILD

=========================  ============================  ======  ==================================
Netlist against RTL        Job                           Time    Verdict
=========================  ============================  ======  ==================================
original RTL, synthesized  flow's job                    29 s    equivalent (exit 0)
mutant 0, synthesized      flow's job                    184 s   inconclusive (exit 2), no proof
mutant 0, synthesized      from the block reset          809 s   inconclusive (exit 2), budget spent
=========================  ============================  ======  ==================================

Both inconclusive runs name the same eight differing points, the data
inputs of ``u_core.g_interp[0].u_interp.sample_low``, and find no relation
between the registers. The checker pairs registers, and that register
really differs, so it can say no more. The job from the block reset
(``rst_n`` and ``presetn`` low for 4 cycles) spent its 900 s budget and
reported the same points. The first and third rows were run by hand with
the script's commands.

Sequential proof
~~~~~~~~~~~~~~~~

The open-tool proof has three tasks in ``tools/proofs/mutant0.sby``.

=====  ==================================================  ==========  ======  ======
Task   Claim                                               Engine      Time    Result
=====  ==================================================  ==========  ======  ======
loop   After a core reset seen by gclk and clk_div2, for   abc pdr     6 s     PASS
       any clock edges, the period lies in 4..16, the
       triple is 3 T, ``next_jump`` lies in 3.5..16.5
       and the correction in -0.5..0.5.
phase  With those ranges and a reset of two gclk edges,    smtbmc z3   4 s     PASS
       P lies in -5..15.5, the instants form a prefix,
       and an index outside -5..14 comes only with
       ``in_word[0]`` low.
step   The original and mutated ``cdr_core``, each with    smtbmc z3   645 s   PASS
       a ``cdr_bin``, from one state with shared inputs:
       every port agrees, and ``hit_bank`` and
       ``hit_tie`` of a slot agree while its
       ``hit_valid`` is set.
=====  ==================================================  ==========  ======  ======

::

    tools/proofs/mutant0.sh formal BUILD

    mutant0_regs: 248 register pairs, 162 held equal
    mutant0 loop: PASS in 6 s, DONE (PASS, rc=0)
    mutant0 phase: PASS in 4 s, DONE (PASS, rc=0)
    mutant0 step: PASS in 645 s, DONE (PASS, rc=0)

The step task holds every register pair equal except those downstream of
slot 0's pick. Those must agree while the valid or transition bit beside them
is set (``instant_valid_1`` to ``_3``, ``transition_3`` or ``symmetric_3``,
``transition_4`` to ``_8``, ``hit_valid`` and ``slot_valid``). The pairs come
from the flattened design (``tools/proofs/mutant0_regs.py``), which also
checks that every guarded register is among them. The phase task's facts
are assumed from the first gclk edge of the core reset that follows the
loop's own reset, which is when that task's premises hold. It is one-step
induction with every clock ticking at each step. A guarded register and its
guard share a clock, and the registers of a clock that does not tick keep
their relation, so it holds for any pattern of edges. Every other output of
``cdr_core`` goes to the rest of ``vistula_cdr`` unchanged, and only
``cdr_bin`` reads ``hit_bank`` and ``hit_tie``. Equal ports of the two
therefore give equal ports of the block.

Each task was seen to fail on a bad input. With the bound on P lowered to
15.0 the phase task fails at step 4, which is also how we know that index 15
is reached. With the lower bound of ``next_jump`` raised to 3.5625 the loop
task fails at step 8. The step task failed its induction three times on the
way, on relations that were missing from the miter: ``lowest_4``, the
classifier outputs under a core reset (which clears ``transition_3`` but not
``symmetric_3``), and the instants' prefix before the first gclk edge. With
the phase task's two position facts taken out of the miter, the step task
fails its induction at once (37 s) on slot 0's ``sample_low``.

What was not shown
~~~~~~~~~~~~~~~~~~

The proofs assume that both designs power up in the same state and that a
core reset covers at least two gclk edges and one clk_div2 edge, which every
reset of the block does. Edges of gclk and the divided clocks that fall
together are taken as simultaneous, as in the cells. Scan mode is not
covered, nor is the time before the first reset, when P is unknown and the
mutant can differ. That one-step induction covers every pattern of clock
edges is our argument, not a tool's result. The same miter with free clocks
(SBY ``multiclock on``) stayed undecided for 39 minutes on smtbmc z3 and for
32 minutes on abc pdr (10 of 1,673 properties proved), and was stopped.

The script's equivalence step took 4 minutes in all, synthesis included, and
its formal step 11 minutes on one thread.
