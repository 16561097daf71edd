Run 015: make signoff with the record, release 1.1 at commit 0b17085
=====================================================================

Commit 0b17085 was cloned into an empty folder, with build/ linked to an empty
folder, and built by one ``make signoff SIGNOFF_ARGS=--record``. The call
rebuilt release 1.0 from synthesis to GDS, built the ECO's layout from 1.0's
final database, and signed off both configurations with their own checks and
hand-offs. It took 2 h 20 min on 12 sign-off threads (1.0's flow 10 minutes,
its sign-off 41, own checks and hand-off 9, the ECO's flow 3, its sign-off
54, its own checks and hand-off 22) and peaked at 11.7 GB in one process.

::

    SIGNOFF PASS vistula_cdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN PASS scan_flush
    OWN PASS xcheck
    OWN PASS latency
    OWN PASS clock_reports
    OWN PASS check_floorplan_final
    HANDOFF PASS
    PASS  frozen       6 of 6 items passed, 426 s
    PASS  gatesim      24 of 24 items passed, 3254 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vistula_cdr_holdoff: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN PASS eco_scan_flush
    OWN PASS eco_xcheck
    OWN PASS eco_latency
    OWN PASS eco_clock_reports
    OWN PASS eco_check_floorplan
    OWN PASS eco_release_bench
    ECO HANDOFF PASS

Both final DEFs came out equal byte for byte to those of the working build
(1.0's to runs 011 and 012, the ECO's to run 014), so every layout figure is
unchanged. The 32 recorded figures, 16 a configuration, equal those that
runs/signoff.csv already held from runs 011 and 014, and the file came out
unchanged. The ECO's gate-level simulation, which timed out in run 014, passed
whole within the configuration's ``patience = 3``: the four hold-off runs on
the final netlist took about 22 minutes each.

=====================================  ====================  ====================
figure                                 release 1.0           ECO
=====================================  ====================  ====================
setup at SS, func / shift              +23.3 ps / +3.51 ns   +24.4 ps / +3.34 ns
hold at FF, func / shift               +6.2 / +6.2 ps        +4.0 / +6.1 ps
cells placed                           79,720                80,620
cells added / removed / moved          n/a                   1,128 / 228 / 0
power on the workload, TT              32.86 mW              33.11 mW
static drop VDD                        0.98%                 0.98%
mutants, all / control                 29 of 30 / 20 of 20   29 of 30 / 20 of 20
coverage, lines / branches             98.4% / 97.9%         98.4% / 97.9%
longest scan chain                     1,111 flops           1,133 flops
clk skew, SS / FF (clock reports)      27.4 / 17.3 ps        31.4 / 17.3 ps
=====================================  ====================  ====================

Mutant 0 survives in both configurations, as in run 011. The release 1.0
testbench, unchanged, passed its 12 runs on the ECO's RTL (19.9 s) and on its
final netlist (2,017 s of simulation in six parallel jobs). The ECO's
hand-off passed the abstract check against 1.0's LEF (outline and all 322
pins equal, none of 1,125 M7 shapes in the corridors), and its file list
names commit 0b17085.

Sign-off was given 12 threads in this commit, against eight before. Its
1.0 part took 41 minutes against 62 in run 012.
