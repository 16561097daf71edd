Vistula-CDR design review
=========================

The plan was reviewed before design work by working concrete cases through it.
Rows R1 to R12 are that review's findings and rows S1 to S4 the cases of a
second review of the plan. Every case held for the plan and was fixed there.
Rows H1 to H5 come from reading the signed-off block, its reports and run
records before hand-off. Rows E1 to E7 are the cases of a review of the
histogram hold-off of release 1.1, made as an ECO, read against the
specification, the RTL and the planned change. Rows G1 to G4 are the cases
of a review of the 1.2 GHz speed grade of release 2.0, read against the
requirements, the plan, the released specification, limits and run records.
Rows C1 to C5 are the cases of a review of the compact outline of release
3.0, read against the requirements, the plan and the kit's LEF. Rows T1 to T5
are the cases of a review of the scan capture mode of release 1.2, read
against the requirements, the plan, the locked limits, the clock, reset, gate
and bank RTL, both constraint files and the kit's scan flop and clock gate
views. Rows K1 to K3 are the cases of a review of scan capture on the compact
part, release 3.1, read against the requirements, the plan, the locked
limits, the reset, clock and divider RTL, and 1.2's mask-list derivation,
capture simulation, configuration and run records. Rows L1 to L4 are the
cases of a review of the loop's period bound and the reset change of releases
1.3 and 3.2, read against the requirements, the plan, the interface
specification, the loop, reset, APB and handshake RTL and the loop study, with
simulations of the loop filter alone and of the reset and handshake modules
with a stub of the engine. It also found the loop filter equal to the plan's
formulas over 199,596 updates, the command and read outcomes whole at 86
offsets of ``presetn`` and under ``rst_n``, and the minimum reset lengths
sufficient. Rows M1 to M6 are the cases of a review of the loop's tracking
gear, read against the requirements, the plan, the loop and core RTL, the
model and its tests, with a unit simulation of the loop filter over 15,527
updates against the plan's rule, which it followed exactly. Rows N1 to N4
are the cases of a review of the rounded integral step and the lock monitor,
read against the requirements, the plan, the loop filter, phase detector and
core RTL and the model, with the model on records of its own, 200,000 random
vectors through the marginal test and the loop filter's unit bench, which
the RTL matched at every edge that the review listed. Runs are the
testbench's ``+test`` names.

.. csv-table::
   :header: ID, Failing case, Severity, Fix, Covered by
   :widths: 5, 34, 9, 32, 20

   R1, "At T = 4.0 with P = −0.98 a correction of −1/32 sample puts a fifth
   instant in the word, or −1.01 in the next, outside the old range [−1, 15). A
   UI is lost and the next transition lands in the wrong bank.", "serious", "At
   most four instants a word with the rest carried, instants in [−5, 15), five
   samples of interpolator history and two words of slicer history, T floored
   at 4.0, and an instant below −5 dropped and counted in
   SLIPS.", "``t4_cross``"
   R2, "Frames of four buffered words made the first word of a pair wait, so
   its correction came 11 cycles later at best, against 10.", "serious", "One
   word a cycle, with the divider on the core's gated clock so that pairs and
   groups count words. The latency is 10 cycles.", "``phase_step`` measures it
   for a pair's first word."
   R3, "With advance only on real words the last words of a record, their hits
   and beats stay in the core and the totals fall
   short.", "serious", "RECORD_LEN and DRAIN end a record, empty words then
   flush the core, and STATUS.IDLE is set.", "Every run ends its records by
   RECORD_LEN or DRAIN and checks the counters, bins and their sum against the
   model."
   R4, "``rst_n`` falls in mid-traffic, the buffer empties and the gates stay
   closed, so gated registers never see their reset.", "serious", "Every core
   and bank clock gate is open while a functional reset is
   asserted.", "``reset_engine`` with the core stopped and in traffic,
   ``reset_both``"
   R5, "In the alternating 0-3 pattern each +2 merges into a tail entry that
   waits behind a readout or clear, and the field wraps. A bin passes 2^32
   after 1.9 s.", "serious", "No merge past an increment of 3 on either half.
   Bins and counters saturate at 2^32 − 1.", "``alt03`` with readouts,
   ``readout`` with a clear. Saturation is tested on the model only."
   R6, "Locked at T = 4.0 near P = −0.80 the first position is negative, and
   signed 4.6 cannot code 11.2.", "moderate", "11-bit two's complement
   positions with 6 fractional bits and a 16-bit sequence
   number.", "``t4_cross``, and ``misc`` on the t16 case"
   R7, "A 16-entry queue behind an 11-word hit path leaves a start threshold of
   0 or 1, so one word in nine stalls (3.6 UI a cycle).", "moderate", "30
   entries and a start threshold of 4, derived from the hit path.", "``workload``
   prints ``ui_per_cycle`` and QSTALL, ``alt03`` prints QSTALL"
   R8, "The self-clear runs to about cycle 138 after ``rst_n`` while APB sees
   the release by cycle 44, so a read at cycle 50 returns a stale
   count.", "moderate", "The self-clear is part of the reset. Engine-side reads
   end with ``pslverr`` until ENGINE_READY rises.", "``reset_engine`` and
   ``reset_both`` read in the first pclk cycle after each of the two."
   R9, "In shift the scan flop keeps its D-pin hold arc, so a pclk register
   into its clk copy needs about 250 ps of hold delay on a few hundred
   bits.", "moderate", "All four trees balanced in shift (pclk root delay,
   divider-stage delay on the divided muxes' ``scan_clk`` inputs).", "Sign-off's
   slack check in shift at FF on the routed layout, runs 008 and 009 (hold
   slack +6.2 ps). Repair put in 1,201 hold buffers after the tree and 1,097
   after global routing (run 009 logs)."
   R10, "No port-to-port path fits (APB 10 − 0.3 − 5 − 5 = −0.3 ns, and every
   pair in shift misses by 0.3 ns).", "moderate", "Every output from a flop, no
   path joins two ports, APB decoded in the setup phase.", "Sign-off's port
   timing in func and shift on the routed layout, runs 008 and 009."
   R11, "Sign-off holds port registers within 44 ps of the clk mean, but the
   plan set only 80 ps, so a tree 60 ps early passes the plan and
   fails.", "moderate", "The tree targets ±40 ps for port registers.", "Sign-off's
   clocks check and the clock report (``make clock_reports``) on the routed
   layout, runs 008 and 009 (14.6 ps at SS, 6.3 ps at FF)."
   R12, "A bank gate driving two 25 fF macro clock pins and about 80 flops
   gives about 85 ps of clock slew at TT, against 60 ps.", "moderate", "Each
   macro's clock pins get their own BUFx12-class driver at the pins, and the
   bank's flops separate leaves.", "Sign-off's clocks and electrical checks on
   the routed layout, runs 008 and 009 (clock slew 46.4 ps at TT)."
   S1, "With the core idle ``clk_div4`` stops, so a configuration written
   before a record never commits, the first four words use the old T and
   thresholds, and a second write hangs the bus.", "serious", "A COMMIT while
   IDLE advances the core on up to four empty words, START commits before the
   first word, and a write while CMD_BUSY ends with ``pslverr``.", "``commit``"
   S2, "A record replayed without ``rst_n`` starts from the last record's P, T,
   levels and symbol, adding a false transition and shifting pairs and
   groups.", "serious", "START initialises P, T, loop, levels, history and word
   grouping, and ``smp_ready`` stays low from a record's end to the next
   START.", "``commit`` plays the adapt case twice without a reset between,
   with configuration writes during the first."
   S3, "A 0>1 edge spans an update of T0 from 100 to 104. The divider used the
   new T0 on the old flags and 34/32 wrapped, a sample
   early.", "moderate", "Each word's threshold set travels with its flags, the
   fraction uses the set of the word holding the earlier sample, clamped to 0
   to 63/64, and no flagged pair gives TIE 0, counted in NOCROSS.", "``adapt``,
   and ``misc`` on the xtable case for NOCROSS"
   S4, "With 0>3 crossing at T0 and 3>0 at T2 neither is symmetric, but the
   fixed list passed both, and both give e = −384, pulling the loop off
   phase.", "serious", "The symmetric flag is derived from the crossing
   table.", "``misc`` on the xtable case"
   H1, "Four mutants survived every run. Two sit on the scan-mode clock path of
   ``clk_div4`` (the mux select inverter and the delay chain input stuck at 0),
   because no run set ``scan_mode`` or toggled ``scan_clk``. One inverts bit 4
   of the pair sum, which func reads only a cycle after it is loaded. One sets
   slot 0's sample pick for an index outside −5 to 14.", "moderate",
   "The ``adapt`` run plays a record with a scan capture
   phase, in which ``clk_div4`` and ``clk_div2`` follow every word, and checks
   the thresholds and the loop period at the ports. Mutant 0 changes only the
   pick of a slot that holds no instant. A sequential proof shows it equal at
   every port under stated limits (run 010), which the equivalence checker
   could not decide.", "``adapt`` catches 9, 10 and 22 (mutants 29 of 30 and
   20 of 20)"
   H2, "Loop latency sits exactly at its limit of 10 cycles, and the testbench
   infers the cycle from the port to the core from port timing.", "moderate",
   "A probe on the RTL measures it at the registers for both words of a pair,
   at full rate and under input and output stalls, and fails over 10. A word
   queued behind others in the input buffer waits up to seven advances more,
   which the probe does not cover.", "``make latency`` (first word 10, second
   9, run 010), and the plan's Loop latency section"
   H3, "Sign-off records a clock skew of 155 ps in clk against the clock
   report's 27.4 ps, and nothing explained it.", "low", "None to the tree. The
   figure spans the two divider flops, clocked 128 ps early to start the
   divided trees, and no path joins them to another register. The clock report
   now lists them and fails on any such path.", "``make clock_reports``, run 010"
   H4, "The coverage column of R9 to R12 still named no routed
   layout.", "low", "Each now names the run that covers it.", "Runs 008 and 009"
   H5, "Scan chain lengths were reported nowhere, and shift time follows the
   longest chain.", "low", "The plan's Scan section lists each chain's clock,
   length and inversion. The longest, 1,111 flops, is 18% over the mean of 938,
   and 13 chains on clk is the most that one tree per chain allows, so the
   chains stay as they are.", "The scan flush (``make scan_flush``) and the
   stitch log of every layout"
   E1, "The 1.0 testbench reads 0x0038 and expects ``pslverr`` for an
   unmapped address, so a HOLDOFF register there fails an unchanged 1.0 run,
   and HOLDOFF = 0 could not be shown to be release 1.0.", "moderate", "HOLDOFF
   sits at 0x003C, and 0x0038 stays unmapped. The claim is equality at every
   port with HOLDOFF at 0 and no access to 0x003C.", "The 1.0 testbench,
   unchanged, on the ECO's RTL and final netlist (``make
   eco_release_bench``), and ``misc +holdoff``, which reads and writes 0x0038"
   E2, "At HOLDOFF = 20 and full rate WORDS reaches 20 when word 19 enters the
   input buffer, about 11 cycles before its hits reach binning, so a gate on
   the live count lets words 8 to 19 in, and more under edge-stream
   stalls.", "serious", "Each word is marked as it enters the core, and the
   mark travels down the core beside its hits.", "``misc +holdoff`` at full
   rate and under the latency probe's input and output stall patterns"
   E3, "At T = 4.0 an instant at 14.984 in word 5 is carried into word 6 at
   −1.016. A rule by sample position and the core's rule disagree at
   HOLDOFF = 6.", "moderate", "A transition belongs to the word whose beat
   carries its later instant, which is where the core makes the hit.", "The
   boundary case ``holdoff_carry`` in ``misc +holdoff``"
   E4, "START right after CLEAR with HOLDOFF = 200: in 1.0 the early hits wait
   in the queues during the clear and QSTALL counts the stall. Held-off hits
   make no entries, so QSTALL stays 0 and the edge stream's timing
   changes.", "low", "QSTALL counts the stalls of hits that reach a queue. The
   interface specification says that the beats keep their content and may
   leave in other cycles.", "START after CLEAR in ``misc +holdoff``"
   E5, "A repair that upsizes a start cell moves it at legalization, so the
   goal of no moved cell fails, and a reason in a record does not lift a
   goal.", "moderate", "The ECO script makes every start cell and start net
   dont_touch during repair and locks the start cells around legalization.
   The swept start cells stand under the frozen exceptions with their
   reason.", "The ECO's sign-off, frozen placement and the goal of no moved
   cell (run 013)"
   E6, "About 65 new clk flops on the nearest chain give about 1,175 flops,
   and the 1.0 floorplan check holds clk chains within one flop of each
   other.", "moderate", "The new flops share the nearest chains of their
   clock, capped so that the longest grows by at most 2%, and the ECO's
   floorplan check holds each chain to the length that the ECO's record
   lists.", "``make eco_check_floorplan`` and the ECO's scan flush (run 013)"
   E7, "The rule that bins, BELOW and ABOVE add up to HITS fails after a
   CLEAR in mid-record or a saturated bin, so stated alone it is
   wrong.", "low", "The interface specification states it for a record that
   starts on cleared histograms and sees no CLEAR and no saturation.", "``misc``
   with ``+holdoff`` compares bins, BELOW, ABOVE and HITS with the model
   after each record"
   G1, "A stage in threshold adaptation makes word 4g + 12 use the old
   thresholds, so ``adapt`` fails, and a stage on the core's hit side alone
   pairs word w's hits with word w + 1's hold-off mark (word 63 binned with
   HOLDOFF = 64) and lets the drain end early.", "serious", "Adaptation is as
   fixed as the phase loop. A stage inside the core goes on beats, hits and the
   mark together with the drain's count, and a histogram stage goes after the
   core's output register. The grade needed no stage at all (run 017).", "The
   locked ``adapt`` and ``misc +holdoff`` runs, which end with a drain, on the
   grade's RTL and final netlist in its sign-off, and the latency probe (``make
   grade_latency``), runs 019 to 021"
   G2, "The outline leaves about 140 um² above 1.0's starting area, so a
   floorplan check that holds the start at 52 ± 0.8% fails as soon as
   synthesis upsizes for 833 ps.", "moderate", "The grade's start follows from
   its netlist, is reported and held at 56% or less, and sizing for speed stays
   in the repair behind the tree.", "``make grade_check_floorplan`` and
   ``grade_check_floorplan_final``: 52.34% (runs 017 and 019 to 021)"
   G3, "At 0.83333 ns the bench's clk half period rounds to 417 ps, and with
   ``pclk`` delayed by 222 ps a ``pclk`` edge meets a clk edge at 1.32 us and
   every 4.17 us after, so reset and handshake order become the simulator's
   choice.", "moderate", "The grade's design file runs the bench at 0.832 ns
   (416 ps, where no edge meets) with a target of 0.83333 ns, within the 1%
   that the bench check allows.", "The grade's bench and gate-level runs, and
   the reset run and latency probe at 0.832 ns, runs 019 to 021"
   G4, "Sign-off holds port registers within 5% of the period of the mean clk
   arrival, 41.7 ps at 833.3 ps and not the 44 ps stated for 1.1, so the
   ±40 ps tree target has 1.7 ps of margin.", "moderate", "The plan states
   41.7 ps, and the clock report still holds the tree to ±40 ps.", "Sign-off's
   clocks check and ``make grade_clock_reports`` at SS and FF, runs 020 and
   021 (14.7 ps at SS, 9.0 ps at FF)"
   C1, "The floorplan check holds the start at 52 ± 0.8%, and on the compact
   core 1.1's netlist starts near 60%, so CI fails at the first compact
   placement. The locked limits hold no outline figure but the die-area goal.",
   "serious", "The check takes the part's outline and start bound as
   settings: for the compact part the planned core exactly (3525 sites by 440
   rows) and a start of 62% or less. 1.0's, 1.1's and 2.0's settings are
   unchanged.", "``make compact_check_floorplan`` in CI on the compact
   placement and ``compact_check_floorplan_final`` on its final DEF: 59.91%
   (run 023)"
   C2, "A die of about 195.9 × 122.5 um is off the row grid, and rounding it up
   to whole rows at 1.6:1 gives 24,041 um², over the goal.", "moderate", "The
   plan gives the outline in sites and rows: core 3525 × 440 (190.350 ×
   118.800 um), die 3605 × 456 (194.670 × 123.120 um, 23,967.8 um²).",
   "Sign-off's goals check (``die_area_um2``) and the floorplan check's core
   outline row"
   C3, "The plan put 1.6:1 on the die, while 1.0 puts it on the core (1.608;
   its die is 1.588).", "low", "The ratio stays on the core, 1.602.", "The
   floorplan check's aspect row (1.602, run 023)"
   C4, "The start was quoted on two bases: 13,479.6 um² of synthesis gives
   51.6% on 1.0's core, while the check's 52.25% counts its own cell sizes.",
   "low", "The plan states the check's count, about 60% for the compact
   core.", "The floorplan check's report in the trial record: 59.91% of
   190.350 × 118.800 um, cells 10,177.3 um² and macros 3,370.8 um² (run 023)"
   C5, "The plan called 1.0's global route free of overflow while citing two
   edges two tracks over the adjusted capacity, and the compact outline has
   6.8% fewer horizontal tracks and 11.6% less vertical room west of the
   macros.", "moderate", "Run 006 ended with zero overflow. The compact outline
   is kept only where the trial's global route and every later one end with
   zero overflow on every layer.", "The trial's global route and congestion
   map (run 023: zero on every layer), the attempts' global routes (run 024:
   four tracks on M6, so its region was dropped) and sign-off's routing check"
   T1, "A mask list taken from one random capture pattern lists about 200 of
   the 1,152 flops that can capture the macros' unknown read data, since in
   each bank ``forward_data`` takes it only with ``rmw_valid`` set and
   ``rmw_forward`` clear, and ``rd_data`` only on a bin read that is neither
   cleared nor forwarded. A tester pattern that sets ``rmw_valid`` in another
   bank then unloads X outside the list.", "serious", "The list is derived
   from the final netlist: every scan flop whose D input a macro read-data pin
   reaches through combinational logic. The capture simulation checks it on
   random patterns and on one that sets the conditions in every bank.", "``make
   capture_sim_final``: 1,152 flops listed (96 a bank), no unknown outside
   the list in five patterns, and all 1,152 unknown in the all-banks pattern.
   Its bad-input cases run in CI (``make checks_test``)"
   T2, "The plan's table had capture newly timing the pclk to clk paths and
   the gate enables. The kit's scan flop and clock gate keep their D and
   enable checks whatever the scan enable is, so shift already times those
   paths, and capture adds only ``scan_en`` to about 15,150 enable pins.",
   "moderate", "The table names ``scan_en`` as the new check, and the enable
   pins' hold as the likely miss.", "The trial's endpoints by class (run 029):
   only one enable pin failed, by 35.2 ps at SS, and every other class kept
   shift's figures"
   T3, "Delay at a root mux's ``scan_clk`` input moves the tree and the mean
   arrival that the port budget counts from together (clk holds 96% of the
   flops), and spends shift's hold margin between trees.", "moderate", "Delay
   goes into the ``scan_en`` tree first, at its trunk, then its branches, and
   endpoint buffers come last. No delay goes at a root mux.", "The ECO's
   table before and after in func, shift and capture (run 030): four delay
   buffers at the head of the trunk, no clock cell touched"
   T4, "The limits held the 10 fF and 5 fF output loads in func only, so in
   shift and capture the last entry's 3 fF bound the edge stream and the APB
   outputs.", "low", "The capture limits hold func's loads in shift and
   capture too. 1.0's released limits stay as they are.", "Sign-off's sdc
   check on the capture configuration (``load/capture`` and ``load/shift``,
   runs 029 to 033)"
   T5, "1.1's design file runs the hold-off test for about 45 minutes at gate
   level, over the default time-out, and the capture constraints were called
   written for every part with no run on 2.0 or 3.0.", "low", "The capture
   configuration keeps 1.1's ``patience``, and capture is signed off on
   release 1.2 only. 2.0 and 3.0 are listed as not timed in capture.", "The
   release run (run 033), and the README's rows for 2.0 and 3.0"
   K1, "A trace of unknowns widened to the flops that no chain loads, with no
   constants applied, reaches from ``u_resets.u_engine_sync.stage[1]``
   through the engine reset the D pin of every synchronously reset register,
   every bank gate's enable and the divider resets, and from
   ``u_clocks.phase[0]`` the clock pins behind the ``clk_div2`` mux.
   ``scan_mode`` blocks all of these in capture, but a trace through the
   gates alone cannot see it.", "serious", "The derivation applies capture's
   constants (``scan_mode`` at 1, ``scan_en`` at 0) through each cell's
   Liberty function, traces from the macros and from every unloaded flop,
   and refuses to write a list if an unloaded flop reaches a D, clock or
   asynchronous pin. 1.2's list must come out identical.", "Run 036: 1.2's
   1,152 flops again line for line, 3.1's list with no pin reached from the
   eight unloaded flops, and 3,664 pins reached when ``scan_mode`` is left
   free. The bad-input cases (a synchronizer into a scan flop's D pin,
   ``scan_mode`` left free) run in ``make checks_test``"
   K2, "A configuration that points its synthesized netlist at an empty build
   fails size, equiv and gatesim, as 1.2's run 031 did.", "low", "Release
   3.1's configuration takes 3.0's synthesized netlist, since the capture ECO
   adds no logic, and the ECO's DEF and GDS.", "The record run of release
   3.1 (run 037)"
   K3, "With an ECO, a list and simulation made on 3.0's netlist would not
   be those of the netlist that is handed over.", "low", "Both run on the
   final netlist of the ECO's layout, and the list's header names that
   netlist and its SHA-256.", "The hand-off's mask_list.txt of release 3.1
   (runs 037 and 038)"
   L1, "``presetn`` falls up to 10 ns before the setup edge of a COMMIT. The
   clk end, on its own ``presetn`` synchronizer, enters reset about 3 ns
   later, while the APB side answers for two more pclk edges: the write ends
   without ``pslverr`` and the command is dropped (15 of 86 offsets).",
   "moderate", "The clk end takes the APB reset one pclk edge after the APB
   side (``apb_late_n``), so an answered command reaches it first and is
   carried out whole.", "``reset_apb``, ``presetn`` falling around a COMMIT
   write"
   L2, "The plan held PERIOD within 0.05% of the UI above 8 samples a UI, but
   at 15.5 one record in 200 did not lock at 0.05%.", "moderate", "0.05%
   from 8 to 11 samples a UI, and no range established above 11.", "Loop
   study (run 040)"
   L3, "The study counts a lock only with 2,000 instants after it, so its
   worst lock times sit just under the 12,000-word record's limit; 24,000-word
   records locked as late as word 17,633.", "moderate", "The figures are
   stated as within a 12,000-word record, with the longer records' latest
   lock.", "Loop study (run 040)"
   L4, "The integration notes called both resets asserted asynchronously, and
   the interface gave exact edges for ``presetn``, which a synchronizer
   without a clear can move by one.", "low", "Worded as third or fourth, and
   two or three, pclk edges.", "Documents only"
   M1, "The plan said that the 512 updates after a loud one use KI. In
   ``relock`` update 824 is loud (E = 10,775 with 7 instants) and update
   1,336 already uses KI + 1, so it is the loud update and the 511 after it,
   and the longest record that never reaches the gear has 1,025 words.",
   "moderate", "The plan states the rule as m ≥ 512 with updates m − 511 to m
   all quiet.", "Model tests ``test_gear_follows_calm_pairs`` and
   ``test_gear_waits_511_updates_after_a_loud_one``"
   M2, "The loop study's table predated the gear, which changes relock. At
   PERIOD 4.7 step record 4 relocked in 23 words without it and in 350 with
   it.", "moderate", "The study was run again on the repaired model and the
   table replaced.", "Loop study (run 044)"
   M3, "The plan said that ``short_ramps`` decides wrong from word 2,075 on
   without the gear, but only five instants in words 2,075 to 2,083 do.",
   "low", "Stated as five instants.", "Model test
   ``test_short_ramps_decide_wrong_without_the_gear``"
   M4, "No committed record has a pair whose sum is exactly 1024 for each of
   its instants, so a quiet test written with < in place of ≤ gives the same
   beats on every case.", "low", "None in the design. A unit bench of the
   loop filter drives the pair sums onto the limit, ±1024·n and
   ±(1024·n + 1) for n = 0 to 8, and fails on a strict quiet test and on a
   limit one higher.", "``make loop_gear`` and its mutants in ``make
   checks_test`` (run 049)"
   M5, "The proof harness of mutant 0 left the loop filter's new
   ``word_instants`` input unconnected.", "low", "The harness takes it as a
   free input. With the gear's count the loop task no longer finished on abc
   pdr, so it now carries lemmas on the filter's clamp registers and is
   proved by induction.", "The proof's loop task (runs 044 and 049)"
   M6, "COMMIT loads KI and LOOP_EN at the ``gclk`` edge at which
   ``clk_div2`` rises, and the plan does not say which pair first takes
   them.", "low", "None. A COMMIT during a record is already specified as
   inexact for the words in the pipeline, and the gear's count and the next
   shift follow one update signal, so they cannot disagree. In zero-delay
   simulation the ``clk_div2`` registers see the new KP, KI and LOOP_EN at
   that edge, while the timed layout takes them one update later, so the
   simulations and the layout differ by one update after such a COMMIT.
   This was found by reading the RTL and was not simulated.", "Documents
   only"
   N1, "With a band of an eighth of the span and lost blocks at 3/8, the
   monitor jumped in lock: transitions 1.6 UI long at 4 samples a UI (21 to
   36 jumps in each of four records of 6,000 words, 674 to 1,073 words
   decided wrong after word 1,000 against 93 to 106 without the monitor),
   THRESH at (48, 128, 172) with the default levels (55 jumps), and linear
   transitions with 0.15 UI rms of jitter.", "serious", "The band is a
   sixteenth of the span and a block is lost at 7/32. The same kinds of
   record made one jump in all after word 1,000. No register to turn the
   monitor off or to count its jumps was added.", "False-jump records and
   the loop study (run 051)"
   N2, "The new logic lies on the pair sum to ``integral_step`` path and in
   the decision stage, and a mapping of the modules alone without wires put
   the band's subtraction and 24 comparators at 646 ps and the rounded
   integral step at 710 ps at SS.", "moderate", "None in the RTL. Both
   layouts were built and timed; the least setup margin stays on the update
   path from ``integral_step`` to ``next_jump``, which the change does not
   touch, and the loop latency stays 10 cycles.", "Sign-off slack and
   ``latency`` (runs 051 and 052)"
   N3, "The specification's loop study and the paragraphs around it
   described the loop before the change (pull-in 0.14% and 0.05%, late
   locks at 8 samples a UI and more, slower recoveries with the gear).",
   "moderate", "The study was run again on the changed model and the table
   and text replaced.", "Loop study (run 051)"
   N4, "The plan gave ``short_ramps`` wrong decisions from word 2,097 and
   ramps of 0.53 UI, said that ``step_relock`` shows both mends and that its
   instants rest 0.17 UI late, and left the loop's 9-word delay out of the
   earliest jump.", "low", "Stated as words 1,689 to 1,694 and 0.57 UI, the
   rounding alone, instants that wander from 0.16 UI early to 0.16 UI late,
   and 41 words. The step stays at word 3,000, where the truncated loop
   fails the relock check; jumps are shown by ``relock`` and
   ``offset_step`` and by the unit bench.", "Model tests and the
   ``phase_step`` run"

Status
------

The four cases of the second review are fixed in the RTL. S1 and S2 are shown
by the ``commit`` run, S3 by ``adapt`` and by ``misc`` on the xtable case, and
S4 by ``misc`` on the xtable case.
