Run 040: a bound on the loop's period
====================================

The loop filter limited T, which its integral path moves, only to [4, 16)
samples. While the phase error sits near half a UI the Mueller-Muller detector
has little gain, and at KI = 6 the integral path can carry T out of the pull-in
range before the proportional path has moved the phase. Once the loop slips
cycles the integral path drifts T further away, and nothing brings it back.
Two records of the reference model show it, and both are now committed cases:

=========  ============================================  ==============================  ==========================
Case       Record                                        Without a bound                 With PERIOD +/- PERIOD/512
=========  ============================================  ==============================  ==========================
pull_in    3,000 words, PERIOD 0x4B388 equal to the UI,   never locks, T ends 1.0% below  every symbol right from
           ramps 0.84 UI, first boundary at 4.99          the UI                          about word 40
relock     4,000 words, UI 0.1% above PERIOD 0x4A0E8,     never locks again, T ends 1.3%  locked again about 240
           ramps 0.60 UI, 1.73-sample step at word 1200  below the UI                    words after the step
=========  ============================================  ==============================  ==========================

The choice of the bound
-----------------------

A bound of PERIOD/256 would have left three committed records unchanged:
their T reaches at most 0.37% from PERIOD (``offset_step``, right after its
step), and their expected outputs are locked for the project. We tried it
first, in a scratch run of the model that is not kept: of nine records of the
``relock`` kind (seeds whose loop never relocks without a bound), six had not
relocked 2,800 words after the step with PERIOD/256, with T held 0.4 to 0.5%
from the UI, and all nine had relocked within 929 words with PERIOD/512. We
therefore took PERIOD/512. It changes the outputs of ``random_t4``,
``offset_step`` and ``holdoff_random``, so gen_cases.py writes them to
``random_t4_bounded``, ``offset_step_bounded`` and ``holdoff_random_bounded``,
and the locked folders stay as the model tests' record of the loop without
the bound (the model with the bound lifted gives them byte for byte).

The RTL compares the integral step with the room left below and above T,
``lower_gap`` and ``upper_gap``, which are registered with T at each
``clk_div2`` edge. The select of the clamp then does not wait for the sum, and
the loop keeps its 10-cycle latency. On the compact layout the worst path of
the block is still in the loop (``div2_toggle`` to ``next_jump[20]``, +16.9 ps
of setup at SS in sign-off's timing, run 041).

Study on the model
------------------

``python3 model/loop_study.py`` (9,600 records of 12,000 words, 14 minutes on
four processes) measured acquisition at offsets up to 0.19%, and relock after
steps of 1 to 2 samples and after bursts of 100 to 400 words of random samples
at 0.1%, from PERIOD 4.0 to 15.5:

.. code-block:: none

   PERIOD 0.00% 0.05% 0.10% 0.14% 0.19% pull-in lock med/worst step med/worst steps lost burst med/worst bursts lost unlocked before
   4.0    200   200   200   200   200   0.19%   0 / 11146      28 / 311        0          0 / 305          0           0
   4.7    200   200   200   200   200   0.19%   0 / 2894       12 / 865        0          5 / 980          0           0
   6.0    200   200   200   200   200   0.19%   0 / 7724        0 / 809        0          0 / 2799         0           0
   8.0    200   200   200   200   187   0.14%   0 / 5704        0 / 534        0          0 / 4182         0           1
   11.0   200   200   199   199   116   0.05%   0 / 6660        0 / 2265       0          0 / 4465         2           7
   15.5   200   199   200   193    85   0.00%   0 / 9891        0 / 0          0          0 / 4301         0           38

Up to 8 samples a UI, every step and every burst record relocked, and every
acquisition at up to 0.14% locked. Two kinds of record still lock late or not
at all, and the specification lists them: transitions of about half a UI,
where a slipping loop drifts T to the bound on the far side of the UI (three
acquisitions at PERIOD 4.0 took 8,181 to 11,146 words, and two bursts at 11.0
never relocked), and records at 8 samples a UI and more near the edge of the
range, which settle with the phase about 0.4 UI off the symbol centre. Holding
the integral path while the loop slips cycles might mend the first kind. It
was not tried.

Tests
-----

The testbench's ``phase_step`` run plays ``pull_in`` and ``relock`` after
``offset_step_bounded`` and checks that CUR_PERIOD at IDLE lies within PERIOD
+/- PERIOD/512. On the RTL of commit 7f049c0, 7 of the 12 runs fail on the
bounded records, for example:

.. code-block:: none

   ERROR at 817 ns: beat 33: expected f002167e8fc9f03e, got f00216808fc9f03e
   ERROR at 191540 ns: pull_in: CUR_PERIOD 0004a760 at IDLE lies outside 04b12f to 04b5e1, PERIOD 4b388 +/- PERIOD/512

With the bound, all 12 runs pass, and the model tests run the customer's
acquisition and phase-step records at full length (16,000 and 9,000 words),
which lock only with the bound.
