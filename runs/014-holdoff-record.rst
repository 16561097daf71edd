Run 014: the ECO's sign-off with the record, in the working build
=================================================================

The ECO was rebuilt with the fixes of run 013 (start cells put back after a
step that moved them, clock leaf nets named apart from their buffers) and its
configuration run whole with ``--record`` on eight threads, in the working
build folder rather than from a clean checkout. It took 68 minutes, and the
clock reports ran beside its last part. Release 1.0's layout in that folder is
the one of run 012, byte for byte.

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed, 3890 s
    FAIL  gatesim      23 of 24 items passed, 4458 s
            fail final/test=misc,holdoff: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vistula_cdr_holdoff (not signed off): 28 passed; failed: gatesim

The frozen table now holds: no port, pin, pin order or outline changed, and
the only placement changes are the 228 swept cells that it lists, with none
of its names left unused. The goals hold 0 moved cells and 1,128 added against
the ceiling of 1,392. Equivalence proved all 15,168 registers of the final
netlist equal to the patched synthesis, and the RTL check 15,124 of them
equal to the patched RTL with the rest resting on 64 random runs, as in
release 1.0.

The one miss is a time-out, not a wrong result. The hold-off run reads all
3,072 bins after each of its seven records, so on the RTL it takes 5.4 s
against 0.7 s for ``misc`` alone, and ``misc`` alone took 326 s of CPU on the
final netlist. At that ratio the hold-off run needs about 45 minutes at gate
level, over the command's default of 20, and it had passed within the limit in
run 013 only on a quieter machine. The ECO's configuration now sets
``patience = 3``. ``signoff run --only gatesim`` with it, on the same layout
(run 014b), gave ``PASS  gatesim  24 of 24 items passed, 2997 s``: every run
on the patched synthesis and the final netlist, from three random starts and
from all ones. A whole run with both at once is left to the release runs.

=====================================  ====================  ====================
figure                                 release 1.0 (run 012)  ECO (run 014)
=====================================  ====================  ====================
setup at SS, func                      +23.3 ps              +24.4 ps
hold at FF, func / shift               +6.2 / +6.2 ps        +4.0 / +6.1 ps
port registers from the mean (clk)     14.6 ps at SS         15.1 ps at SS
clk skew, SS / FF (clock reports)      27.4 / 17.3 ps        31.4 / 17.3 ps
pclk skew, SS / FF                     under 3 ps            14.6 / 11.0 ps
insertion of clk, SS                   296.3 ps              298.6 ps
crossing skew clk to clk_div2, SS      21.0 ps               19.4 ps
crossing skew clk to clk_div4, SS      21.7 ps               22.5 ps
SLVT share                             6.5%                  6.5%
power on the workload, TT              32.86 mW              33.11 mW
static drop VDD / VSS                  0.98% / 0.93%         0.98% / 0.93%
synthesized cells                      72,134                72,589
cells added / removed / moved          n/a                   1,128 / 228 / 0
nets rerouted                          n/a                   2,142
mutants, all / control                 29 of 30 / 20 of 20   29 of 30 / 20 of 20
coverage, lines / branches             98.4% / 97.9%         98.4% / 97.9%
=====================================  ====================  ====================

The clk skew grew by 4 ps at SS, between a new flop (``cfg_holdoff[12]``) and
the slicer. The pclk spread comes from the new flops below the copies of their
leaf buffers and from the trunk that feeds those copies, and every pclk port
register stays within 12 ps of its mean. The clock reports (``make
eco_clock_reports``) passed on the extracted parasitics of this run, with no
path between clk and the divided clocks untimed or multicycle.
