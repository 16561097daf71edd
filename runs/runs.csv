run,date,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-23,RTL snapshot 22:55 UI_SLOTS=4,synthesis,,,,,,9335.7,67763 cells; stock adder map
001,2026-12-23,RTL snapshot 22:55 UI_SLOTS=3,synthesis,,,,,,8891.1,63498 cells; 3 slots save 6%
002,2026-12-23,592c2f7 stock adder map,place,-165,-31400,,,,,ripple adders from full-adder cells
002,2026-12-23,592c2f7 full-adder and majority cells barred high effort,place,-23.0,-491,9.6,,,12681.1,68006 cells at synthesis; 52.28% start; 58.17% placed
003,2026-12-24,placement of run 002,cts,-9.8,-34.8,5.1,,,14509,tap buffer at each bank gate; divided leaves 54 ps behind clk; area is cells and macros
004,2026-12-24,placement of run 002,grt,-12.0,-59.0,7.3,0,,14596,2 edges 2 tracks over the adjusted capacity with free tracks
004,2026-12-24,placement of run 002,route,-8.0,-52.1,4.7,,635,14596,markers at the east macros' pin edges; trunk rule written as taper
004,2026-12-24,same netlist; east macros 162 nm west,route,-2.3,-2.3,4.4,,371,14620,router takes the M5 track inside the pin strip
004,2026-12-24,same netlist; pin edges on M5 tracks,route,1.2,0,7.4,,0,14634,worst setup slack +1.2 ps; shift mode in repair
005,2026-12-24,same netlist; pin edges on M5 tracks,final,0.9,0,7.3,,0,14634,fill M2-M6; sign-off slack and clocks pass; port_buffers fails on edg_ready and scan_clk
006,2026-12-24,59f8810 restaged RTL,synthesis,,,,,,13573.0,72146 cells; 15018 registers
006,2026-12-24,59f8810 restaged RTL,place,0.0,0,12.2,,,,core 204.9 x 127.4 um at 52.25%
006,2026-12-24,59f8810 restaged RTL; RVT divider,route,16.5,0,6.4,,0,15499,crossing gap clk to divided 91 ps at SS
006,2026-12-24,59f8810 restaged RTL; SLVT divider,cts,14.3,0,5.2,,,15405,divided means 298 and 310 ps against clk's 285 ps
006,2026-12-24,59f8810 restaged RTL; SLVT divider,grt,13.5,0,7.1,0,,15494,2 edges 2 tracks over the adjusted capacity with free tracks
006,2026-12-24,59f8810 restaged RTL; SLVT divider,route,16.4,0,5.3,,0,15494,crossing gaps 29 and 33 ps at SS
006,2026-12-24,59f8810 restaged RTL; SLVT divider,final,15.5,0,5.4,,0,15494,sign-off slack clocks and electrical pass: setup +21.9 ps hold +5.2 ps
006,2026-12-24,25228b8 frozen outline; tap net renamed,final,15.5,0,6.8,0,0,15501,rebuilt in build/flow; crossing gaps 16 and 23 ps at SS; sign-off not rerun
007,2026-12-24,25228b8 restaged RTL fresh build,final,15.5,0,5.4,0,0,15494,whole sign-off; crossings unlisted then one chain end on a synchronizer
007,2026-12-24,chain end moved off the synchronizer,final,15.5,0,6.8,0,0,15501,crossings 7 of 7
008,2026-12-24,68b1677 clean checkout make signoff,final,15.5,0,6.8,0,0,15501,SIGNOFF PASS 28 checks; sign-off setup +23.3 ps hold +6.2 ps; own checks 3 of 3; floorplan on final 22 of 22
009,2026-12-24,dd3a29d clean checkout make signoff,final,15.5,0,6.8,0,0,15501,SIGNOFF PASS 29 checks with record; own checks 4 of 4; figures equal to run 008
010,2026-12-24,run 009 build read; new checks only,final,15.5,0,6.8,0,0,15501,clock report divider flops 0 outside paths; latency 10/9; mutants-only run 29/30 20/20
011,2026-12-24,4f0c607 clean checkout make signoff --record,final,15.5,0,6.8,0,0,15501,SIGNOFF PASS 28 checks with die-area goal; mutants 29/30 20/20; own checks 5 of 5; hand-off pass
012,2026-12-24,4f0c607 clean checkout make signoff --release,final,15.5,0,6.8,0,0,15501,release 1.0: SIGNOFF PASS 29 checks with release bars and record; own checks 5 of 5; hand-off pass
013,2026-12-24,aee7a10 working build make eco_final + ECO signoff,eco final,16.8,0,5.3,0,0,15611,ECO 27 of 30 checks; frozen and goals fail on one moved start cell; record missing; own checks 5 of 6 run pass
014,2026-12-24,eade02c working build make eco_final + ECO signoff --record,eco final,16.5,0,5.2,0,0,15611,ECO 28 of 29 checks with record written; gatesim time-out of the hold-off run on the final netlist; frozen and goals pass; own checks and eco_handoff pass
014b,2026-12-24,2bfdd19 working build signoff --only gatesim with patience 3,eco final,16.5,0,5.2,0,0,15611,ECO gatesim 24 of 24 in 2997 s; the hold-off run on the final netlist within the raised time-out
015,2026-12-24,0b17085 clean checkout make signoff --record,final and eco final,16.5,0,5.2,0,0,15611,SIGNOFF PASS at both: 1.0 28 checks and ECO 29 checks with record written (unchanged); own checks 5 of 5 and 6 of 6; both hand-offs pass
016,2026-12-25,0b17085 clean checkout make signoff --release,final and eco final,16.5,0,5.2,0,0,15611,release 1.1: SIGNOFF PASS with release bars at both (1.0 29 checks and ECO 30 checks incl. record); own checks 5 of 5 and 6 of 6; both hand-offs pass
017,2026-12-25,8779738 speed grade trial at 833.3 ps,place,-14.5,-117.2,11.0,,,15245,73050 cells at synthesis; 52.34% start; ideal clocks: 13 endpoints all classify to adapt
017,2026-12-25,8779738 same placement behind the tree before repair,cts,-64.9,-2071.1,,,,,111 endpoints; worst edg_ready to u_edge_out.count and hit_tie to u_bin.slot_kind
017,2026-12-25,8779738 unchanged flow repair behind the tree,cts,14.4,0,6.3,,,15522,repair in the tree stage closes every class
017,2026-12-25,8779738 unchanged flow,grt,7.6,0,8.5,0,,15603,1 track over on 1 edge; none short
017,2026-12-25,8779738 unchanged flow,final,8.2,0,6.4,0,0,15603,sign-off slack 42 of 42 and electrical 13 of 13: setup +13.1 ps hold +4.2 ps (shift FF)
018,2026-12-25,6d703d0 clean checkout make signoff_grade --record,final,13.1,0,4.2,0,0,15489,SIGNOFF FAIL 27 of 28: clocks fails on the divider flops' clock-pin slew 71.7 ps at TT; 1.0 and 1.1 DEFs rebuilt byte for byte; gatesim 24 of 24
018,2026-12-25,6ec7c5a divider loads beside the core gate (working build),final,12.3,0,8.5,0,0,15620,flow figures: clk spread at SS 25.8 ps; worst clock-tree slew at TT 60.7 ps at a leaf buffer input
019,2026-12-25,1f35d14 clean checkout make signoff_grade --record,final,17.9,0,3.9,0,0,15506,SIGNOFF PASS 28 checks with record written; 1.0 and 1.1 DEFs rebuilt byte for byte; own clock report stopped on a script fault (no macro pin) and ran again at 41e98d4
020,2026-12-25,b6e4f22 clean checkout make signoff_grade --record,final,17.9,0,3.9,0,0,15506,SIGNOFF PASS 28 checks; record rewritten unchanged; final DEF as run 019; 1.0 and 1.1 DEFs rebuilt byte for byte; all own checks and hand-off pass
021,2026-12-25,b6e4f22 clean checkout make signoff_grade --release,final,17.9,0,3.9,0,0,15506,SIGNOFF PASS 29 checks with release bars and record; release 2.0 signed off; final DEF as runs 019 and 020; all own checks and hand-off pass
022,2026-12-25,b6e4f22 clean checkout make signoff_grade --release on a new machine,final,17.9,0,3.9,0,0,15506,SIGNOFF PASS 29 checks with release bars and record; final DEF as runs 019 to 021; 1.0 and 1.1 DEFs rebuilt byte for byte; all own checks and hand-off pass; 1 h 13 min
023,2026-12-25,compact trial: 1.0's scripts on the compact outline (before 8b8f690),place,-20.9,-182.7,7.6,,,,start 59.91% (at most 62%); placed 66.79%; 15 endpoints fail with ideal clocks (adaptation worst)
023,2026-12-25,compact trial: clock tree without its repair (scratch copy),cts,-38.4,-612.4,,,,15200,33 endpoints fail behind the tree before repair; one port path (edg_ready) at -15.4 ps
023,2026-12-25,compact trial: 1.0's scripts on the compact outline (before 8b8f690),grt,9.6,0,8.0,0,,15623,zero overflow on every layer; fullest gcells in the middle pairs' pin channels (91%)
023,2026-12-25,compact trial: 1.0's scripts on the compact outline (before 8b8f690),final,8.3,0,8.2,0,0,15623,clock slew at SS 91.1 ps (core gate net) and 65.4 ps (leaf input): over the compact part's 60 ps
024,2026-12-25,8b8f690 edge output registers in the band (attempt 1a),place,-28.6,-335.1,7.5,,,,19 endpoints fail with ideal clocks
024,2026-12-25,8b8f690 edge output registers in the band (attempt 1a),grt,10.4,0,8.1,4,,15608,4 tracks over on M6 over bank 6's west edge; edg_ready path +13.8 ps behind the tree against +71.2 without the region
024,2026-12-25,8b8f690 edge region with clock drivers sized (attempt 1b),grt,9.6,0,7.3,4,,15629,same placement and M6 overflow as 1a; region dropped
025,2026-12-25,clock drivers sized for slew without copies (attempt 2a),grt,9.8,0,8.0,0,,15634,six x24 roots left at 55 to 69 ps estimated
025,2026-12-25,clock drivers sized and copied (attempt 2b),grt,11.7,0,8.0,0,,15636,29 drivers resized and 8 copied; zero overflow on every layer
025,2026-12-25,clock drivers sized and copied (attempt 2b),final,12.5,0,7.8,0,0,15636,worst clock-tree slew 56.0 ps at SS and 41.7 ps at FF in both modes (flow's extraction)
026,2026-12-25,61cbbd6 flow (build/compact_a4) make signoff_compact,final,17.6,0,7.0,0,0,15636,SIGNOFF FAIL 28 of 29: record has no row yet; own scan flush and reset run lacked ICGx2 to ICGx5 models (added in 82354a0 and then passed); other own checks and hand-off pass
027,2026-12-25,9782d20 clean checkout make signoff_compact --record,final,17.6,0,7.0,0,0,15636,SIGNOFF PASS 28 checks with the record written; final DEF as run 026; all own checks and hand-off pass; 79 min
028,2026-12-25,b99f841 clean checkout make signoff_compact --release,final,17.6,0,7.0,0,0,15636,SIGNOFF PASS 29 checks with release bars and record; release 3.0 signed off; final DEF as runs 026 and 027; all own checks and hand-off pass; 81 min
028,2026-12-25,b99f841 second clean checkout make released_defs,final,,,,,,,1.0 1.1 and 2.0 final DEFs rebuilt byte for byte; 16 min
029,2026-12-25,051fa7a with the capture constraints and configuration of 368adee: signoff --only timing crossings on 1.1's final layout,eco final (capture trial),24.4,0,-35.2,0,0,15611,capture hold misses at one scan enable pin (-35.2 ps SS and -27.6 ps FF); every other check of the timing groups and crossings passes; func and shift as 1.1
030,2026-12-25,9127283 files make capture_final + signoff --only timing frozen goals crossings placement routing,capture final,24.4,0,4.0,0,0,15612,four BUFx2 at the head of the scan_en trunk; capture hold +21.2 ps SS and +6.1 ps FF; func and shift unchanged; 4 cells added and none moved; goals read no bench figure in that run
031,2026-12-25,9127283 clean checkout make signoff_capture --record,capture final,24.4,0,4.0,0,0,15612,SIGNOFF FAIL 26 passed: size equiv and gatesim synth/build found no synthesized netlist in the capture build (configuration fault fixed in bb0e06c); own checks 6 of 6 and hand-off pass; 59 min
032,2026-12-25,bb0e06c clean checkout make signoff_capture --record,capture final,24.4,0,4.0,0,0,15612,SIGNOFF PASS 29 checks with the record written; final DEF as runs 030 and 031; own checks 7 of 7 and hand-off pass; 61 min
033,2026-12-25,22246a8 clean checkout make signoff_capture --release,capture final,24.4,0,4.0,0,0,15612,release 1.2: SIGNOFF PASS 30 checks with release bars and record 18 of 18; own checks 7 of 7 and hand-off pass; final DEF as runs 030 to 032; 58 min
033,2026-12-25,22246a8 second clean checkout make released_defs,final,,,,,,,1.0 1.1 2.0 and 3.0 final DEFs rebuilt byte for byte; 27 min
034,2026-12-26,ad5e3f9's configuration of release 3.1 pointed at 3.0's build: signoff --only timing crossings on 3.0's final layout,compact final (capture trial),17.6,0,-26.5,0,0,15636,capture hold misses at one scan enable pin of bank 6 (-26.5 ps SS and -19.7 ps FF); every other check of the timing groups and crossings passes; func and shift as 3.0; scan_en tree 871 buffers in 13 levels
035,2026-12-26,ad5e3f9 make compact_capture_final + signoff --only timing crossings frozen goals placement routing equiv size,compact capture final,17.6,0,7.0,0,0,15636,three BUFx2 at the head of the scan_en trunk; capture hold +25.7 ps SS and +7.0 ps FF; func and shift unchanged; 3 cells added and none moved; goals read no bench figure in that run; final DEF 693563df also from a clean checkout
036,2026-12-26,e91ab90 make capture_mask_list and compact_capture_sim_final,final netlists of 1.2 and 3.1,,,,,,,mask list under capture's constants: 1.2's 1152 flops again line for line; 3.1's 1152 flops with no pin reached from the 8 unloaded flops; 3664 pins reached with scan_mode left free; capture simulation 5 patterns pass on 3.1
037,2026-12-26,f574bbc clean checkout make signoff_compact_capture --record,compact capture final,17.6,0,7.0,0,0,15636,SIGNOFF PASS 29 checks with the record written; final DEF as run 035 (693563df) on 3.0's rebuilt final DEF (b6689603); own checks 7 of 7 and hand-off pass; 65 min
038,2026-12-26,1d006c3 clean checkout make signoff_compact_capture --release,compact capture final,17.6,0,7.0,0,0,15636,release 3.1: SIGNOFF PASS 30 checks with release bars and record 18 of 18; own checks 7 of 7 and hand-off pass; final DEF as runs 035 and 037; 70 min
038,2026-12-26,1d006c3 second clean checkout make released_defs,final,,,,,,,1.0 1.1 2.0 3.0 1.2 and 3.1 final DEFs rebuilt byte for byte; 33 min
039,2026-12-26,7f049c0 and e92f48a make full_synth + make reset_cones,synthesis,,,,,,,reset cones: 525 register pins reached from an asynchronously asserted reset that does not reset them before the mend; RESET CONES PASS after it (clk end one pclk edge behind the APB side's synchronizer)
040,2026-12-26,0a93397 python3 model/loop_study.py + bench on 7f049c0 and 0a93397 RTL,model and RTL bench,,,,,,,loop bound PERIOD +/- PERIOD/512: pull_in and relock lock only with it; 7 of 12 bench runs fail on the unbounded RTL; study of 9600 records: pull-in 0.19% up to 6 samples a UI and 0.05% at 11
041,2026-12-26,e92f48a to 19aefe7 make full_final compact_final + signoff --only slack crossings,final,23.5,0,7.3,0,0,15567,repaired RTL laid out afresh at full size and on the compact outline; capture met at every enable pin as built so no capture ECO; compact shift hold +0.5 ps at pwdata[31] then +3.0 ps with the last fixes aiming at 10 ps; crossings refused a forked synchronizer stage and CI found presetn's synchronizer inputs unconstrained (both mended)
042,2026-12-26,19aefe7 clean checkout make signoff --record,final 1.3,23.5,0,7.3,0,0,15567,SIGNOFF PASS 28 checks; own checks 7 of 8 (capture_sim_final refused the list on a reconvergent AO32) and hand-off failed; final DEF cfbe8658; 141 min for both releases
042,2026-12-26,19aefe7 clean checkout make signoff --record,final 3.2,15.9,0,3.0,0,0,15520,SIGNOFF PASS 28 checks; own checks 7 of 8 (compact_capture_sim_final refused the list) and hand-off failed; final DEF 5e76f789
043,2026-12-26,dde2359 on run 042's build make capture_sim_final capture_handoff compact_capture_sim_final compact_capture_handoff,final netlists of 1.3 and 3.2,,,,,,,mask lists 1152 flops each with one path closed by related inputs; capture simulations and both hand-offs pass
044,2026-12-26,8284073 to cdf5e3a python3 model/loop_study.py + bench on a669ac1 and 8284073 RTL,model and RTL bench,,,,,,,tracking gear KI+1 after 512 quiet updates (|E| <= 1024 per instant): 0 of 36 and 0 of 60 long records decide wrong after lock against 6 and 14 bounded; pull-in and lock unchanged; step relock tail slower; bench check fails on 5 instants without the gear
045,2026-12-26,cdf5e3a and ad4c967 make full_final compact_final + signoff --only slack electrical crossings,final,13.6,0,9.4,0,0,15640,compact layout missed slew (15 SE pins at 389 ps) and capture hold (-16.5 ps) on scan_en; last fixes now time capture and repair slew: 16 cells added 2 resized; full-size layout unchanged
046,2026-12-26,f699504 clean checkout make signoff --record,final 1.3,16.4,0,7.9,0,0,15625,SIGNOFF PASS 28 checks; own checks 8 of 8 and hand-off pass; final DEF 49560936; 146 min for both releases
046,2026-12-26,f699504 clean checkout make signoff --record,final 3.2,13.6,0,9.4,0,0,15640,SIGNOFF PASS 28 checks; own checks 7 of 8 (compact_capture_sim_final could not build its X pattern: bank 4 clearing and read_stage adjacent); hand-off pass; final DEF 5957645a
047,2026-12-26,9606765 on run 046's build make compact_capture_sim_final compact_capture_handoff,final netlist of 3.2,,,,,,,X pattern keeps bank 4's read port idle by an empty queue; capture simulation passes with all 1152 listed flops unknown; hand-off passes
048,2026-12-27,a26e5d9 clean checkout make signoff --record,final 1.3,16.4,0,7.9,0,0,15625,SIGNOFF PASS 28 checks; own checks 8 of 8 and hand-off pass; final DEF 49560936 as run 046; 156 min for both releases
048,2026-12-27,a26e5d9 clean checkout make signoff --record,final 3.2,13.6,0,9.4,0,0,15640,SIGNOFF PASS 28 checks; own checks 8 of 8 and hand-off pass; final DEF 5957645a as run 046
049,2026-12-26,7dbd6a2 make loop_gear checks_test + tools/proofs/mutant0.sh formal,RTL unit bench and proof,,,,,,,loop gear bench 20852 updates at the quiet limit pass; 5 of 5 mutants fail; mutant 0 loop task 3-step inductive with lemmas (14 s) and phase and step pass
050,2026-12-27,scratch model variants of the gear's quiet test on run 044's step burst and tracking records (seed 7),model,,,,,,,gear released exactly at each event still leaves step relock p99 at 6.0 to 15.5 as slow as the gear (587 against 417 at 8.0); windowed tests change nothing or bring the swing back (2 of 40 wrong); gear kept
051,2026-12-27,ca9908e model/loop_study.py default options + scratch model variants (seeds 1 and 7) + false-jump records,model,,,,,,,rounded integral step and lock monitor (band 1/16 of the span; two blocks of 64 instants lost at 7/32; half-UI jump): pull-in 0.19% at every PERIOD; step relock worst 326 367 252 285 58 111 and burst 167 569 1247 1488 1194 1767 words at 4.0 to 15.5; no burst lost; no tracking record wrong; one jump in lock over 28 records; step_relock fails on the RTL before (relock 1055) and passes after (0)
052,2026-12-27,e017fdc clean checkout make signoff --record,final 1.3,22.5,0,6.8,0,0,15720,SIGNOFF PASS 28 checks; own checks 8 of 8 and hand-off pass; final DEF 748dfd2f; rounded integral step and lock monitor; mutants 28 of 30 (mutant 14 of the marginal band survives); 186 min for both releases
052,2026-12-27,e017fdc clean checkout make signoff --record,final 3.2,14.9,0,8.7,0,0,15681,SIGNOFF PASS 28 checks; own checks 8 of 8 and hand-off pass; final DEF 037dc184
