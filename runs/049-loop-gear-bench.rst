Run 049: the gear on the loop filter alone, and mutant 0's loop task
====================================================================

The testbench's records never give a pair whose error sum lies exactly on
the gear's quiet limit (1024 for each instant), so a quiet test written with
< in place of ≤ passed every case (review row M4). At commit 7dbd6a2,
``make loop_gear`` runs ``checks/loop_gear_tb.sv``, which drives the loop
filter's word sums and instant counts directly and checks its outputs against
its own copy of the specified loop law at every clock edge:

.. code-block:: none

   case count: 2452 updates checked, 0 pairs with LOOP_EN clear, 105 updates at KI + 1
   case boundary: 9254 updates checked, 0 pairs with LOOP_EN clear, 36 updates at KI + 1
   case start: 1792 updates checked, 0 pairs with LOOP_EN clear, 59 updates at KI + 1
   case loop_en: 1049 updates checked, 38 pairs with LOOP_EN clear, 25 updates at KI + 1
   case lone word: 520 updates checked, 0 pairs with LOOP_EN clear, 8 updates at KI + 1
   case period clamps: 26 updates checked, 0 pairs with LOOP_EN clear, 0 updates at KI + 1
   case correction clamp: 21 updates checked, 0 pairs with LOOP_EN clear, 0 updates at KI + 1
   case random: 5738 updates checked, 122 pairs with LOOP_EN clear, 1480 updates at KI + 1
   20852 updates checked, T clamped 17 times at T_lo and 16 at T_hi, correction clamped 16 times
   LOOP GEAR PASS

It takes under a second in the simulator and also runs in Verilator. ``make
checks_test`` builds five mutants of the filter from
``tests/cases/checks/loop_gear_mutants.txt``, and the bench fails on each:

======================  ========================================================
Mutant                  First miss
======================  ========================================================
strict_quiet            case boundary, update 513: next_jump 0c7f7c, expected 0c7f89
limit_plus_one          case boundary, update 517: next_jump 0c7fab, expected 0c7fa1
gear_at_511             case count, update 511: next_jump 0c8031, expected 0c803a
loud_keeps_count        case count, update 602: next_jump 0c7e64, expected 0c7e32
disabled_pair_counts    case loop_en, update 500: next_jump 0c80c1, expected 0c80da
======================  ========================================================

CI passed with the bench on a clean checkout of 7dbd6a2 with an empty HOME,
in 20 min beside run 048.

Mutant 0's loop task
--------------------

The loop task of mutant 0's proof (tools/proofs) shows the loop filter's
outputs in range for any clock edges after a core reset. On the filter with
the gear it stayed undecided on abc pdr for 50 minutes (run 044), and again
for 5 minutes here. Smtbmc with z3 first found a counterexample to induction
in which the harness's record of the clk_div2 reset was set in the start
state while the filter's registers were not. The harness now asserts, from
the first clk_div2 edge of the reset, that the period lies between its
registered bounds, that the registered gaps equal bound minus period, that
the triple is 3 T and that the correction step is in range, and from the
first gclk edge that ``next_jump`` and ``next_correction`` are in range.
The task is then 3-step inductive:

.. code-block:: none

   tools/proofs/mutant0.sh formal BUILD
   mutant0_regs: 256 register pairs, 170 held equal
   mutant0 loop: PASS in 14 s, DONE (PASS, rc=0)
   mutant0 phase: PASS in 2 s, DONE (PASS, rc=0)
   mutant0 step: PASS in 598 s, DONE (PASS, rc=0)

With the lower bound of ``next_jump`` raised to 3.5625 samples the task is
undecided at depth 3, which the script reports as a failure, and at depth 12
its base case fails at step 7. With the filter's lower clamp removed from a
copy of the RTL it is undecided at depth 3, and with the floor of T lowered
to 3.0 it fails at once. The script's equivalence step was not run again.

Not done: the zero-delay simulations load KP, KI and LOOP_EN at a COMMIT
into the ``clk_div2`` registers one update earlier than the timed layout
does (review row M6). Neither bench shows it, and nothing here simulates it.
