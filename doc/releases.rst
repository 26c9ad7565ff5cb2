Releases
========

Quanzhou-FEQ has been signed off in seven releases. Release 1.0 is the block
at 1.125 GHz, release 1.1 adds the clip counters as an ECO on the routed 1.0
database, release 2.0 is a full-mask revision with the counters in its RTL,
release 2.1 is a metal-only change on the spare cells of release 2.0,
release 3.0 is the 1.25 GHz grade, and release 3.1 is its power revision,
with clock gates on ten macro clock pins, and release 3.2 shortens the loop
of one input. You rebuild a
release from the commit at which it was signed off, with the command that
the release table of the README gives for it.

Rebuilding a release
--------------------

Release 1.0 was rebuilt from a clean checkout of ad93858 while release 2.0
stood on the main line, with SIGNOFF PASS and the figures of signoff-07 (run
signoff-13). Release 2.1 was rebuilt at 908876c while release 3.0 was made,
with the figures of signoff-17 (run signoff-19). Its lock item fails against
today's lock, which holds the 1.25 GHz grade's limits and bench, and passes
with the lock of its commit. At d6a8c23 ``make signoff`` builds and signs off
release 1.0, then builds the clip counter ECO on its database and signs off
release 1.1 (``signoff/feq_clip.toml``). At 908876c it builds and signs off
release 2.0 (``signoff/feq.toml``) with the figures of signoff-12, then makes
the 2.1 edit on its database and signs off release 2.1
(``signoff/feq_gate.toml``). The patches, ECO scripts, configurations and make
targets of releases 1.1 and 2.1 left the main line once their function was in
its sources. Releases 1.0, 1.1 and 2.0 were not rebuilt for release 3.0.

Release 3.2
-----------

Release 3.2 requests the loop's swap with the engine's last coefficient
write, ahead of the realized-gain pass, so that one loop adapting alone gets
a spectrum every 2,240 clk_est cycles instead of 2,496, against the limit of
2,400. The pass runs on beside the swap and the next snapshot, bin reads wait
for the engine's whole step on their macro, so every read still waiting at a
swap request or taken after it returns that swap's words, and STATUS.ADAPT_BUSY
shows a step up to its swap request. REVISION reads 0x32. The latency, the
clocks, the outline, pins, pin order and supply pins, the macro clock gates
and every limit of the grade are those of release 3.1. Release 3.2 is laid
out anew from its RTL.

``make signoff`` from a clean checkout of commit 9950b2b gave SIGNOFF PASS
for ``feq_fast`` at the release bars, passed every check of the project's own
and built and checked every hand-off view (run signoff-24). Every run of the
locked testbench passed on the RTL and on both netlists. In ``aimed_bypass``
a bypass set at offset 3,320 of the snapshot held the loop and one set at
3,322 let the step run, as in release 3.1, although the loop swap marker now
comes at 4,374 instead of 4,884. Coverage was 100% of lines and branches, and
the bench caught 28 of 30 mutants (93%) and 18 of 20 in control logic (90%).
The final DEF is that of run signoff-22 (sha256 51b89b46).

Figures of release 3.2 against release 3.1:

================================ ================== ==================
Figure                           3.1 (signoff-21)   3.2 (signoff-24)
================================ ================== ==================
Spectrum interval, one loop      2,496 (missed)     2,240
Spectrum interval, both loops    1,591              1,591
Setup, worst (func SS)           +67.9 ps           +37.3 ps
Hold FF                          +8.6 ps            +8.2 ps
Insertion clk_dsp, clk_est (SS)  246.3, 276.9 ps    231.7, 271.2 ps
Skew clk_dsp, clk_est (SS)       34.5, 45.3 ps      42.2, 45.2 ps
Skew across the crossing (SS)    31.9 ps            38.5 ps
Workload power at TT             55.32 mW           55.32 mW
Cells in synthesis               39,965             39,991
================================ ================== ==================

The worst setup path is still a converter input (``conv_b_data[14]`` to
``u_fir_b.sample[14]``), whose hold chain of five delay cells takes 432 ps at
SS. The clk_dsp insertion of the new layout is 14.6 ps shorter, which the
converter inputs lose against their fixed external delay.

Open items of release 3.2:

- The interval of one loop is 35 frames of 128 clk_dsp cycles, because each
  capture starts on a frame boundary. A step one frame longer would give
  2,304 cycles, and three frames longer 2,432, which misses the limit
  (reasoning, run interval-01).
- The open items of release 3.1 below stand, apart from the interval.

Release 3.1
-----------

Release 3.1 is the power revision of the 1.25 GHz grade. It puts a clock
gate in front of ten of the twelve macro clock pins: the write clocks of the
four snapshot macros on clk_dsp, and their read clocks and the clocks of the
two average macros on clk_est. It keeps the function of release 3.0 cycle for
cycle, the latency of 37 samples, the clocks, the outline, pins, pin order and
supply pins, and every limit of the grade, and STATUS[31:24] REVISION reads
0x31. ``make signoff`` from a clean checkout of commit f34e9d0 gave SIGNOFF
PASS for ``feq_fast`` at the release bars, with the workload power goal of at
most 57.5 mW, passed every check of the project's own and built and checked
every hand-off view (run signoff-21). The testbench is the locked one of
release 3.0, with the expected REVISION taken from the design file.

- Each gate's enable is one register on the gate's own clock, set one cycle
  ahead from the state that schedules the access. The snapshot read enable is
  split per macro, the averager gates are open by structure from the clk_est
  reset to the end of the clear, and GATE_OFF holds every gate open. RTL
  assertions, three fault copies that sign-off plants, runs with each gate
  group held open (``make gates-open``) and the workload activity check cover
  the gates.
- The clock head finds the divider and the unit gates by name, and the tree
  stage taps each macro gate on a buffered tree net where its macro's buffer
  would be tapped (run gate-02). The gated-pin check holds the final layout to
  the gates.
- Two spare groups near the pclk registers clock a spare flop from pclk
  (run spare-03).
- The workload takes 55.32 mW at TT: the fixed macro powers of 31.16 mW and
  24.16 mW that the design moves, 18.60 mW below release 3.0 (run power-02).
  The saving rests on the kit's placeholder clock-pin energy.

Figures of release 3.1 against release 3.0:

================================ ================== ==================
Figure                           3.0 (signoff-20)   3.1 (signoff-21)
================================ ================== ==================
Setup, worst (func SS)           +70.7 ps           +67.9 ps
Hold FF                          +7.6 ps            +8.6 ps
Insertion clk_dsp, clk_est (SS)  246.8, 293.9 ps    246.3, 276.9 ps
Skew clk_dsp, clk_est (SS)       47.0, 66.0 ps      34.5, 45.3 ps
Skew across the crossing (SS)    40.2 ps            31.9 ps
Gated macro lead (SS)            +28.9 to +44.4 ps  +22.1 to +33.8 ps
Workload power at TT             73.92 mW           55.32 mW
Fixed and moved parts            31.16, 42.76 mW    31.16, 24.16 mW
Cells in synthesis               40,283             39,965
================================ ================== ==================

Open items of release 3.1:

- The gated macros come 22 to 34 ps ahead of their registers at SS, not the
  40 ps of the plan, because the clk_est gates stand on the earliest buffered
  net at the head. The hold at their inputs is met (run gate-02).
- A copy of the averager gate fault that misses an adapted word passes the
  reset_gated and workload runs when the assertions are off, so the stale-gain
  case rests on the assertion and on the resets and reset_taps runs.
- Mutant 97 of the new draw (the clk_est reset value of ``acknowledge`` in
  ``feq_cdc`` inverted) survives. Its change is argued, not proved, to show
  nowhere: from each clk_est reset the mutated flag follows ``est_closed``
  exactly until both clear on the first edge that sees the request low, and
  the pclk side reads the two only through equal synchronizers, where the
  closed level already ends the access.
- The averager pins pass only 12 and 13 edges under the activity check's
  bound, and a workload with back-to-back bin reads could break it.
- ``make gates-open`` takes about 6 minutes, so it runs in ``make signoff``
  and only its bad case in ``make ci``. Sign-off's faults check copies the
  project for each fault and adds about 20 minutes to a run.

Release 3.0
-----------

Release 3.0 is the 1.25 GHz grade for converters at 5.0 GS/s (clk_dsp
0.800 ns, clk_est 1.600 ns). It keeps the function of release 2.1 cycle for
cycle, the latency of 37 samples, and the outline, pins, pin order and
supply pins of release 2.1, so the top can take it in place of 2.1, and
STATUS[31:24] REVISION reads 0x30. ``make signoff`` from a clean checkout
gave SIGNOFF PASS for ``feq_fast`` at the release bars, passed every check of
the project's own and built and checked every hand-off view (run signoff-20,
recorded in ``runs/signoff-20.rst``). The testbench is the one of commit
7dbf51c and is locked. Release 2.1 stays the 1.125 GHz grade and rebuilds
from its commit.

.. image:: ../runs/signoff-20.png
   :width: 480

The picture shows the routed layout of release 3.0 (run signoff-20).

The grade-01 analysis of the 1.125 GHz database timed at 0.800 ns missed
setup by 128.3 ps at SS in the FFT multipliers, the adaptation engine, the
converter inputs and the first multiplier stage of the FIRs. Built at
0.800 ns, with the changes below, it closes with +70.7 ps.

- Synthesis at the grade's clock alone brings the FFT's products from -128.3
  ps to about +145 ps at placement, since the -128.3 ps came from a netlist
  built for 0.889 ns (run grade-02). A compressor tree with a prefix adder
  was tried there, took 161.5 um2 and gained nothing, and was left out (run
  place-04). The FFT's RTL is unchanged.
- The adaptation engine adds its tap synthesis sums and the response in two
  halves with the lower half's carries registered, and decodes the
  trapezoid weights one stage ahead: sum to response gains about 197 ps
  at placement for 10.4 um2 (run place-05).
- The FIR's multiplier moves adder levels from its first two stages into the
  sum stage, and the pre-add is split above bit 7, so every FIR stage keeps
  at least +74.4 ps at placement, for 126.3 um2 less (run place-06). No
  per-phase copy of the taps was needed.
- Each converter input loses the hold repair's delay cells and gets a chain
  of its own between its buffer and the reset gate, sized to 15 ps of hold at
  both corners and then grown while setup at SS keeps 50 ps (run route-03).
  The group goes from +9.5 to +67 to +71 ps of setup with +44 ps of hold at
  FF, +68 ps at TT and +110 ps at SS.
- The grid gains M5 straps at half the core pitch over every macro: the
  drop falls from 2.95% to 1.83% with the M7 pins and feed points of release
  2.0 (run route-04).
- Every signal pin stands where release 2.0 has it (``flow/feq_pins.tsv``),
  and ``make check-dropin`` holds the abstract's outline, pins, pin order and
  supply pins to release 2.1's, with a copy with one pin moved that it must
  fail.
- Each spare group has a delay cell (HB4xp67), and the 52 groups stand on an
  18.24 x 17.10 um grid, so every register lies within 17.4 um of one. Each
  channelizer output carries exactly one delay cell sized at FF.
- ``DSP_PERIOD_PS`` is 800 by default, ``make signoff`` signs off
  ``signoff/feq_fast.toml``, and ``signoff/feq.toml`` keeps the bench at
  0.889 ns (``make bench-main``).

Figures of release 3.0 against release 2.1:

================================ ================== ==================
Figure                           2.1 (signoff-17)   3.0 (signoff-20)
================================ ================== ==================
clk_dsp period                   0.889 ns           0.800 ns
Setup, worst (func SS)           +65.4 ps           +70.7 ps
Hold SS, TT, FF                  +31.1, +17.2,      +28.2, +16.7,
                                 +8.8 ps            +7.6 ps
Hold at TT, own script           +17.4 ps           +17.7 ps
Insertion clk_dsp, clk_est (SS)  247.6, 295.7 ps    246.8, 293.9 ps
Skew clk_dsp, clk_est (SS)       39.4, 66.4 ps      47.0, 66.0 ps
Skew across the crossing (SS)    44.0 ps            40.2 ps
Worst slew (SS)                  259.1 ps           263.9 ps
Hold buffers                     1.87%              1.67%
SLVT share                       6.7%               9.5%
IR drop (VDD)                    2.66%              1.83%
Power, workload at TT            66.310 mW          73.917 mW
Cells in synthesis               41,698 (patch)     40,283
Wire length                      252,337 um         260,820 um
Spare cells                      481                728
Scan chains                      16, at most 512    16, at most 513
Coverage, lines and branches     100%, 100%         100%, 100%
Mutants, all and control         90%, 90%           90%, 90%
================================ ================== ==================

The worst setup path is a converter input, and the worst hold at FF is a
scan hop between FIR registers, 0.5 ps under release 1.0's +8.1 ps and
above the grade's +5 ps aim.

The targets in the README are those of this release. The macros have
typical-corner views only. The constraints derate them by the kit's own
spread between corners (1.63 late at SS, 0.66 early at FF), but any figure on
a macro path is still an estimate. Power and IR drop use the workload run's
activity and the specification's macro powers at 0.800 ns (4.45 mW a
snapshot macro, 3.34 mW each other macro). The drop is fed where the top's
supply straps are assumed to cross the block's M7 pins, over every second
M6 strap of each net, and the top must land its straps there
(``doc/integration.rst``). The spare cells are counted apart from the design
in every figure of the project's own checks.

Still open in release 3.0:

- The FIR and the engine hold other register contents than before, so the
  new RTL is not proved equal to the old: an equivalence check of the old
  RTL against the new netlists and a sequential proof of the engine ended
  undecided. The locked bench, the model tests and the four-state runs stand
  in. The new RTL is proved equal to its own netlists.
- Survivors 20 and 21 are caught by the probe top and the RTL assertions, not
  by the bench that sign-off runs. Survivors 25, 98 and 103 keep their
  arguments, with their proofs undecided (run proofs-01). Mutant 91 survived
  the function checks of runs place-05 and place-06, where its proof ran out
  of time, and was proved equivalent in signoff-20.
- The probe top has not been simulated on the netlists, and scan capture is
  not simulated.
- The first access after a reset, the swap and bypass edges and the edge
  from which GATE_OFF acts rest on simulation without delays.
- The bench's time leaves room for a machine only about twice as slow (run
  bench-04).
- Four fault copies are caught by one run each. The copies of the FIR and the
  engine were written again for the new RTL and each fails its run at 0.800
  ns.
- The grade timing report's shift hold at FF disagrees with the flow's and
  sign-off's (run route-05), so its shift figures are not used. Closed since
  by run grade-03: the report read the parasitics after the constraints.
- The macros have typical views only, so macro-path figures, power and drop
  are estimates.
- ``signoff/pending`` and ``tb/pending`` are empty: nothing failed.

Release 2.1
-----------

Release 2.1 rebuilds from commit 908876c, and the commands in this section
are those of that commit.

Release 2.1 is the first metal-only change on the 2.0 base layers. Every
cell of release 2.0 keeps its master, place and orientation; the change is
in the connections and in wires and vias on M1 to M6:

- CTRL[19] GATE_OFF (read-write, 0 after reset, cleared by ``rst_dsp_n``,
  kept by ``presetn`` alone) holds open the clock gates of the FFT and of
  the adaptation engine from the clk_est edge after the one that executes
  the write. STATUS[31:24] REVISION reads 0x21; it reads 0 in every earlier
  release (``doc/interface.rst``).
- GATE_OFF covers both gates because the 2.0 bench, on copies of the 2.0 RTL
  with each gate's enable held at 1, gave results identical to the unchanged
  RTL in all twelve runs (``make forced-open``, run forced-01).
- The RTL, model and bench changes are the patch ``eco/gate.patch``
  (generated by ``scripts/make_gate_patch.sh``), which make applies to a
  copy of the 2.0 sources and synthesizes with the 2.0 script. ``make
  gate-edit`` reports the difference from the 2.0 netlist: one register
  added and five endpoints that change function.
- ``make gate-eco`` finds the nets of the edit by function in the routed 2.0
  netlist, maps the edit onto the nearest free spare cells (one flop and
  eleven gates from groups c3r0 to c3r2, c0r1 and c0r2), stitches the
  GATE_OFF flop into scan chain 1 (512 flops), and routes the 32 changed
  nets in a session of their own with every other net held, keeping each
  changed net's own wires and closing the free M7 stretches. The change
  list is ``build/feq/gate/eco/changes.tsv``, and the spare cell list of the
  hand-off marks the used cells and counts what is left by master and group
  (``doc/specification.rst``, ``runs/gate-01.rst``).

.. image:: ../runs/gate-01.png
   :width: 480

The picture shows the twelve spare cells used and the 32 nets routed again.
Figures of release 2.1 against 2.0, both from the release run signoff-17:

================================ ================== ==================
Figure                           2.0                2.1
================================ ================== ==================
Setup, worst (func SS)           +65.4 ps           +65.4 ps
Hold SS, TT, FF                  +31.1, +17.2,      +31.1, +17.2,
                                 +8.8 ps            +8.8 ps
Hold at TT, own script           +17.4 ps           +17.4 ps
Insertion clk_dsp, clk_est (SS)  247.6, 295.6 ps    247.6, 295.7 ps
Skew clk_dsp, clk_est (SS)       39.4, 66.3 ps      39.4, 66.4 ps
Skew across the crossing (SS)    44.0 ps            44.0 ps
Worst slew (SS)                  259.1 ps           259.1 ps
IR drop (VDD)                    2.66%              2.66%
Power, workload at TT            66.309 mW          66.310 mW
Power with GATE_OFF at 1         none               73.86 mW, estimate
Cells added, removed, resized,   none               0, 0, 0, 0
moved
Nets rerouted                    none               32 (goal: at most 32)
Wire length                      252,017 um         252,337 um
Scan chains                      16, at most 511    16, at most 512
                                 flops              flops
Coverage, lines and branches     100%, 100%         100%, 100%
Mutants, all and control         90%, 85%           90%, 90%
================================ ================== ==================

The paths that the edit does not touch keep their figures. The edit adds no
cell and no clock sink (the GATE_OFF flop was already on its clock leaf), so
what moves comes from the 32 nets' wires: 320 um more wire, 0.001 mW more
power, and clock figures within 0.2 ps through the coupling of the new wires
in extraction. The flow's routed timing of 2.1 equals that of 2.0 at every
mode and corner to 0.1 ps, and the abstract and pins equal release 2.0's
(``make gate-abstract``). The new paths (``make gate-new-paths``) have worst
setup +265.7 ps at SS, hold +18.4 ps at FF (the scan hop out of the GATE_OFF
flop), clock gating hold +185.0 ps at FF and slew 115.2 ps at SS, so no
spare buffer was needed (runs gate-01 and signoff-17). With GATE_OFF held at
1 the workload's power is an estimate from the same workload run with the
gates open (``make gate-power-open``): the FFT, the engine and their macros
see every clk_est edge (``runs/signoff-16.rst``). The mutant figures of
2.1 are those of a release run, which leaves the second bench out.

Still open in release 2.1:

- Survivors 20 and 21 of release 2.0 are caught by the second bench
  ``feq_gate_tb`` (20 by ``gate_edges``, 21 by ``gate_registers``), and by
  the RTL assertions in the four-state simulator, but a release run of
  ``signoff`` leaves the second bench out, so at the release bars both
  survive again. Survivors 25, 98 and 103 keep their arguments
  (``doc/verification.rst``).
- The bench checks the clk_est edge from which GATE_OFF acts (E+1) only in
  simulation without delays.
- After each ``rst_dsp_n`` the bench's first access was refused, so the case
  of a first write served right after that reset was not reached.
- The interface says that the gates pass clocks in scan shift whatever
  GATE_OFF holds; no simulation shows it.
- The ECO's branch that keeps an old hop's hold delay in one of the two new
  hops was not exercised, since the chosen hop had no delay cell.
- Power with GATE_OFF at 1 is an estimate, not a sign-off figure.
- Synthesis of the patch redraws logic across the design (41,706 cells
  against 41,933 with the macros), so ``make gate-edit`` matches cones on
  random patterns; the edit's equivalence with the patched synthesis rests
  on sign-off's ``equiv``.
- The GATE_OFF register keeps its spare name, ``spare_c3r1_flop1``, in the
  netlist and the scan chain description.
- For the next base-layer revision: 50 outputs carry a second delay cell from
  the hold repair at global routing, and the farthest register from a spare
  group lies 27.46 um from it, since grid points that fell on a macro were
  dropped rather than moved to the nearest free site.

Release 2.0
-----------

Release 2.0 is a full-mask revision. It keeps the outline, the pin edges, the
macros and their places, the clocks, the modes and every locked limit, and
changes what release 1.x could not change without new base layers:

- The clip counters of release 1.1 (CLIP_CNT at 0x024) are part of the RTL,
  with the clk_dsp edge of a write's subtraction stated in
  ``doc/interface.rst`` and checked by the testbench against its neighbours.
  The RTL is frozen for release 2.0 at commit 69ef117.
- The snapshot takes the bus stage, so the output registers drive only the
  pins. Its windows hold the same output cycles as before.
- The 98 output registers stand in two regions at the east edge, derived by
  query from the macros and rows, each 4.5 um or less from its pin, with one
  output buffer beside each pin and the hold delay ahead of it
  (``runs/output-01.rst``, ``runs/output-03.rst``).
- 37 groups of 13 spare cells (481 cells, 65.3 um2) stand on a 20.52 um grid
  and in the east column, fixed before placement, with their flops on clock
  leaves of their area's domain (``runs/spare-01.rst``).

.. image:: ../runs/signoff-12-plan.png
   :width: 480

The picture above shows the output regions at the east edge and the spare
groups over the macros. Figures against the earlier releases:

=============================== ================== ================== ==================
Figure                          1.0 (signoff-07)   1.1 (signoff-10)   2.0 (signoff-12)
=============================== ================== ================== ==================
Setup, worst (func SS)          +101.0 ps          +22.8 ps           +65.4 ps
Hold SS, TT, FF                 +30.5, +15.8,      +19.2, +9.5,       +31.1, +17.2,
                                +8.1 ps            +2.7 ps            +8.8 ps
Hold at TT, own script          +12.4 ps           +12.0 ps           +17.4 ps
Hold buffers, clk_dsp, clk_est, 55.01, 6.65, 3.37, 55.01, 6.65, 3.37, 77.48, 6.49, 4.81,
pclk, scan hops (um2)           27.02              27.02              40.24
Hold buffers, share             1.36%              1.34%              1.87%
Insertion clk_dsp, clk_est (SS) 236.7, 288.8 ps    243.6, 288.8 ps    247.6, 295.6 ps
Skew clk_dsp, clk_est (SS)      36.3, 60.2 ps      41.8, 60.2 ps      39.4, 66.3 ps
Skew across the crossing (SS)   46.5 ps            46.4 ps            44.0 ps
Port register skew, clk_dsp     3.2 ps             8.3 ps             4.3 ps
(SS)
Worst slew (SS)                 286 ps, at a       286.2 ps, at a     259.1 ps, inside;
                                channelizer pin    channelizer pin    36.1 ps at the pins
SLVT share                      6.5%               6.5%               6.7%
IR drop (VDD)                   2.66%              2.66%              2.66%
Power, workload at TT           65.9 mW            66.1 mW            66.3 mW
Cells in synthesis              41,207             41,941             41,925
Cells routed                    44,871             45,523             45,814
Spare cells                     none               none               481, 65.3 um2
Utilization, start and final    53.6%, 58.3%       53.6%, 58.8%       54.1%, 59.1%
Coverage, lines and branches    100%, 100%         100%, 100%         100%, 100%
Mutants, all and control        86.7%, 85%         90%, 90%           90%, 85%
=============================== ================== ================== ==================

The 1.1 figures come from signoff-10 on its ECO database. The worst setup path
of release 2.0 is a converter input (``conv_b_data[29]``), and the worst hold
at FF a scan hop between two output registers. The release 1.1 counter loop,
which set its setup figure, now has its whole period in a free placement.

Still open in release 2.0:

- Six mutants survive (90% and 85% caught, above the bars). The five
  survivors of release 1.1 and one more (91) have no test that catches them.
  Each was applied by hand to a copy of the RTL and every run still passed,
  and ``doc/verification.rst`` gives the argument why no port sequence can
  show it. These are arguments from the RTL, not proofs.
- Only the two aimed CLIP_CNT writes check the subtraction edge, and they
  rely on simulation without delays. Every other write accepts a subtraction
  on any edge.
- 50 outputs carry a second delay cell that the hold repair at global routing
  added ahead of the inverter, since the flow times both corners in one
  session and reads these outputs about 15 ps worse at FF than sign-off.
  Sign-off leaves every output 36.8 ps of hold at FF, so they are padded
  by about 30 ps more than they need.
- The farthest register from a spare group lies 27.46 um from it, in the gap
  between ``u_avg_a`` and the pin channel of ``u_fft_ram0``, beyond the 20 um
  grid.
- Sign-off's own size and utilization figures count the spare cells with the
  design, since the command cannot set named cells apart. The project's checks
  count them apart.
- The macros have typical views only, so their timing at SS and FF, and the
  figures that rest on it, are estimates.
- Scan is checked by shifting every chain of the routed netlist. Capture is
  not simulated, and there is no test pattern set.
- The timing views carry the OCV derate on their check arcs only, so the top
  must apply its own 5% to the block's delay arcs, and they leave out the
  exceptions with ``-through`` or ``-to``.
- The decap capacitance is an estimate from the input capacitance of an
  inverter finger.
- ``signoff/pending`` is empty: nothing failed.

Releases 1.0 and 1.1
--------------------

Release 1.0 is the first signed-off build of the block, at commit ad93858
(run signoff-07). Release 1.1 adds the clip counters (CLIP_CNT at 0x024) as
a functional ECO on the routed 1.0 database and is signed off at commit
d6a8c23 (run signoff-10, ``signoff/feq_clip.toml``). Their figures stand
beside those of release 2.0 in `Release 2.0`_, and `Rebuilding a release`_
tells how each is built.

Die and RTL freeze
------------------

The die is 166.32 x 105.84 um (17,603 um2), with a core of 164.16 x 102.6 um,
which gives the 54% starting utilization, within the locked goal of
17,604 um2. The RTL of release 1.0 was frozen at commit ff1c299. The RTL of
release 2.0 is frozen at commit 69ef117, where the clip counters joined the
sources and the snapshot moved to the bus stage. A later RTL change needs a
reason from a report, a review or a failing test. Release 2.1 changed the
2.0 sources only through the patch ``eco/gate.patch``, applied to a copy at
908876c. The main line took the 2.1 function into its own RTL with
REVISION 0x30 (commit 42e2310), as the first step of release 3.0. Release 3.0
changed the RTL of the FIR and the adaptation engine for the faster clock
(commits dd98409 and 187ec9c), each for a miss in a timing report, with the
same function cycle for cycle and the same outline.

Hand-off views
--------------

``make signoff`` builds the signed-off database in ``build/feq/eco/results``,
and ``make handoff`` writes the views for chip integration into
``build/feq/handoff``:

=============================== ===============================================
View                            Files
=============================== ===============================================
Layout                          ``feq.gds``
Abstract                        ``feq.lef``, with every third M7 track open for
                                the top
Netlist                         ``feq.v``
Constraints, one per mode       ``feq_func.sdc``, ``feq_shift.sdc``, standalone
Timing views                    ``feq_func_{slow,typical,fast}.lib``,
                                ``feq_shift_{slow,typical,fast}.lib``
Parasitics                      ``feq_{slow,typical,fast}.spef``
Scan chains                     ``feq_scan_chains.txt``
Spare cells                     ``feq_spares.txt``
=============================== ===============================================

The views follow the clk_dsp period of the build (``DSP_PERIOD_PS``), so those
of release 3.0 are at 0.800 ns. Release 3.0 keeps the outline, pins, pin order
and supply pins of releases 2.0 and 2.1, and the top takes again every other
view, with the clocks, power and timing of the faster grade
(``doc/integration.rst``). At 908876c the views of release 2.1 are built in
``build/feq/gate/handoff``. Each view is checked when it is built: the
abstract against the layout, the constraints by a plain timer session against
sign-off's worst setup and hold in both modes at every corner (within 5 ps),
the timing views against the flat netlist on named port arcs (within 3 ps),
the scan chain description by the shift simulation of the routed netlist,
which reads it, and the spare cell list against the layout. Each check is also
shown failing on a bad input. Every view of release 2.0 replaces that of
release 1.x, and the channelizer pins have moved (``doc/integration.rst``).

Other make targets
------------------

The README lists the targets that you use most. The main line also has the
later steps of the flow and the targets of single checks, most of them added
for release 3.0:

========================= ==========================================================
Command                   What it does
========================= ==========================================================
``make cts``, ``grt``,    the clock trees, global and detailed routing with the
``route``, ``final``      decap, fill and GDS
``make eco``              the routed timing of both modes at every corner, the ECO
                          stage on the routed database and the routed timing again
``make report-outputs``   the channelizer output report: register-to-pin distance,
                          the cells on the path and the slew at SS of every pin
``make route-picture``,   the layout picture, and the picture of the output regions
``plan-picture``,         and the spare cells over the macros; ``readme-picture``
``readme-picture``        draws the layout as a JPEG of 800 px for the README
``make probe-bench``,     the twelve runs under the probe top ``tb/feq_gate_tb.sv``
``probe-bench-bad``       on the RTL, and the copies with survivors 20 and 21,
                          which must fail
``make grade``            the routed database timed at 800 and 889 ps in both
                          modes at SS and FF, by group of paths, with its bad cases
``make grade-place``      the placed database timed at ``DSP_PERIOD_PS`` by group,
                          with ideal clocks and placement parasitics
``make check-dropin``,    the abstract's outline, pins, pin order and supply pins
``check-dropin-bad``      against release 2.1's, and a copy with one pin moved,
                          which the check must fail
``make bench-1000``       sign-off's bench at 1.000 ns, from a copy of
                          ``design.json`` in the build folder
``make gatesim-grade``    sign-off's gate simulation at 0.800 ns on the synthesized
                          and final netlists of the build, which the release run
                          of ``feq_fast`` makes too
``make fault-copies``,    every fault copy of ``tests/cases/faults.txt`` against
``fault-copies-bad``      its run at 0.800 ns, and a copy that changes only a
                          comment, which the check must refuse
``make reset-copies-bad`` the copies with the clk_est reset four cycles longer and
                          two shorter, which ``resets`` must fail at both periods
``make prove-mutants``    equivalence proofs of survivors 25, 98 and 103 from
                          reset, each within its budget; it fails while any is
                          undecided
========================= ==========================================================
