Run 008: make signoff from a clean checkout, SIGNOFF PASS
=========================================================

Commit 68b1677 was cloned into an empty folder with an empty build folder and
built by one call, ``make signoff SIGNOFF_ARGS=--record``, on eight threads.
It took 72 minutes: 8.5 for synthesis to GDS, about a minute for the hand-off
views and the picture, 56 for the sign-off command and 7 for the project's own
checks. The layout is the one of run 007 with the pclk chain end moved (the
stages came out with the same figures as that rebuild).

Three changes came before it. The stalls run of the testbench gained six
records, one per level pair, in which each bank takes two hits a word in two
macro words. With the tail merge no queue reaches its start threshold, so
QSTALL must stay where it was and the words must be taken back to back. This
catches the two mutants that disable the second hit's merge, which the run
007 bench missed::

    1,all,survived,,"rtl/cdr_hist_bank.sv:187: 'second_valid && tail_open' stuck at 0 ...
    93,control,survived,,"rtl/cdr_hist_bank.sv:187: g_bank[3].u_bank.second_odd_total[2] stuck at 1 ...

On copies of the RTL with either merge disabled, the pair 1-2 record took 200
words in 392 cycles with QSTALL rising by 207, against 200 cycles and no stop
on the real RTL. The interface specification now says which tail the two hits
of a word meet, and that their counting order is free. Second, the clock
reports looked for slow.spef and fast.spef, where sign-off writes SS.spef and
FF.spef. Third, the record row of signoff/pending went, since this run writes
runs/signoff.csv.

Sign-off, from the run's summary::

    PASS  slack        42 of 42 items passed, 573 s
    PASS  clocks       19 of 19 items passed, 2320 s
    PASS  ir           2 of 2 items passed, 2620 s
    PASS  drc          3 of 3 items passed, 2919 s
    PASS  gatesim      24 of 24 items passed, 3242 s
    PASS  mutants      2 of 2 items passed, 3321 s
    SIGNOFF PASS vistula_cdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.023346 ns, u_core.u_slicer.hit_tie[14]$_DFF_P_/QN to u_bin.slot_kind[1][1]$_DFF_P_/D
    hold/func/FF   0.006164 ns
    port_skew/func/SS/clk 0.014556 ns (at most 0.044444), 0 of 1209 port registers over
    drop/VDD       0.97929 % (at most 3), 6.85 mV at g_bank[3].u_bank.u_ram.u_macro
    drop/VSS       0.92829 % (at most 3), 6.5 mV at g_bank[3].u_bank.u_ram.u_macro
    mutants all    26 of 30 caught (1 others proved equivalent)
    mutants control 20 of 20 caught (1 others proved equivalent)

The project's own checks, from the same call::

    SCAN FLUSH PASS        16 chains, 0 wrong bits
    XCHECK PASS            rtl and netlist: smp_ready, edg_valid, pready and pslverr always known
    CLOCK REPORTS PASS     skew, insertion delay, crossing skew, port registers, SLVT share,
                           paths between the synchronous domains, at SS and FF

    slow  clk and clk_div2     21.0 ps over 460 crossing flops
    slow  clk and clk_div4     21.7 ps over 268 crossing flops
    fast  clk and clk_div2     14.9 ps over 460 crossing flops
    fast  clk and clk_div4      7.7 ps over 268 crossing flops

The floorplan check learned to read a routed DEF after this commit (6ab281b),
and was run with it on the same final DEF: 22 of 22, with no wire, via or pin
in the M7 corridors. From 6ab281b on, ``make signoff`` runs it too.

=====================================  ==============  ===========================
figure                                 run 007         run 008
=====================================  ==============  ===========================
sign-off verdict                       FAIL            PASS
setup slack, SS (sign-off)             +21.9 ps        +23.3 ps
hold slack, FF (sign-off)              +5.2 ps         +6.2 ps
mutants, all / control                 25 / 19         26 / 20
crossings                              fail            7 of 7
own checks on the final layout         not run         3 of 3, floorplan 22 of 22
=====================================  ==============  ===========================

Sign-off also records a clock_skew figure of 155 ps, which it does not judge
against a limit. How it is composed was not examined, so the skew targets are
taken from the project's clock reports, within each domain and at the
crossing flops.
