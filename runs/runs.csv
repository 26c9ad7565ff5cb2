run,date,commit,stage,clk_dsp_wns_ps,clk_dsp_tns_ps,clk_est_wns_ps,clk_est_tns_ps,pclk_wns_ps,pclk_tns_ps,scan_clk_wns_ps,scan_clk_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
synth-01,2026-12-22,b7518e7,synthesis,1,0,1,0,1,0,1,0,,,,4589.6,32165,TAPS=7; one slack for all clocks by the synthesis estimate; area without the 8 macros (3043.0 um2)
place-01,2026-12-22,42f777e,placement,105.7,0,77.1,0,4294.4,0,5828.4,0,13.0,,,5213.2,34338,ideal clocks; pins grouped in order at the ends of their regions; hold before the clock tree
place-02,2026-12-22,42f777e,placement,144.3,0,111.1,0,4289.3,0,5941.7,0,12.7,,,5208.6,34275,ideal clocks; pins free within their regions; hold before the clock tree
scan-01,2026-12-22,4c5725d,placement,81.4,0,167.3,0,4294.6,0,4634.6,0,2.5,,,6642.9,43476,TAPS=11; 16 chains of 390 to 511 flops (clk_dsp 10; clk_est 6; pclk inside one clk_est chain); 2 lockup latches at 2 hops between domains; ideal clocks; hold before the clock tree
synth-02,2026-12-22,b7518e7,synthesis,2,0,2,0,2,0,2,0,,,,5922.7,41091,TAPS=11 chosen (5: 27495 cells; 7: 32173; 9: 36495); one slack for all clocks by the synthesis estimate; area without the 8 macros (3043.0 um2)
grt-01,2026-12-22,717a3e6,global route,69.8,0,163.8,0,4294.6,0,4605.2,0,10.0,1,,6899.9,45464,snapshot pairs back to back with pins outward; one M6 overflow where a shared write bit crosses a macro; flow estimate on global routes
place-03,2026-12-22,763689f,placement,71.6,0,127.5,0,4304.7,0,4630.1,0,2.8,,,6641.5,43437,core 164.16 x 102.6 um (380 rows) with macro pins on M4 tracks; scan stitched; ideal clocks; hold before the clock tree
cts-01,2026-12-22,763689f,clock tree,55.9,0,112.6,0,4269.8,0,4572.4,0,10.0,,,6765.8,44315,head at the pins; trees 239 to 273 ps at SS; clk_est trees 4 to 34 ps after clk_dsp; 631 delay cells (0.71%)
route-01,2026-12-22,763689f,global route,54.4,0,127.8,0,4261.6,0,4568.0,0,10.0,0,,6795.8,44751,snapshot pairs face to face; 1070 delay cells (1.14%); detailed route with 0 violations; flow estimate on global routes
signoff-01,2026-12-22,521d117,sign-off,80.3,0,,,,,,,-121.4,0,0,6778.6,44620,SIGNOFF FAIL; setup is the worst of all clocks at func SS; hold misses in shift (pclk tree 200 ps early) and on scan_in at FF; workload failed on the final netlist so power and IR unmeasured
signoff-02,2026-12-22,763689f,sign-off,59.0,0,,,,,,,7.5,0,0,6795.8,44751,SIGNOFF PASS; setup is the worst of all clocks at func SS; hold worst at FF; IR drop 2.24%; power 66.1 mW
signoff-03,2026-12-22,a084816,sign-off,59.0,0,,,,,,,7.5,0,0,6795.8,44751,make signoff from a clean checkout: SIGNOFF PASS and every own check; hold buffers 1.52%; skew 72.7 ps clk_est SS; insertion 258/302 ps SS; same layout as route-01
signoff-04,2026-12-22,52f9318,sign-off,59.0,0,,,,,,,7.5,0,0,6795.8,44751,make signoff from a clean checkout with hand-off views and twelve bench runs: SIGNOFF PASS; coverage 100%; abstract check passed; same DEF as signoff-03
signoff-05,2026-12-22,b10ad03,sign-off,59.0,0,,,,,,,7.5,0,0,6795.8,44751,make signoff from a clean checkout at the release bars: SIGNOFF PASS; every own check and the abstract check passed; same DEF as signoff-03
place-04,2026-12-22,63a6002,placement,49.6,0,31.7,0,4262.9,0,4640.8,0,-17.8,,,6623.3,43389,measured macro derates (1.63 late at SS); setup repair alone with ideal clocks so hold is left to the built trees (hold not repaired); no hold buffers
cts-02,2026-12-22,63a6002,clock tree,33.2,0,144.0,0,4229.9,0,4567.4,0,10.0,,,6749.9,44372,hold repaired only on the built trees: 738 delay cells (0.78%) in place of 631 and 325 plain buffers
route-02,2026-12-22,63a6002,detailed route,69.6,0,146.6,0,4222.3,0,4560.9,0,10.1,0,0,6782.9,44844,global-route figures; 1226 delay cells (1.25%); 18638 decap cells of 3365.4 um2 and 120 pF before detailed routing; detailed route with 0 violations; no fixed scan-input delay cells
eco-01,2026-12-22,4a711c2,ECO,95.4,0,155.8,0,4222.5,0,4561.9,0,7.4,0,0,,,extracted routing each mode and corner alone; the merged constraints read -4.0 ps hold at a scan-input flop; one round of 27 new and 9 resized cells with 72 nets routed again; first version broke slew at SS (signoff-06)
signoff-06,2026-12-22,63a6002,sign-off,101.0,0,,,,,,,8.1,0,0,6784.3,44871,SIGNOFF FAIL: slew at SS on 4 hold buffers that the first ECO had resized to delay cells on long wires; record behind the new figures; fed along the whole M7 pins
signoff-07,2026-12-22,ad93858,sign-off,101.0,0,,,,,,,8.1,0,0,6784.4,44871,release 1.0: make signoff from a clean checkout at the release bars: SIGNOFF PASS; every own check and hand-off check passed; IR 2.66% fed at 310 points a net; same DEF as the work tree and a second clean build
signoff-08,2026-12-22,9dad134,sign-off,101.0,0,,,,,,,8.1,0,0,6784.4,44871,release 1.0 rebuilt by make signoff in the work tree before the clip ECO: SIGNOFF PASS (29 checks); every own check passed
eco-02,2026-12-22,590cf2e,ECO,11.0,0,,,,,,,2.8,0,0,6863.5,45523,release 1.1 clip counters on the 1.0 database: 75 registers and 506 gates from the patch's cones and 69 gates at the answer registers; repair with new cells only (2 slew buffers and 42 sizes of new gates); flow figures from the merged session; ripple counter missed by 585 ps before the prefix adder
signoff-09,2026-12-22,91e8fb6,sign-off,22.8,0,,,,,,,2.7,0,0,6863.5,45523,"release 1.1 with the RTL patch alone: SIGNOFF FAIL on bench (the 1.0 bench refuses 0x024) and its runs in coverage, mutants and gatesim, and record; frozen, equiv, rtl, slack, clocks, drc, lvs, ir and goals passed"
signoff-10,2026-12-23,d6a8c23,sign-off,22.8,0,,,,,,,2.7,0,0,6863.5,45523,releases 1.0 and 1.1 by make signoff from a clean checkout: SIGNOFF PASS for feq (29) and feq_clip (30); check-handoff-sdc failed its layout item on the 1.1 database (two inputs named 6_final.def) and passed at 4c64064 in the same clone
spare-01,2026-12-23,14d6e8e,ECO,75.9,0,136.9,0,4201.3,0,4550.3,0,-1.8,0,0,,45631,release 2.0 RTL with 37 spare groups (481 cells and 65.3 um2 apart from the figures); flow's routed timing on 4 layout threads; hold missed in shift at FF on 14 APB input paths that the flow's constraints time against pclk alone
spare-02,2026-12-23,21cc5d4,ECO,46.0,0,101.2,0,4144.4,0,4549.9,0,7.9,0,0,6902.2,45637,APB inputs also timed against scan_clk in the flow; sign-off timing layout decks and logic groups all passed (setup +41.6 ps and hold +7.2 ps FF in sign-off); spare cells apart from the area and cell count
output-01,2026-12-23,c14e4c2,placement,86.5,0,172.4,0,4351.5,0,4630.0,0,-15.2,,,6754.7,44397,output registers with inverters and output buffers fixed one to a row in two exclusive regions east of u_fft_ram0 (farthest 4.51 um from its pin); the placer in the same regions left 28 or more over 5 um (worst 11.83 um); ideal clocks; hold not repaired
output-02,2026-12-23,1816a4d,global route,58.3,0,119.0,0,4257.4,0,4569.6,0,10.1,3,,6926.1,46039,macro clock taps 40 ps ahead on buffered nets first; with 60 ps six macro buffers loaded the FFT gate and clk_est skew reached 127.7 ps at SS; now insertion 268.7 ps and clk_est skew 75.9 ps (placement estimate); 1448 delay cells (1.46%)
output-03,2026-12-23,80f3359,sign-off,78.6,0,,,,,,,8.7,0,0,6941.5,46289,signoff --only slack clocks electrical sdc constrained placement routing: all passed; the routed report read hold +7.5 ps at FF and -0.7 ps in shift at four APB address registers; two or three delay cells on every output
output-04,2026-12-23,5080834,sign-off,79.8,0,,,,,,,8.6,0,0,6938.1,46198,signoff --only slack clocks electrical sdc constrained placement routing: all passed; one sized delay cell per output (36 with a second from global routing); ECO hold to 8 ps; routed report hold +9.2 ps at FF in both modes; insertion 245.6 ps; hold buffers 1.77%
signoff-11,2026-12-23,ecc7834,sign-off,65.4,0,,,,,,,8.8,0,0,6982.6,46295,release 2.0 integrated in the work tree: output stage and spare cells joined; signoff --record PASS (27; lock and record not applicable there); every own check passed but the two scan description bad cases that stopped at a clock inverter on the scan enable tree; fixed in ecc7834; sign-off's area and cell count include the 481 spare cells
signoff-12,2026-12-23,42cc996,sign-off,65.4,0,,,,,,,8.8,0,0,6982.6,46295,release 2.0 by make signoff from a clean checkout: SIGNOFF PASS (29); every own check and hand-off view passed; DEF identical to signoff-11; sign-off's area and cell count include the 481 spare cells
signoff-13,2026-12-23,ad93858,sign-off,101.0,0,,,,,,,8.1,0,0,6784.4,44871,release 1.0 rebuilt from its commit by make signoff on a clean clone: SIGNOFF PASS (29) with the figures of signoff-07; every own check and hand-off view passed
forced-01,2026-12-23,dba3d17,simulation,,,,,,,,,,,,,,the 2.0 bench on copies of the 2.0 RTL with the FFT gate enable and then the adaptation gate enable held at 1: every access; output cycle and loop result identical to the unchanged RTL in all 12 runs of each; GATE_OFF covers both gates
gate-01,2026-12-23,792daa2,ECO,61.2,0,,,,,,,9.3,,0,6982.6,46295,release 2.1 edit on the routed 2.0 database: 1 flop and 11 gates of the spare cells; 32 nets rerouted; 0 router violations; flow routed timing equal to 2.0 at every mode and corner (0.1 ps); first edit with every changed net routed anew moved setup 0.55 ps and the M7 obstructions and was replaced; new paths setup +265.7 SS; hold +18.4 FF
signoff-14,2026-12-23,53789ca,sign-off,65.9,0,,,,,,,8.8,0,0,6982.6,46295,release 2.1 first edit in the work tree: signoff --record PASS (29) for feq_gate; 0 cells added/removed/resized/moved; 32 nets rerouted; wrote the feq_gate rows of signoff.csv; its abstract check failed on the changed M7 obstructions (fixed by the release edit)
signoff-15,2026-12-23,7cb401e,sign-off,65.4,0,,,,,,,8.8,0,0,6982.6,46295,release 2.1 candidate by make signoff from a clean checkout: SIGNOFF PASS feq (29) and feq_gate (30); every own check passed but the DEF half of gate-abstract-bad (bad input moved a component; fixed in e24e145); the patch changed after this commit
signoff-16,2026-12-23,e24e145,sign-off,65.4,0,,,,,,,8.8,0,0,6982.6,46295,"release 2.1 candidate by make signoff from a clean checkout: SIGNOFF PASS feq (29) and feq_gate (30); every own check and bad input as it must; power with GATE_OFF at 1 73.859 mW (make gate-power-open); not the release: the goal on rerouted nets stood at 40 and not at the change list's 32, and the estimate was not part of make signoff (both fixed in 908876c)"
signoff-17,2026-12-23,908876c,sign-off,65.4,0,,,,,,,8.8,0,0,6982.6,46295,"release 2.1 by make signoff from a clean checkout: SIGNOFF PASS feq (29) and feq_gate (30); 0 cells added/removed/resized/moved; 32 nets rerouted (goal at most 32); every own check, hand-off view and bad input as it must on the 2.1 database; power 66.310 mW and 73.859 mW with GATE_OFF at 1 (estimate); DEFs identical to signoff-16; sign-off's area and cell count include the 481 spare cells"
bench-01,2026-12-23,42e2310,design check,,,,,,,,,,,,,,"the probe top added to the bench of design.json: sign-off's design check fails it (bench/inside, 4 binds), so the probes stay in a separate top run by make probe-bench"
bench-02,2026-12-23,34a95e7,function,,,,,,,,,,,,,,"completed bench (2.1 steps in four runs, first access after each reset repeated until served): bench, coverage 100/100, mutants 90/90 (survivors 20, 21, 25, 98, 103); 32.6 s of simulation"
proofs-01,2026-12-23,34a95e7,equivalence,,,,,,,,,,,,,,"equivalence proofs of survivors 25 (feq_adapt), 98 (feq_cdc, feq) and 103 (feq_fft_observed) from reset: all undecided within 600 to 1200 s; bad case refuted"
grade-01,2026-12-23,34a95e7,timing analysis,-30.8,-1155.3,-128.3,-946.4,4233.3,0,4560.7,0,8.5,,,,,"signoff-18 database timed at DSP_PERIOD_PS 800 (clk_est 1600 ps), func SS setup and FF hold; 116 failing endpoints: FFT multipliers, adaptation engine, converter inputs, FIR first stage; SLVT swap alone -8.3 ps at 5.7% SLVT; not a sign-off"
signoff-18,2026-12-23,34a95e7,sign-off,59.6,0,,,,,,,8.3,0,0,6991.8,46702,"main line (release 3.0 sources, REVISION 0x30) at the 1.125 GHz grade by make signoff from a clean checkout in 59 min: SIGNOFF PASS feq (29); every own check, hand-off view and bad input as it must; DEF identical to the work-tree build of grade-01; not a release; sign-off's cell count includes the 481 spare cells"
bench-03,2026-12-24,7dbf51c,function,,,,,,,,,,,,,,"swap_order at 0.800 ns: the bench read a step's averages while the loop rewrote them (a bench fault, not the design); fixed by holding the loop while it reads, and the reads moved to odd bins, which hold power; passes at 0.800, 0.889 and 1.000 ns"
bench-04,2026-12-24,7dbf51c,function,,,,,,,,,,,,,,"bench before its lock at 0.800, 0.889 and 1.000 ns from the period alone: 12 of 12 runs at each, coverage 100/100 and mutants 90/90 at 0.800 and 0.889 ns with the same survivors (20, 21, 25, 98, 103); 26 of 26 fault copies fail; gate simulation at 0.800 ns on the signoff-18 netlists 24 of 24; 21.4/20.5/22.1 s of simulation"
grade-02,2026-12-24,53e3a99,eco,9.5,0,70.9,0,4258.5,0,4563.4,0,8.8,0,,,46289,"release 3.0 sources unchanged, built at DSP_PERIOD_PS 800 to the ECO: worst at the converter inputs (hold repair's delay cells), FFT +70.9; drop 2.95% at the snapshot macros, 73.52 mW; synthesis 41,839 cells, 54.2% starting utilization"
place-04,2026-12-24,ece8408,placement,,,136.3,0,,,,,,,,,43269,"trial, not taken: FFT products by a radix-4 compressor tree and a Sklansky adder, +161.5 um2 in synthesis, worst product +136.3 ps at placement against +145.3 ps unchanged; ideal clocks; cells are synthesis cells"
place-05,2026-12-24,187ec9c,placement,,,151.9,0,,,,,,,,,41908,"adaptation engine sums and response in two halves: sum to response +156.3 to +353.6 ps, every reader of a changed register +187.8 ps or more, +10.4 um2; ideal clocks; cells are synthesis cells"
place-06,2026-12-24,dd98409,placement,74.4,0,,,,,,,,,,6653.2,42923,"FIR levels moved toward the sum stage and pre-add split: every FIR stage +74.4 ps or more (+24.6 before), 126.3 um2 less in synthesis; ideal clocks"
route-03,2026-12-24,a74c962,eco,25.5,0,75.4,0,,,,,8.7,0,,,46205,"converter inputs' own delay stage: converter group +9.5 to +40.2 ps setup, hold +55.8 FF, +82.5 TT, +129.6 SS; SLVT 7.11%"
route-04,2026-12-24,d23c4bc,eco,43.9,0,41.6,0,,,,,8.5,0,,,46034,"release 2.0's pins placed from a table and M5 straps at 2.7 um over every macro: drop 1.835% (12.8 mV), 73.70 mW; converter +52.6 ps; SLVT 8.08%"
route-05,2026-12-24,a4e60a3,eco,67.2,0,109.5,0,,,,,8.4,0,,6822.7,44291,"every change of the grade: sign-off's slack +70.75 ps setup, +7.61 ps hold FF; 53.5% starting utilization, 1.28% delay cells at global routing; grade report's shift hold disagrees with sign-off (not used)"
signoff-19,2026-12-24,908876c,sign-off,65.4,0,,,,,,,8.8,0,0,6982.6,41698,"release 2.1 rebuilt from 908876c: every check as in signoff-17 with its figures; lock fails against today's lock (13 files of the 3.0 grade and bench) and passes with the lock of its commit; 104 min"
signoff-20,2026-12-24,54efb0f,sign-off,70.75,0,,,,,,,7.61,0,0,6936.0,45019,"release 3.0, the 1.25 GHz grade, by make signoff from a clean checkout in 35.5 min: SIGNOFF PASS feq_fast (29), record within 2%; every own check, hand-off view and bad input as it must; drop-in frame equal to release 2.1; 73.92 mW, 1.83% drop, 9.5% SLVT; sign-off cell count includes the 728 spare cells"
bench-05,2026-12-24,10208c4,function,,,,,,,,,,,,,,"REVISION 0x31; the bench expects the REVISION of the define FEQ_REVISION that each design file passes, with no default: lock, design and bench pass for feq_fast at 0.800 ns and feq at 0.889 ns (17 of 17 each, 39.0 and 35.7 s of simulation on a loaded machine); with 0x30 expected the registers run fails; bench differs from 54efb0f in REVISION alone"
grade-03,2026-12-24,3ca6ab6,eco,61.2,0,135.1,0,4152.2,0,4563.9,0,8.1,0,,,,"main line build of the 3.1 sources (REVISION only) timed by the grade report with the parasitics read before the constraints: shift hold at FF equals the flow's (+8.1 ps; on the signoff-20 database -16.3 before, +8.43 after, flow +8.4, sign-off +7.6); not signed off"
power-01,2026-12-24,54efb0f,power,,,,,,,,,,,,,,"signoff-20 database and workload (rebuilt, DEF sha256 7525d2ac): 73.917 mW = 31.160 fixed macro powers + 42.757 moved (macro views 21.079, of which clock pins 20.028; clock networks 3.656; sequential 10.686; combinational 7.336); ten macro gates save about 18.45 mW; no bank reaches 0.5 mW; proposed 3.1 goal 57.5 mW against about 55.47 mW expected"
spare-03,2026-12-24,04a5eab,eco,59.7,0,94.7,0,4161.5,0,,,8.7,0,,,,"layout g2 with pclk spare flops (52 clk_dsp, 50 clk_est, 2 pclk; pclk reach 15.28 um, group reach 19.04 um) before the tap fix of 6b9cbfa: clk_est gates tapped on the divider output, insertion 281.3/317.0 ps and clk_est skew 76.2 ps at SS (check-clocks)"
gate-02,2026-12-24,04a5eab,eco,65.6,0,93.3,0,4161.5,0,4557.3,0,8.8,0,,,,"release layout g3 with ten macro clock gates: gated-pin check 12 of 12 and its bad copy fails; gate leads at SS +22.1 to +33.8 ps (3.0 +28.9 to +44.4), macro input hold at FF >= +12.9 ps, enable checks >= +462 ps setup SS and +115 ps hold FF; insertion 246.3/276.9 ps, skew 34.5/45.3 ps, crossing 31.9 ps at SS (check-clocks)"
power-02,2026-12-24,f34e9d0,power,,,,,,,,,,,,,,"release 3.1 layout (build g3, equal to signoff-21): 55.320 mW = 31.160 fixed macro powers + 24.160 moved (macro views 2.756, clock networks 3.438, sequential 10.714, combinational 7.252); gate groups save 13.40 (snapshot write), 2.06 (snapshot read), 2.86 (averager) mW against power-01; glitches not counted, placeholder clock-pin energy"
signoff-21,2026-12-24,f34e9d0,signoff,67.9,0,,,,,,,8.6,0,0,6913.5,39965,"release 3.1 from a clean checkout: SIGNOFF PASS feq_fast at the release bars, 30 passed; power 55.32 mW (goal 57.5); mutants 28/30 and 18/20; faults 3 of 3; DEF sha256 45bf1898 equal to build g3"
bench-06,2026-12-25,7585757,bench,,,,,,,,,,,,,,"locked bench with the one-loop interval: bench_max_spectrum_cycles 2496 (registers run, loop A alone) against 2,400; bench_spectrum_cycles 1591 (workload, both loops)"
bench-07,2026-12-25,4beca5e,bench,,,,,,,,,,,,,,"loop swap with the last tap write: bench_max_spectrum_cycles 2240 at 0.800 and 0.889 ns (bench-06: 2496), workload 1591; aimed_bypass fails at both grades (search starts 1,574 clk_dsp cycles ahead of the swap marker, which now comes 510 cycles earlier)"
interval-01,2026-12-25,2b82683,function,,,,,,,,,,,,,,"spectrum interval test on the RTL of 4beca5e at TAPS 5, 7, 9, 11 and 800/889 ps: INTERVAL 2240 with one loop adapting (A or B alone, SPECTRA 1, 2 and 4, A after B bypassed or held), 1591 with both; swap request to next spectrum 1,711 to 1,723 clk_est cycles; bad copy with the 3.1 schedule fails at 2496 (TAPS 11, 800 ps)"
binread-01,2026-12-25,007ef3d,function,,,,,,,,,,,,,,"bin read test on the RTL of 4beca5e at TAPS 11, 800 ps: six swaps of loop A, every AVG_A read after a swap 0 and every GAIN equal to its later read; reads started after the marker answered up to 535 clk_est cycles after it, held reads 270 to 272; bad copy without the wait for the step fails on the held reads of swaps 2, 4 and 6"
signoff-22,2026-12-25,a451e86,signoff,37.3,0,,,,,,,8.2,0,0,6913.4,39991,"release 3.2 from a clean checkout: SIGNOFF FAIL at the release bars, 26 passed, bench, gatesim, coverage and mutants failing on the locked aimed_bypass run (listed); own checks gates-open and function-standin failed on the listed miss (fixed in a339e59); power 55.32 mW; DEF sha256 51b89b46"
signoff-23,2026-12-25,a339e59,signoff,37.3,0,,,,,,,8.2,0,0,6913.4,39991,"release 3.2 from a clean checkout: SIGNOFF FAIL at the release bars, 26 passed, bench, gatesim, coverage and mutants failing on the listed aimed_bypass run; every own check passed, 74 bad cases failed as they must; stand-in coverage 99.7/99.6%, mutants 93/90%; DEF sha256 51b89b46 equal to signoff-22"
signoff-24,2026-12-25,9950b2b,signoff,37.3,0,,,,,,,8.2,0,0,6913.4,39991,"release 3.2 from a clean checkout: SIGNOFF PASS at the release bars, 30 passed; aimed_bypass passes on the RTL and both netlists (held at 3320, step at 3322); coverage 100/100%, mutants 93/90%; every own check passed, bad cases printed 69 lines ending in as it must; DEF sha256 51b89b46 equal to signoff-22"
