Verification
============

``feq`` is verified against a bit-exact reference model in Python and a
self-checking top-level testbench that drives only the ports. The testbench
was written from ``doc/specification.rst`` and ``doc/interface.rst``. It runs in
Verilator under the sign-off command, and every run also passes in the
four-state simulator. Short scripts cover what the testbench cannot: the
power-on run from unknown state, the scan shift of a stitched netlist against
its chain description and the pin-to-pin latency. Further checks hold the
hand-off constraints and timing views to sign-off.

Reference model
---------------

``model/feq_model.py`` computes everything that the specification defines
exactly: the cosine table, the filter with its rounding and saturation, Booth
recoding, snapshot packing, the transform, the real-input split and bin power,
the averager, band decisions, gain steps and clamps, tap synthesis and the
realized gains. ``model/test_model.py`` checks it against floating-point
references (direct convolution, a float FFT and split, a float cosine sum),
against closed forms (identity and bypass, a tone on its bin, the power bound)
and on the loop as a whole (flat input at the target holds, a tilted input
moves toward it). Run it with::

   python3 model/test_model.py

It printed ``21 passed, 0 failed`` at commit 19bbb1e, and its 25 checks
passed on the sources of release 3.0 (run place-05). To see that its checks
fail, break the model on purpose with ``--mutate fir-rounding``,
``twiddle-sign``, ``snapshot-start`` or ``booth-neg`` (``twiddle-sign`` gave
``19 passed, 2 failed``).

Expected data
~~~~~~~~~~~~~

All expected data is generated, never edited by hand:

- ``model/gen_cases.py`` writes the filter and loop cases described in
  ``tests/cases/README.rst``. They are committed for seven taps and check the
  model itself, so the testbench does not read them. ``test_model.py``
  regenerates them and fails if a committed file differs.
- ``model/gen_bench_cases.py`` writes the files that the testbench reads,
  ``tests/cases/tb_NAME_tN.hex`` for N = 5, 7, 9 and 11. Each loop case holds
  the periodic stimulus of both inputs, the settings, and for every step the
  taps, the gains and the bin powers that the model gives. The alternate
  stimulus of A and the results it gives are appended to the workload case.
  The ``fir`` case holds random samples and the outputs of a few tap sets.
  The ``spectra`` case holds two pairs of full-scale periodic stimuli and
  the power of every bin of each with the identity taps, which the
  ``averaging`` run compares with all 256 averages of both inputs.

``make check-cases`` regenerates the ``tb_`` files into the build folder and
fails if any committed file differs, is missing or is no longer generated.
CI runs it, and ``make check-cases-bad`` shows it failing on a copy with one
word changed.

Testbench
---------

The testbench is locked at commit 7dbf51c: ``tb/*.sv``, ``tb/*.svh`` and
``tests/cases/tb_*.hex`` stay byte-identical to that commit, and every RTL
change of the 1.25 GHz grade came after the lock. A change that would alter a
cycle count that the testbench sees is therefore not open to the design.

``tb/feq_tb.sv`` instantiates ``feq`` once and drives clk_dsp at the period
that sign-off gives it (``+period_ns``, the first clock of ``design.json`` or
``design_fast.json``), pclk and the two resets. pclk runs at the first period
from 10 ns up, in whole ps, that shares no factor with the clk_dsp period:
10 ns at 0.889 ns, and 10.001 ns at 0.800 ns and 1.000 ns, where exactly 10 ns
would hold pclk at one or two phases of clk_dsp. Its phase therefore steps
through every ps of the clk_dsp cycle. Its parts are:

======================== ===============================================================
File                     Content
======================== ===============================================================
``feq_tb_outputs.svh``   converter stimulus (random or periodic) and the output checker
``feq_tb_apb.svh``       APB master and the interface assertions
``feq_tb_control.svh``   register steps shared by the runs: CTRL, taps, swaps, loops
``feq_tb_clip.svh``      the clip scoreboard (see `Clip counters`_)
``feq_tb_runs.svh``      the runs
``feq_tb_gate.svh``      GATE_OFF and REVISION steps, folded into four of the runs
======================== ===============================================================

The output checker judges every output cycle of both inputs from the first
clk_dsp edge after reset. It keeps its own history of the accepted samples
and computes each channelizer word with the bank and bypass state that it
expects, so every sample is compared exactly. A ``chan_x_swap`` marker must
match a swap or a bypass change that the bench expects, and the data of that
cycle must be the first computed with the new response. While ``rst_dsp_n``
is held, data and markers must be 0. Before any run starts, the bench checks
its own filter arithmetic against the ``tb_fir`` case of every tap count. The
tap count of the design is found from the centre-tap delay of the identity
response after reset, and the loop case of that count is loaded.

The APB master asserts that ``apb_pready`` is high for exactly one cycle and
only in the access phase, that ``apb_pslverr`` comes only with it, that
neither is unknown after reset, and that a refused read returns 0. Every run
has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Every wait of the testbench is counted in the clock whose events it waits
for, or ends on the event itself, so the same runs pass at any clk_dsp period
from ``+period_ns`` alone. They are run at 0.800, 0.889 and 1.000 ns. The
watchdog counts clk_dsp cycles. Polls of STATUS, SPECTRA_CNT and ID end after
a bound in clk_est cycles, and ``apb_pready`` is awaited for 10 pclk cycles
and 2,200 clk_est cycles. A write that must execute on a known clk_est edge E
raises its request on a pclk edge at least 0.1 ns from every clk_dsp edge with
the handshake idle, and takes E from the interface's rule. The power-up reset
holds ``rst_dsp_n`` for 24 clk_dsp cycles and ``presetn`` for at least 4 pclk
cycles, each counted in its own clock.

Runs
~~~~

Select a run with ``+test=NAME``. ``design.json`` lists the twelve runs.
Sign-off's bench (``signoff run signoff/feq_fast.toml --only design,bench -j
4`` at 0.800 ns, ``signoff/feq.toml`` at 0.889 ns, and a configuration of
the same files at 1.000 ns) gave these times on a shared machine, within the
40 s of the bench (run bench-04):

================ ======================== ========================
Run              Time, s                  Simulated, us
                 0.800 / 0.889 / 1.000 ns 0.800 / 0.889 / 1.000 ns
================ ======================== ========================
``workload``     0.90 / 0.86 / 1.01       72 / 78 / 85
``bypass``       0.74 / 0.43 / 0.61       39 / 39 / 40
``resets``       1.41 / 1.33 / 2.18       108 / 113 / 120
``reset_gated``  0.87 / 1.26 / 1.08       76 / 82 / 89
``reset_taps``   3.19 / 2.47 / 3.25       200 / 219 / 243
``swap_order``   1.55 / 1.15 / 2.04       100 / 108 / 120
``clamp``        2.36 / 1.93 / 4.74       167 / 184 / 205
``registers``    1.75 / 1.76 / 2.65       164 / 179 / 199
``loop_hold``    0.96 / 1.45 / 1.65       86 / 94 / 104
``averaging``    2.59 / 1.21 / 1.57       124 / 131 / 145
``saturation``   2.44 / 2.15 / 2.64       182 / 199 / 222
``aimed_bypass`` 1.23 / 1.24 / 1.66       74 / 80 / 94
all twelve       20.0 / 17.2 / 25.1       1,394 / 1,507 / 1,665
================ ======================== ========================

The GATE_OFF steps and the reset cases of release 2.1 added about 20% to the
simulated time of the twelve runs (1,391 us against 1,161 us in run bench-02).
Holding the loop while ``swap_order`` reads its averages adds 17.8 us to that
run at 0.889 ns, and the first-access cases of ``resets`` add 5.7 us. Times
on the shared machine vary by up to a factor of 1.9 between runs of the same
bench (``clamp`` took 3.3 s and 6.2 s in bench-02), so the margin is smaller
than it looks.
The clip counter checks in four of the runs are given under `Clip
counters`_, and the GATE_OFF steps under `GATE_OFF and REVISION`_.

================ =============================== ======================================== ==============
Run              Drives                          Checks                                   Design review
================ =============================== ======================================== ==============
``workload``     both loops on the periodic      every output cycle, the taps of each     DR-07
                 workload for four steps each    loop swap, bins read while the loops
                                                 run, then taps, gains, averages and
                                                 counters once held; prints
                                                 ``FIGURE spectrum_cycles``
``bypass``       bypass changes in mid-stream    no sample dropped or repeated at any     DR-06, SR-4
                 on both inputs, swaps while     change, markers at both transitions and
                 bypassed, tap sets covering     none for a bypassed swap, SWAP_CNT
                 every Booth digit pattern,
                 saturating taps
``resets``       each reset alone during reads   refusal with ``apb_pslverr``, no replay  DR-01, DR-04,
                 and writes, after odd and even  or phantom access, reset values, the     SR-2, MO-02
                 access counts, 16-cycle pulses, first access after release, a cancelled
                 an access in the first pclk     bin read; the first write served after
                 cycle after release; the same   each reset against the interface's
                 TARGET write repeated after     edge; GATE_OFF cleared by ``rst_dsp_n``
                 each reset until served; each   and kept by ``presetn``
                 reset with GATE_OFF set in
                 traffic
``reset_gated``  ``rst_dsp_n`` during a          loop control idle and every register at  DR-02, MO-02
                 transform, during a step and    its reset value, gains and averages
                 with both clocks gated off;     cleared, loops correct after restart;
                 aimed GATE_OFF writes with      CTRL after each aimed write
                 both units idle, at six phases
                 of pclk, and across
                 ``rst_dsp_n``
``reset_taps``   ``rst_dsp_n`` in mid-traffic;   cleared gains and averages, the first    DR-05, MO-04
                 one workload sequence four      taps after the reset; every completed
                 times from a reset: GATE_OFF    access and every output cycle of each
                 at 0, at 1, and written in      sequence equal the first sequence's,
                 mid-transform and mid-step      and the comparison is shown finding one
                 both ways                       flipped read and one flipped output
                                                 cycle
``swap_order``   loop A, four spectra a step,    averages of odd bins after two spectra   DR-07
                 held while its averages are     of each step come from the new taps
                 read
``clamp``        both loops driven to the gain   both limits reached, held state exact    DR-08, SR-1
                 limits
``registers``    every register and window,      reset values, field masks, byte offsets, MO-02
                 unmapped addresses, tap and     refusals, SWAP_CNT, INTERVAL across a
                 SWAP writes while the loop owns step of loop A alone (printed as
                 the taps; after a reset, CTRL   ``FIGURE spectrum_cycles``) and across
                 writes with the FFT and the     a stop of more than 65,535 cycles; after
                 engine idle and busy, STATUS    a reset GATE_OFF clear, bit 19 alone
                 writes                          changing, the design file's REVISION
                                                 on every STATUS read, STATUS writes
                                                 refused, loop A exact after GATE_OFF
                                                 writes while busy
``loop_hold``    bypass of A during its loop,    no loop swap or spectrum while bypassed, SR-4
                 stimulus switched meanwhile     a started step completes silently, the
                                                 average restarts when bypass ends
``averaging``    sixteen spectra a step with     every average read matches the           none
                 shift 3, stimulus switched      recursion for one split of the spectra
``saturation``   every gain of A rising          the centre tap saturates at 2047         DR-08
``aimed_bypass`` bypass of A ending just after   the first average after bypass ends      DR-07, SR-4
                 a frame boundary; bypass set    holds no bypassed sample; the loop is
                 around the end of a transform   held without a swap, or its step
                                                 completes with a silent swap
================ =============================== ======================================== ==============

In ``swap_order`` the loop's step rewrites every average of its input (with
average 0 and the realized gain), so the bench clears ADAPT_A once two
spectra of a step are counted, reads the averages with the loop held, and
sets ADAPT_A again, which restarts the average and discards the spectra of
that step. The workload case gives input A no power in even bins, so the
bins read are odd. Before this change the reads raced the step: at 0.800 ns
the step wrote average 0 into bin 249 at 24,190.0 ns and the bench read it at
24,234.3 ns, and the bins read at steps 0 and 2 (0, 4, 8 and so on, and 2, 6,
10 and so on) held 0 in the case, so their checks compared 0 with 0.

In ``aimed_bypass`` each CTRL write raises its request on a pclk edge clear
of clk_dsp with the handshake idle, so the bench knows the clk_est edge E
that executes it. The marker of a bypass change comes on edge E+7 (`Swap and
bypass edges` in ``doc/interface.rst``). The bench measures that lead on the
first write and fails if a later marker comes on another edge. Markers come
only on odd edges after R, so only the even output cycles of a frame can
hold one. The first part ends bypass with its marker in frame cycles 2, 4
and 6, twice each, where a snapshot that has already started must be
discarded and taken again. The second part sets bypass in successive trials,
each on an exact offset from the start of the snapshot, until one write holds
the loop and a write one clk_est cycle later lets the step run, which puts
that write in the last cycle before the step. Each trial ends bypass in a
frame from which a pclk edge can reach that offset. Each trial aims half way
between the latest offset that held the loop and the earliest that let the
step run, and until one of them is known, between the end of the capture
(offset 128) and the loop swap marker that the first trial measures. The run
fails if 16 trials do not find a pair two cycles apart. On release 3.2 the
marker comes at offset 4,374, and the trials held the loop at 2,252 and
3,314, let the step run at 3,844, 3,580, 3,448, 3,382, 3,348, 3,332 and
3,324, held it at 3,320 and let it run at 3,322, at 0.800 and 0.889 ns (run
signoff-24). With the snapshot unit changed
so that it never discards a capture (``capture_valid`` always set, in a copy
of the RTL outside the repository), the first part failed at 0.800 and
0.889 ns in the two attempts whose marker fell in frame cycle 2, on 13 and 15
of the 16 bins read. The attempts in cycles 4 and 6 passed on that copy, so
only cycle 2 meets a capture that has already started.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``resets`` run takes each reset alone in mid-traffic, with both filters
running on random taps and input B bypassed, and after the release repeats
one TARGET write until it is served. The interface gives the edges (`First
access after a reset` in ``doc/interface.rst``), and the bench takes the
earliest and the latest edge of its table from the period it runs at: R+12
comes 12 to 13 clk_dsp periods after the pin rises, and the third pclk edge
after R+12 takes the first access. A refused write comes back on the next
pclk edge, so the writes are sampled on every second edge. For each write
the bench notes the edge that sampled its setup phase and the cycle of
``apb_pready``, counted from the rising edge of the reset pin. It also
follows clk_dsp from the release to the opening of the clk_est side and finds
the third pclk edge after it, where the side opens for this phase. The
opening is R+12, or the third clk_est edge after the pclk edge that ended the
access that met the reset, if that access ended after the release and that
edge is later. The run fails if a write sampled on or after the opening edge
is refused, if that edge lies outside the interface's table, if a write
sampled before it is served, if the first write served was sampled later
than the first attempt on or after the opening, or if its ``apb_pready`` is
not three cycles after the edge that took it. A read then shows the value
written.

The releases are chosen to reach the corners of the table. Two are made on a
falling clk_dsp edge with a pclk edge 0.2 to 1.5 ns after R+12 or before it,
where an opening one clk_est cycle late or early moves the first edge that
takes an access. The writes start on the parity of the expected opening
after the first, and on that of the edge before it after the second, so that
either move shows. Two releases are placed 0.05 ns before or after a clk_dsp
rising edge, with the fewest or the most pclk edges between the pin and R+12
that any phase allows, which gives the earliest and the latest edge of the
table. The last ``rst_dsp_n`` case is a pulse of exactly 16 cycles, released
while the TARGET write that met it still waits, so that its request keeps
the clk_est side closed past R+12. In sign-off's bench at the three periods
(the commands under `Runs`_) the side opened for these edges:

============================================= ================= ================= =================
Case                                          0.800 ns          0.889 ns          1.000 ns
============================================= ================= ================= =================
``rst_dsp_n`` 60 cycles, a pclk edge just     4, served 4 (7)   4, served 4 (7)   4, served 4 (7)
after R+12
``rst_dsp_n`` 60 cycles, a pclk edge just     4, served 5 (8)   5, served 6 (9)   5, served 6 (9)
before R+12
``rst_dsp_n`` 60 cycles, writes from edge 1   4, served 5 (8)   5, served 5 (8)   4, served 5 (8)
``rst_dsp_n`` 60 cycles, released for the     3, served 3 (6)   4, served 4 (7)   4, served 4 (7)
earliest opening
``rst_dsp_n`` 60 cycles, released for the     5, served 5 (8)   5, served 5 (8)   5, served 5 (8)
latest opening
``rst_dsp_n`` 16 cycles, a TARGET write       5 (R+22), served  5 (R+20), served  5 (R+16), served
waiting                                       6 (9)             6 (9)             6 (9)
``presetn``, write in its setup phase at the  edge 3, pready in edge 3, pready in edge 3, pready in
release                                       cycle 6           cycle 6           cycle 6
============================================= ================= ================= =================

Each entry gives the opening edge, the edge of the first write served and, in
parentheses, the cycle of its ``apb_pready``. The table edges for each period
are 3 to 5 at 0.800 ns and 4 to 5 at 0.889 and 1.000 ns, and every opening
lies within them.

Two copies of the RTL show the checks failing (``tools/run_bench_four_state.sh
--patch FILE --must-fail resets``). A clk_est reset four clk_dsp cycles longer
(``tests/cases/reset_est_long.patch``) failed at 0.800 and 0.889 ns, first
at ``rst_dsp_n of 60 cycles during a CTRL write, a pclk edge just after
R+12: TARGET write sampled on pclk edge 4 refused, after the clk_est side
opened on edge 4``. A clk_est reset two cycles shorter
(``tests/cases/reset_est_short.patch``) failed at both, first at ``rst_dsp_n
of 60 cycles during a CTRL write, a pclk edge just before R+12: TARGET write
sampled on pclk edge 3 served, before the clk_est side opened on edge 4`` at
0.800 ns and the same line with edges 4 and 5 at 0.889 ns. With the writes
started from edge 2 in every case, as before, the shorter reset passed at
0.800 ns, where the pclk edge before R+12 is edge 1. A copy whose clk_est
side opens at R+12 while a request is still high (``est_closed`` cleared
without ``request_seen`` low, outside the repository) failed the 16-cycle
case at both periods (``TARGET write sampled on pclk edge 4 served, before
the clk_est side opened on edge 5``). With the testbench of run bench-02,
``resets`` passed that copy at 0.889 ns, because its 16-cycle case held
``rst_dsp_n`` until the access had ended, about 40 ns.

Faults of the grade's changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL changes of the 1.25 GHz grade came after the testbench was locked,
so the testbench had to fail already on the mistakes that those changes can
make while most results stay right. Each line of ``tests/cases/faults.txt``
names a copy of the RTL with one such mistake
(``tests/cases/fault_NAME.patch``), what it changes and a run that must fail
on it. ``make fault-copies`` runs each copy's run at 0.800 ns in the
four-state simulator and fails if one passes. To run a copy yourself::

   FEQ_DESIGN=design_fast.json tools/run_bench_four_state.sh --patch tests/cases/fault_NAME.patch --must-fail RUN

Four checks in ``tb/feq_tb_grade.svh`` cover the copies that passed every
run before them:

- Every run requires each ``chan_x_swap`` marker on an odd clk_dsp edge after
  R, since a marker comes 9 edges after the clk_est edge of its swap request
  or 7 after the one that writes its bypass change (`Swap and bypass edges`
  in ``doc/interface.rst``). A marker one edge late fails in every run that
  swaps a filtered input.
- ``bypass`` swaps in one tap set for each distance d, with c[d] = 256 alone,
  on both inputs by an aimed SWAP write, which executes at a known clk_est
  edge E. The aim is that of the CLIP_CNT and GATE_OFF writes. Both markers
  must come at exactly E+9, and the first STATUS read after the write must
  show SWAP_PENDING clear. Six aimed CTRL writes then set and clear BYPASS of
  A, of B and of both, and each marker must come at exactly E+7.
- While each of those sets is in use, both inputs are held near -512 and then
  near 511 with full-range noise, so that about half the samples sit at the
  limit. A set with c[d] = 256 alone gives ``(x[n-D-d] + x[n-D+d] + 1) >>> 1``,
  which never saturates, so every pair of two -512 samples must give exactly
  -512 and the output checker compares every sample. The run prints how many
  outputs came from such pairs (23 to 56 of each kind at each distance and
  input) and fails itself below 8.
- ``averaging`` ends with the spectra case (``tb_spectra_tN.hex``): two pairs
  of full-scale periodic stimuli, one stimulus on each input, through the
  identity set. Both loops run from a restart with AVG_SHIFT 0 and SPECTRA
  255, so no step comes, and once they are held after one spectrum of each
  input, all 256 averages of both inputs must equal the model's bin powers.
  A random full-scale window shows a lost carry in a butterfly product in
  about one case in five, so the seeds were chosen at eleven taps to make
  every window show ``fft_carry9`` and two of them ``fft_round_tie`` too.

Each copy ran through all twelve runs in the four-state simulator with the
testbench of this page, on which every run passes on the unchanged RTL at
0.800, 0.889 and 1.000 ns (run bench-04). The table gives the number of runs
that failed at each period and the first failure of the run in
``faults.txt``, on the RTL before the grade's changes.

========================== ============ ====== ====== ==============================================================
Fault copy                 Run          0.889  0.800  First failure in the run, at 0.889 ns
========================== ============ ====== ====== ==============================================================
taps_phase_late            workload     11     11     ``chan_a_data at the marker of clk_dsp edge 6729: expected
                                                      fb71f5d6a1e2, got fb41f5d6a1e2``
taps_all_late              workload     11     11     ``chan_a_data at the marker of clk_dsp edge 6729: expected
                                                      fb71f5d6a1e2, got fb41fcd601e6``
taps_all_late_marked       bypass       11     11     ``chan_a_swap at clk_dsp edge 1810, R+1758: a marker must come
                                                      on an odd edge after R``
taps_phase_rising          workload     10     10     ``chan_a_data at the marker of clk_dsp edge 13093: expected
                                                      ff6221f95fed, got ff621ef95fed``
taps_phase_noreset         workload     12     12     ``the outputs after reset match the identity set of 0 of the
                                                      tap counts 5, 7, 9 and 11``
taps_correction_late       workload     11     11     ``chan_a_data at the marker of clk_dsp edge 6729: expected
                                                      fb71f5d6a1e2, got fb71f5d6a1e1``
preadd_wrap                bypass       11     11     ``chan_a_data at the marker of clk_dsp edge 1809: expected
                                                      24adadf5b0c4, got 0f8dad23bdf0``
preadd_clamp               bypass       1      1      ``chan_a_data at clk_dsp edge 39949: expected e00e00e00ea1,
                                                      got e01e01e01ea1, marker 0``
preadd_offset              bypass       9      9      ``chan_a_data at the marker of clk_dsp edge 1809: expected
                                                      24adadf5b0c4, got 24adadf5b0c7``
preadd_sign                bypass       11     11     ``chan_a_data at the marker of clk_dsp edge 1809: expected
                                                      24adadf5b0c4, got f62fcdf5b0c4``
conv_noreset               workload     12     12     ``the outputs after reset match the identity set of 0 of the
                                                      tap counts 5, 7, 9 and 11``
conv_hold                  workload     12     12     ``the outputs after reset match the identity set of 0 of the
                                                      tap counts 5, 7, 9 and 11``
conv_late_release          workload     12     12     ``the outputs after reset match the identity set of 0 of the
                                                      tap counts 5, 7, 9 and 11``
conv_half_reset            workload     12     12     ``the outputs after reset match the identity set of 0 of the
                                                      tap counts 5, 7, 9 and 11``
conv_ones                  workload     12     12     ``the outputs after reset match the identity set of 0 of the
                                                      tap counts 5, 7, 9 and 11``
fft_carry16                workload     11     11     ``AVG_A bin 1 after the workload: expected 0x00010454 (power
                                                      of step 4), read 0x0001056a``
fft_carry12                workload     9      9      ``AVG_A bin 33 after the workload: expected 0x0001393d (power
                                                      of step 4), read 0x00013768``
fft_carry9                 averaging    1      1      ``AVG_A bin 7 of full-scale stimulus pair 1: expected
                                                      0x000712ba, the model's power with the identity set, read
                                                      0x000717b9``
fft_cs_stale               workload     11     11     ``chan_a_data at the marker of clk_dsp edge 6729: expected
                                                      fb71f5d6a1e2, got fb41fcd601e6``
fft_cs_narrow              workload     11     11     ``chan_a_data at the marker of clk_dsp edge 6729: expected
                                                      fb71f5d6a1e2, got fb61ecd751d7``
fft_round_tie              clamp        3      3      ``chan_b_data at the marker of clk_dsp edge 97609: expected
                                                      0b00a70aef05, got 0ae0a60adf04``
adapt_double_late          workload     10     10     ``chan_a_data at the marker of clk_dsp edge 6729: expected
                                                      fb71f5d6a1e2, got fb51f7d651e2``
adapt_coef_high_only       workload     10     10     ``chan_a_data at the marker of clk_dsp edge 6729: expected
                                                      fb71f5d6a1e2, got fb61f3d6b1df``
adapt_response_drop        workload     8      8      ``GAIN bin 37 of B while the loop runs: 0x3ea1 is not a gain
                                                      of steps 1 to 2``
adapt_round40              saturation   1      1      ``chan_a_data at the marker of clk_dsp edge 145339: expected
                                                      fbc01807401c, got 044fe8f8cfe4``
adapt_realized16           clamp        1      1      ``chan_a_data at the marker of clk_dsp edge 145339: expected
                                                      e7cfa81ac0fc, got e71f851930ee``
========================== ============ ====== ====== ==============================================================

The grade's changes moved the lines that most copies patch, so the copies
were written again against the new RTL, each to try the same fault:

- the six ``taps_*`` copies and the four ``preadd_*`` copies against the
  rearranged filter, where ``taps_correction_late`` now holds the
  negative-digit counts one clk_dsp edge longer ahead of the second
  multiplier stage, since the correction row is gone, and the pre-add copies
  act on the split pre-add (commit dd98409);
- the five ``adapt_*`` copies against the engine's sums and response in two
  halves, where ``adapt_double_late`` now decodes the doubling weight into
  its register from the stage-4 bin in place of ``s3_bin`` (commit 187ec9c).

The six ``fft_*`` copies still patch the FFT, which the grade left unchanged
(run place-04), and the five ``conv_*`` copies patch the filter's input
register, whose code did not change. ``make fault-copies`` ran all 26 copies
at 0.800 ns on the final RTL, and each failed its named run (runs place-05
and place-06). The rewritten copies were run in their named run alone, and
at 0.800 ns alone, so the counts and first failures above are those of the
copies before they were rewritten.

Without these four checks, ``preadd_clamp`` and ``fft_carry9`` pass all
twelve runs at 0.889 ns, ``taps_all_late_marked`` fails only
``aimed_bypass``, where the testbench finds no pclk edge that puts a marker
on its target (a failure of its own aim, not a check of the edge), and
``fft_round_tie`` fails only ``clamp`` and ``saturation``, which drive the
same stimulus on B. In sign-off's bench at 0.889 ns (``signoff run
signoff/feq.toml --only design,bench`` in a copy of the tree with the patch
applied), ``taps_all_late_marked`` failed the same eleven runs,
``preadd_clamp`` failed ``bypass`` and ``fft_carry9`` failed ``averaging``,
with the first failures above.

The aimed writes also check what the odd-edge rule cannot see. Three copies
of the RTL outside the repository each failed ``bypass`` at 0.889 ns: with the
bypass level sampled two clk_dsp edges late (``chan_a_swap of the CTRL write
of bypass bits 01 at clk_dsp edge 43339, E+9, expected E+7``), with the swap
request seen two edges late (``chan_a_swap of the SWAP write of the set with
c[1] = 256 alone at clk_dsp edge 39843, E+11, expected E+9``), and with
``swap_done`` 84 edges late (``STATUS 0x30000006: SWAP_PENDING_A still set in
the first read after the SWAP write``).

Some copies are still caught by one run only. ``preadd_clamp`` is caught by
``bypass``, and ``fft_carry9`` by ``averaging`` with seeds chosen against it.
``adapt_round40`` needs every gain at the upper clamp and
``adapt_realized16`` a realized response above 2.0, which only the
``saturation`` and ``clamp`` loops reach, after more than twenty steps.

The checks cost about a second of the 40 s that sign-off allows the twelve
runs. ``bypass`` simulates 5 us more (39 us) and ``averaging`` 78 us more at
0.800 ns (124 us) and 84 us more at 0.889 ns (131 us). Run alone in sign-off's
build of the bench, three times each, ``averaging`` took 1.2 to 1.6 s against
0.4 to 0.6 s without the checks and ``bypass`` 0.3 to 0.7 s in both. The
totals of sign-off's bench (``signoff run signoff/feq_fast.toml --only
design,bench -j 4``, and ``feq.toml``), run in pairs with and without the
checks on a shared machine, moved by more than that from load alone:

========= ================= ================
Period    Without checks, s With checks, s
========= ================= ================
0.800 ns  18.9, 16.1        24.6, 21.0
0.889 ns  15.9, 14.9        20.5, 17.8
========= ================= ================

Netlist simulation
------------------

The sign-off command also runs every bench run on the synthesized and on the
routed netlist, each from four start states of the registers (three random
seeds and all ones). In run signoff-07, on the netlists of the closure
layout, all 24 passed. With ``signoff/feq_fast.toml`` the release run of
``make signoff`` makes this check at 0.800 ns on the build's own netlists.
``make gatesim-grade`` runs it alone, on the netlists of the build that
``BUILD`` names. In run bench-04, at 0.800 ns on the netlists of the
signoff-18 database, all 24 passed. On the release 3.0 netlists all 24
passed in signoff-20. ``make signoff`` also runs the
testbench on the RTL at 0.889 ns (``make bench-main``) and at 1.000 ns
(``make bench-1000``).

Four-state runs
---------------

``make bench-four-state`` (``tools/run_bench_four_state.sh``) runs every bench run of
``design.json`` in the four-state simulator. On the bench of this page (in a
copy of the work tree, so that its build folder stayed apart), all 12 passed,
each in 2 to 6 s. The gate bench (`Probes of the clock gates and macros`_)
ran its twelve runs in the same simulator, and all passed.

``make xcheck`` (``tools/run_xcheck.sh``) runs ``tests/xcheck/feq_xcheck_tb.sv``
from an unknown state with both resets held from time 0. After release it
checks that no control output (``chan_x_swap``, ``apb_pready``,
``apb_pslverr``) and no data output is unknown, reads ID and STATUS, and then
watches every output for 4,000 cycles of random traffic. The same run with
the resets never asserted must fail, and the script fails if it passes.
At commit 19bbb1e it printed ``XCHECK PASS`` and then ``xcheck: 2 passed, 0
failed``.

Workload activity
-----------------

``tests/power/feq_activity_tb.sv`` runs the workload of the locked testbench
at 0.800 ns in the four-state simulator and counts, over the whole run, the
edges of every macro clock pin against its enables, each snapshot macro's own
reads, the causes of every average macro access, the loads of the register
banks and the loop events (``make power-activity``). The counts check
themselves: each pin's edges equal its clock net's, each macro's own reads
equal the words that the FFT takes, and every average macro access has
exactly one cause. The run fails when the bench does not end with BENCH PASS,
when the closing count of lines is wrong or missing, or when a counter that
must move is zero, and ``make power-activity-bad`` shows each of these on a
copy of the log. ``make power-report`` combines the counts with sign-off's
instance power table (run power-01), and ``make power-report-bad`` shows it
refusing a table cut in half.

The same run holds each of the ten gated macro clock pins (the four snapshot
write clocks, the four snapshot read clocks and the two average macro clocks)
to its gate. For each pin it counts the edges at the macro pin, the cycles of
the gate's own clock in which the macro's enable (``we``, ``re`` or ``ce``) is
asserted, the windows of the gate's enable register (runs of consecutive
cycles at 1), and on the average macros the pin edges without an access
during the clk_est reset or the clear, which those gates pass by structure.
A pin passes when

  enabled cycles <= edges <= enabled cycles + windows + reset and clear edges

and every enabled cycle has its own edge at the pin. The upper bound allows
one edge without an access in each window. Note that the counts cannot tell a
window that opens one cycle late from a correct one, because such a window
passes as many edges. The per-cycle pairing and the RTL assertions catch that
case. ``make power-activity-bad`` also runs a copy of the RTL with the write
gate of ``u_snap_a0`` held open, which the bench passes and the check must
fail on that pin alone.

Scan shift
----------

The shift reads its chains from a scan chain description, which
``flow/write_scan_chains.tcl`` traces from a database. Each chain is followed
from its ``scan_out`` port back to its ``scan_in`` port through buffers, delay
cells and inverters, and every flop and lockup latch is listed with its pins,
its inversion and its functional clock, after the test-mode setup. The trace
stops with an error where a chain passes through logic, where a scan enable
does not come from ``scan_en`` through buffers, or where a scan flop is on no
chain or on two. ``tests/scan/scan_description.py`` turns the description
into a testbench module and stops at any line that it cannot parse.

``tests/scan/feq_scan_tb.sv`` drives the setup of the description and leaves
every input that the setup calls free unknown. It shifts a maximal-length
sequence, at its own phase on each chain, for twice the longest chain plus 32
cycles of ``scan_clk``. After every shift it checks ``scan_out`` and the data
and output pins of every flop and lockup latch, probed by instance name, so a
wrong order, polarity or length fails. A chain passes only if its first known
bit arrives after exactly its length in shifts and no bit or pin is wrong.
Flops and latches get 10 ps from clock to output, because with zero delay a
flop behind a deeper branch of a clock tree could take its neighbour's new
bit.

``tools/run_scan_shift.sh`` runs a netlist against a description in the
four-state simulator with the kit's cell models. Every run also shifts a copy
of the netlist in which the middle flop of chain 5 takes its scan input from
the flop two places ahead, and that run must fail.

============================= ================================== ==================
Target                        Netlist and description            Run by
============================= ================================== ==================
``make scan-shift``           placed netlist, description of the CI
                              placed database, or those that
                              ``SCAN_NETLIST`` and
                              ``SCAN_DESCRIPTION`` name
``make scan-shift-final``     routed netlist after the ECO,      ``make signoff``
                              hand-off description
============================= ================================== ==================

Two targets show the shift and the trace failing on bad inputs. Both run in CI
and in ``make signoff``.

- ``make check-scan-description-bad`` writes three descriptions of the placed
  netlist with ``tests/cases/bad_scan_descriptions.py``: chain 3 one flop
  short, the inversion of the first lockup latch flipped (on chain 1), and two
  neighbouring flops of chain 12 exchanged. The shift must fail each on its
  broken chain and on no other. An exchange keeps the length and the total
  inversion of the chain, so ``scan_out`` is unchanged and only the element
  pins show it.
- ``make check-scan-trace-bad`` writes two copies of the placed database with
  ``tests/cases/bad_scan_database.tcl``. In the first, a scan flop fed by logic
  takes its scan input from the net of its data input, and in the second its
  scan enable. The trace must refuse each with the error that names the fault.

The earlier shift script, which read the order list of the stitch, passed on
the 16 chains of the placed and the clock-tree netlists in run scan-01 and on
the routed netlist of run signoff-03 at commit 19bbb1e. In signoff-07 the
shift of the routed netlist after the ECO, driven by the hand-off
description, passed on all 16 chains, the copy with a bypassed flop failed,
and both bad-input targets failed as they must. That run's make log is the
only record of it, since no run record covers the shift from the
description.

Latency
-------

``make check-latency`` runs ``tests/latency/feq_latency_tb.sv`` at the
chosen ``TAPS``. It sends an impulse into each of the four sample slots of
both inputs, on the filtered path with the identity taps and in bypass, and
``scripts/check_latency.py`` compares the delay with 32 + (TAPS-1)/2 samples
and with the limit of 40 samples (10 clk_dsp cycles). ``make checks-bad``
shows the check failing when the limit is set one sample below the delay. At eleven taps the delay is
37 samples (9.25 cycles) on every path and slot, in the run made at commit
19bbb1e.

Spectrum interval
-----------------

The shared FFT must complete a spectrum at least every 2,400 clk_est cycles,
whatever the loops do. ``make interval`` checks this on the INTERVAL register
with ``tests/interval/feq_interval_tb.sv``, a top with an APB master of its
own, at 5, 7, 9 and 11 taps, each at a clk_dsp period of 800 and 889 ps with
pclk at 10 ns. Each of the eight runs writes its log to ``build/interval``,
and the target fails unless every log ends with ``INTERVAL PASS``. To run one
yourself::

   tools/run_interval.sh 11 800 build/interval/taps11_800ps.log

The period is given in ps. At 889 ps the clock is high for 445 ps and low for
444 ps, because the simulation resolves 1 ps.

Both converter inputs carry three tones on whole bins of the 512-sample
frame (bins 23, 71 and 150 on A, 40, 97 and 201 on B, peaks of at most 230),
so every snapshot holds the same window. Each configuration starts from a
reset of ``rst_dsp_n`` and waits for the end of the clear (STATUS.CLEARING).
It then writes CTRL, clears INTERVAL once the first spectrum has been
counted, and reads INTERVAL once the last swap it awaits has been followed by
a spectrum of that input.

============== ============ ===================================================
Configuration  CTRL         Run
============== ============ ===================================================
a_alone        0x00030121   loop A alone, SPECTRA 1, three swaps of A
b_alone        0x00030122   loop B alone, SPECTRA 1, three swaps of B
a_spectra2     0x00030221   loop A alone, SPECTRA 2, two swaps
a_spectra4     0x00030421   loop A alone, SPECTRA 4, two swaps
both           0x00030123   both loops, SPECTRA 1, three swaps of each
a_b_bypassed   0x0003012B   both loops until each has swapped once, then
                            BYPASS_B set and three more swaps of A
a_b_held       0x00030121   both loops until each has swapped once, then
                            ADAPT_B cleared and three more swaps of A
============== ============ ===================================================

In the last two, INTERVAL is cleared just before the CTRL write that stops
loop B, so the intervals across the stop are judged too. A run prints
``INTERVAL <configuration> <value>`` for each configuration and fails, with a
line that starts with ``FAIL`` and a last line ``INTERVAL FAIL``, when:

- INTERVAL reads 0, 0xFFFF or more than 2,400;
- the swaps awaited do not come within a time-out of three times the limit
  (7,200 clk_est cycles) for each spectrum and each step that they need,
  counted with one swap to spare, or an APB access gets no ``apb_pready`` in
  2,000 pclk cycles;
- a ``chan_x_swap`` marker comes on an even clk_dsp edge after R, or SWAP_CNT
  differs from the markers of an input that was never bypassed;
- SPECTRA_CNT, read over and over between the other accesses, does not rise
  by one at a time, or INTERVAL lies outside the longest interval that those
  reads allow.

The last check takes the answer edge of each read from the access counts
in ``doc/interface.rst``, so every completion lies between the answers of two
reads, 37 clk_est cycles apart at 800 ps and 33 at 889 ps. Where loop B is
stopped, only the upper bound applies, because the transform that the stop
discards may end an interval without being counted in SPECTRA_CNT.

For the runs with one loop adapting, the test also prints the clk_est cycles
from each loop swap request E to the next spectrum of that input, as a lower
and an upper bound (``SWAP_TO_SPECTRUM`` lines). E is taken from the marker,
which comes at clk_dsp edge E+9.

In run interval-01 (commit 2b82683) every configuration with one loop
adapting, both stops of loop B included, read 2,240 clk_est cycles, and both
loops read 1,591, at every tap count and both periods. The delay from a swap
request of loop A alone to its next spectrum lay in the range that all
three swaps of a run share:

============ ================= =================
Taps         800 ps            889 ps
============ ================= =================
5            1,714 to 1,723    1,715 to 1,722
7            1,713 to 1,722    1,714 to 1,721
9            1,712 to 1,721    1,713 to 1,720
11           1,711 to 1,720    1,712 to 1,719
============ ================= =================

The eight runs took 19 s together, 2 to 3 s each. ``make interval-bad``
copies ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` to
``build/interval/bad/sources``, applies
``tests/cases/bad_interval_schedule.patch``, which requests the loop's swap
and leaves LOOP_STEP at the end of the whole step as release 3.1 did, and
runs 11 taps at 800 ps. The target passes only if that run fails, every
``FAIL`` line is an interval over the limit and at least one INTERVAL exceeds
2,400. In interval-01 the six configurations with one loop adapting read
2,496 there, and both loops 1,591.

The test runs on the RTL in the four-state simulator only. CI and ``make
signoff`` run it with its bad copy.

Bin reads around a loop swap
----------------------------

The loop requests its swap with the engine's last coefficient write. The
engine's realized-gain pass then rewrites every word of that input's average
macro in bin order, average 0 and the realized gain, from beside the last
coefficient writes to about 255 clk_est cycles after the request. A bin read
of that macro waits for the engine's whole step, so any bin read still
waiting at the swap request or taken after it returns the rewritten word: average 0
until the power pass of the next spectrum, more than 1,000 clk_est cycles
later, and the new gain.

``make binread`` checks this with ``tests/binread/feq_binread_tb.sv``, a top
with an APB master of its own, at the build's ``TAPS`` and clk_dsp period (11
and 800 ps by default) with pclk at 10 ns. The log goes to
``build/binread/binread.log``, and the target fails unless it ends with
``BINREAD PASS``. To run it yourself::

   tools/run_binread.sh 11 800 build/binread/binread.log

Input A carries nine tones of 45 LSB on whole bins of the 512-sample frame
(37, 91, 146, 203, 211, 219, 227, 241 and 253), and B is silent. After the
clear the test writes CTRL with 0x00030101 (ADAPT_A alone, SPECTRA 1,
AVG_SHIFT 0), so each average is the power of the last spectrum. It then
follows six swaps of A and reads bins 203, 211, 219 and 227, in two ways by
turns:

- At swaps 1, 3 and 5 the APB is idle at ``chan_a_swap``, and the reads of
  AVG_A and GAIN start in the next pclk cycle.
- At swaps 2, 4 and 6 one read (AVG_A, or GAIN at swap 4) starts once
  STATUS shows ADAPT_BUSY. It must wait for the step and be answered after
  the marker. The reads of AVG_A and GAIN follow it.

Before each swap one of the four bins is read until its average is nonzero,
a different bin each time. The power pass keeps the macro busy on every
cycle, so that read waits for the pass and is answered between the pass and
the step. Once the loop is quiet (at least 400 clk_est cycles after the
marker, with ADAPT_BUSY and SWAP_PENDING_A low), the test reads each GAIN
again as the expected value. A run prints ``BINREAD <swap> <bin>
avg=<value> gain=<value>`` for each bin after each swap and fails, with
lines that start with ``FAIL`` and a last line ``BINREAD FAIL``, when:

- an AVG_A read answered after a swap is not 0, or the A half of a GAIN read
  differs from the later read, or its B half is not 16384;
- a read started under ADAPT_BUSY is answered before the marker, or a read
  meant to start after the marker finds the APB busy or starts more than two
  pclk cycles after it;
- SPECTRA_CNT or SWAP_CNT of A, read after the last read of a swap, differs
  from the number of that swap, or the last AVG_A read is answered more than
  1,000 clk_est cycles after the marker;
- a read bin never shows a nonzero average before a swap, or no read bin
  changes its gain from one swap to the next;
- the run has not ended 57,600 clk_est cycles after the reset (three times
  the limit of 2,400 for each swap, with two swaps to spare), or an access
  gets no ``apb_pready`` in 2,000 pclk cycles.

In run binread-01 (commit 007ef3d) every check passed. Every AVG_A read after
a swap was 0, against averages of 517,757 to 622,969 before it, and the
gains of the four bins rose from 16,603 to 16,755 after swap 1 to 17,542 to
18,454 after swap 6. The reads after the marker started 10.2 to 18.2 ns
after it, the held reads were answered 270 to 272 clk_est cycles after it,
and the last AVG_A read 497 to 535. The run takes about 1 s.

``make binread-bad`` copies ``rtl/``, ``tb/``, ``tests/`` and
``design.json`` to ``build/binread/bad/sources`` and applies
``tests/cases/bad_bin_read_wait.patch``, after which a bin read in
``rtl/feq_avg.sv`` waits only for a busy macro and no longer for the
engine's step. The target passes only if the run ends with ``BINREAD FAIL``
on an AVG_A or GAIN comparison. The reads started after the marker cannot
show this fault, because the realized-gain pass occupies the macro on every
cycle from the swap request to bin 255. The held read shows it: the copy
answers it from the free cycles of the coefficient writes with the word of
the last spectrum, and ``apb_pready`` comes after the marker. In binread-01
the copy failed at swaps 2, 4 and 6. Both targets are in CI and in ``make
signoff``.

Routed timing and hand-off checks
---------------------------------

These reports and checks follow the routed layout and the views built from
it.

===================== ================================ ============================ ===============================
Report or check       Script                           Target                       Bad input
===================== ================================ ============================ ===============================
routed timing         ``scripts/report_routed.py``,    ``make eco``                 none
                      ``flow/report_routed.tcl``
ECO report            ``flow/eco.tcl``                 ``make eco``                 none
channelizer outputs   ``flow/report_outputs.tcl``      ``make report-outputs``      ``make report-outputs-bad``
hand-off constraints  ``scripts/check_handoff_sdc.py`` ``make check-handoff-sdc``   ``make check-handoff-sdc-bad``
timing views          ``scripts/check_views.py``       ``make check-views``         ``make check-views-bad``
spare cell list       ``scripts/check_spares.tcl``     ``make check-spares``        ``make check-spares-bad``
gated macro clocks    ``check_gated_clocks.tcl``       ``make check-gated-clocks``  ``make check-gated-clocks-bad``
macro gate report     ``scripts/gate_report.py``,      ``make gate-report``         ``make gate-report-bad``
                      ``scripts/gate_timing.tcl``
===================== ================================ ============================ ===============================

The routed timing report times both modes at SS, TT and FF on the extracted
routed database, each mode and corner in a session of its own with the
sign-off constraints. It lists the worst setup and hold slack and the number
of failing endpoints of each clock, and the worst read and write paths of each
macro type. ``make eco`` writes it on the flow's routed database before the
ECO (``build/feq/flow/reports/routed``) and on the ECO stage's database after
it (``build/feq/eco/reports/routed``). The report fails when a session fails
or a row of its table cannot be read, but it judges no slack, which is left to
sign-off.

The ECO stage repairs the routed database in at most three rounds, each routed
and extracted again. Its report (``build/feq/eco/reports/eco.txt``) gives the
worst setup and hold slack and the number of pins over their slew or load
limit before the ECO, after each round and after the fill. Where misses
remain, the report ends with ``The ECO ends with misses left`` and the stage
still hands on its database, so sign-off finds them.

``make report-outputs`` traces every channelizer pin of the ECO stage's
database back to its register and writes its distance, the cells from the
register to the pin, the slew at SS, the setup slack and the register's clock
against the mean arrival (``build/feq/eco/reports/outputs.txt``). It fails
on a register more than 5 um from its pin, a slew over 320 ps or a pin that
one output buffer does not drive alone. ``make report-outputs-bad`` moves the
register of ``chan_a_data[0]`` 10 um west in a copy of the database, and the
report must fail on its distance (14.50 um in output-04).

``make check-handoff-sdc`` times each mode at each corner in a plain timer
session with the hand-off netlist, SPEF, Liberty and constraints. The worst
setup and hold slack must be within 5 ps of sign-off's, and the clock arrival
at each reference pin within 5 ps of sign-off's mean arrival. The check also
fails if sign-off read another layout or other constraints, if a helper
command of the sign-off command is left in the files, or if a command finds no
object. It reads the sign-off report, so it runs after the sign-off command.
``make check-handoff-sdc-bad`` gives every converter input a maximum input
delay of 300 ps in place of 420 ps in a copy of ``feq_func.sdc``, and the check
must fail on functional setup.

``make check-views`` loads each timing view as one instance and compares named
port arcs with the flat netlist and the corner's SPEF. The setup and hold slack
of each arc must agree within 3 ps. ``make check-views-bad`` puts the fast
views in place of the slow ones, and the check must fail on the channelizer
output at the slow corner and on no typical or fast view.
``doc/integration.rst`` gives the arcs and the reason for the 5 ps tolerance.

``make check-spares`` reads the routed layout, which ``make handoff`` writes
as DEF, and the hand-off list of spare cells. Every spare cell of the layout
must be listed and every listed cell present, with its master, place and
orientation, and fixed. Every spare flop must reach its listed clock through
tree buffers and inverters alone, every input but a flop's clock must hang on
its group's tie cell, and no output but a tie's may drive a load. Each group
must hold the same number of cells, and the farthest register from its nearest
group and the totals must agree with the layout. Every pclk register must lie
within 20 um of a group that holds a pclk spare flop, and the same distance is
reported for clk_dsp and clk_est. ``make handoff`` runs the check. ``make
check-spares-bad`` gives it a list with one cell left out and a master, a place
and a flop's clock changed, which must fail the items present, master, place,
clock and groups, and a layout in which one gate input is moved to the gate's
output, which must fail the items inputs tied and outputs open. Both failed as
they must on the layout of run spare-02. A layout in which the second flop of
every group takes the clock of the first (``tests/cases/bad_spare_pclk.tcl``),
listed afresh, must fail the item clock reach alone.

The flow checks the spare cells itself as well. Each stage from placement to
the ECO compares them with the list that the floorplan wrote
(``spares.tsv`` among the flow's results) and stops on a cell that is gone,
resized, moved, unfixed or unclocked, or on a gate that has lost its
dont_touch mark. ``make check-spare-stages-bad`` breaks the spare cells of the
placed database in each of these ways (``tests/cases/bad_spares.tcl``), and
the check must stop and name every fault. It did on the placed layout of
spare-02. The layout database itself refused to move a fixed spare cell or to
rewire a pin on a tie net, so the case first takes those marks off.

``make signoff`` runs these checks and their bad inputs after the sign-off
command.

Macro clock gates
-----------------

The ten macro clock gates of release 3.1 are checked at four levels. The
testbench is the locked one of release 3.0 with REVISION 0x31, and nothing in
it names a gate.

- RTL assertions in ``rtl/feq.sv`` require every edge at which a macro's write
  enable, read enable or ``ce`` is asserted to find its gate open, and the
  averager gates to be open from the second clk_est edge of a reset to the end
  of the clear. Every run of the testbench passes with them on.
- Three fault copies close one gate a cycle early (``fault_snap_write_gate_early``,
  ``fault_snap_read_gate_early`` and ``fault_avg_clear_gate`` in
  ``tests/cases/faults.txt``). Sign-off plants each and requires the testbench
  to fail it. In the sign-off simulator each stops at its gate's assertion in
  the workload run. ``make fault-copies`` runs them in the four-state
  simulator, which goes on past the assertion: there the testbench's own
  comparisons fail too, in 10 of 12 runs for the snapshot gates (first in the
  workload run, a wrong ``chan_a_data`` at a marker) and in all 12 for the
  averager gate (first in the resets run, an unknown output from a word that
  the clear missed).
- ``make gates-open`` runs all twelve runs with each gate group's enable held
  at 1 by ``tests/cases/feq_gates_open_tb.sv``, a top above the testbench, and
  requires every printed line to equal that of the gated run. It also checks
  that each held gate passed every clock edge. ``make gates-open-bad`` runs a
  copy that prints another REVISION, which the comparison must refuse.
- The workload activity check (`Workload activity`_) holds each gated pin's
  edges to its enabled cycles, and the gated-pin check holds the final layout
  to the gates (`Routed timing and hand-off checks`_).

The gated-pin check reads the final DEF and requires each gated macro clock pin
to be driven through clock buffers and delay cells alone by its own gate, the
gate to drive that pin alone, to take its clock from its domain's ungated tree
and its test enable from ``scan_en``, and the FFT working stores to hang behind
the FFT's gate. Its bad input re-taps the ``u_snap_a0`` write clock on the net
that clocks its gate, which must fail that pin alone. ``make gate-report``
gives, for each macro pin and gate, the arrival and lead at SS and FF, the hold
at the macro inputs at FF and the clock gating check of the enable, and
compares them with an earlier database (``GATE_BEFORE``). Its bad input cuts
the slow session in half.

A weakness is known. The fault copy of the averager gate misses word 1 of every
clear, so the word holds an unknown value after power-on. A copy that misses
the word only on clears after the first, where it holds an adapted gain, fails
the resets and reset_taps runs but passes reset_gated and workload when the
assertions are off. The stale-gain case of the design review rests on the
assertion and on those two runs.

Coverage
--------

Coverage comes from the sign-off command over the twelve runs. In run bench-02
it gave 100% of lines (1,129 of 1,129) and 100% of branches (503 of 503),
against bars of 90%. The folded GATE_OFF steps needed no new exclusion. In
run bench-04 the bench of this page gave 100% and 100% again, at 0.800 ns
(``signoff/feq_fast.toml``) and at 0.889 ns (``signoff/feq.toml``). On the
RTL of release 3.0 it gave 100% of lines and branches at 0.800 ns after each
of the engine and filter changes (runs place-05 and place-06).

On release 3.2 at 0.800 ns it gave 100% of lines (1,197 of 1,197) and 100%
of branches (526 of 526) (run signoff-24).

Five points cannot be reached by any input sequence and are excluded in
``signoff/feq_design.toml``, each with its reason:

=================================== ===========================================================
Point                               Why no input reaches it
=================================== ===========================================================
``feq_adapt``, negative coefficient The stepped gains are clamped to 8192..32767 before the
clip                                cosine sum, so c[0] lies between 512 and 2048 and every
                                    other coefficient between -489 and 489.
``feq_cos_rom``, case default       The quarter-wave index is the 7-bit offset or 128 minus
                                    it, so it never exceeds 128.
``feq_est_ctrl``, engine grant      A step starts in the cycle its input enters LOOP_WAIT and
refused in LOOP_WAIT                takes about 780 clk_est cycles. The other input can enter
                                    LOOP_WAIT only at the end of a transform of 1,588 cycles
                                    that starts after it, so the engine is always free.
``feq_est_ctrl``, loop state        Only the seven enumerated states are ever assigned. The
default                             exclusion text also matches the register decode default,
                                    which the ``registers`` run reaches.
``feq_fft_power``, neither word of  ``second`` alternates on every clocked cycle while the FFT
a pair                              is busy, and the FFT clock is gated off while idle with an
                                    even cycle count (0 after reset, 520 after a transform).
=================================== ===========================================================

Mutants
-------

On release 3.2 the bench caught 28 of 30 (93%) over all modules and 18 of
20 (90%) in control logic, with survivors 21, 25, 91 and 98 (98 is mutant 97
of release 3.1's draw, the clk_est reset value of ``acknowledge`` in
``feq_cdc``), and the command proved 13 and 90 equivalent (run signoff-24).
The draw's one mutant in the new bin read wait (95, its term stuck at 1) was
caught, and none fell in the new swap request.

In run bench-02 (``signoff run signoff/feq.toml --only
lock,design,bench,coverage,mutants -j 4`` on the bench of this page) the
bench caught 27 of 30 mutants over all modules (90%, bar 85%) and 18 of 20
in control logic (90%, bar 70%). The command proved 12, 90 and 91 equivalent
and replaced them. Five survive: 20, 21, 25, 98 and 103, as in release 2.1.
In run bench-04 the bench of this page gave 90% and 90% with the same five
survivors at 0.800 ns and at 0.889 ns, so no survivor is new at the faster
grade.

On the RTL of release 3.0 sign-off's draw (``signoff/feq_fast.toml``) gave
90% over all modules and 85% in control logic, 17 of 20 against the bar of
70% (runs place-05 and place-06). Mutant 91 survives there: ``adapt_select``
stuck at 0 where the grant of input B reads ``~adapt_select`` in
``feq_est_ctrl``, a unit that the grade did not change. On the RTL before the
grade the command's proof showed that it changes no output and replaced it.
On the new RTL the same proof ran out of time, so it stands as a survivor
with the argument in the table below. Its survival at 0.889 ns on the new
RTL was not checked.
Each of 20 and 21 was also applied by hand to a copy of the RTL outside the
repository, with the RTL assertions taken out as they are in the netlist that
the command simulates, and all twelve runs passed on each copy in the
four-state simulator.

=========================================== =====================================================
Survivor                                    Why no port sequence shows it
=========================================== =====================================================
20: FFT clock gate enable stuck at 1        This is GATE_OFF held at 1 for the FFT gate alone,
                                            and the interface states that every result is the
                                            same with GATE_OFF at 0 or 1, which ``reset_taps``
                                            checks. Only the probes of the gate bench see it.
21: ``we_in`` of ``u_fft_ram0`` stuck at 1  Reads of ram0 in passes 1 and 3 also write the
                                            read address. The memory returns the old word on
                                            a write, each pass reads every address once, and
                                            ram0 is rewritten in full (pass 2, or pass 0 of
                                            the next transform) before it is read again. The
                                            argument rests on the macro returning the old
                                            word, as the specification states.
25: bit 9 of the positive clip value of     The clip writes 1535 in place of 2047, so c[1]
``u_adapt.coefficient[1]``                  must exceed 2047 to show it. The engine clamps
                                            every stepped gain to 8192..32767 after the step,
                                            whatever word it read, so no content of the
                                            average macros reaches the cosine sum unclamped,
                                            and c[1] stays within +-489. APB cannot write the
                                            gains or averages (the windows are read-only, as
                                            ``registers`` checks), and tap writes go to the
                                            shadow bank, never into the engine.
91: ``adapt_select`` stuck at 0 in the      With the mutant, B is granted the engine whenever
grant of input B                            it is ready and the engine is idle. That differs
                                            from the RTL only in a cycle in which both inputs
                                            wait for the engine at once, and no input sequence
                                            brings that cycle, as the coverage exclusion of the
                                            engine grant in LOOP_WAIT argues: a step is shorter
                                            than a transform, so the engine is always free
                                            when a loop reaches its step. The grade changed
                                            neither length. The proof of the command on the
                                            RTL before the grade agreed.
98: ``acknowledge`` reset to 1 in           With the mutant, ``acknowledge`` is 1 exactly when
``u_apb.u_cdc``                             ``est_closed`` is 1 after a clk_est reset, and both
                                            fall on the same clk_est edge. Both cross through
                                            two-flop synchronizers of the same depth, and on
                                            the pclk side the acknowledge is only ORed with the
                                            closed level (finish and ready), while the error
                                            takes the closed level alone. Every pclk-side
                                            signal is then the same on every edge, for any
                                            order of the resets, any pending request and any
                                            pclk phase. Only a synchronizer that resolves one
                                            cycle apart from the other could show it, which no
                                            simulation without delays models.
103: ``u_fft.cycle`` reset to 16            The count is read only while busy, and the start
                                            edge sets it to 0 in both. Values registered from
                                            the idle count at that edge (the twiddles and the
                                            power bin) fill the position before cycle 0, which
                                            leaves the pipeline before the first write (cycle
                                            11) or power (cycle 9 of the split). Bits 1:0, which
                                            pair the butterfly words, agree. Every later
                                            transform starts from the idle count 520, which
                                            differs from 0 in the same bits, and the bench
                                            checks those transforms exactly.
=========================================== =====================================================

In run bench-02 every run passed with 98 and with 103, including the new cases
of ``resets`` (``rst_dsp_n`` alone while a request is pending, 16-cycle and
60-cycle pulses, and writes on every second pclk edge after the release at
aimed phases) and the resets of ``reset_gated`` during a transform, as the
arguments say.

``make prove-mutants`` tries to prove each of 25, 98 and 103 equal to the
RTL with the equivalence checker (run proofs-01). It applies the survivor to
a copy of the RTL (``tests/cases/mutant_NUMBER.patch``), synthesizes the copy
with every register kept and compares the unit that holds the mutant with
the unmutated unit from a reset held for 4 clock ticks. The unit's outputs
are its only link to the rest of ``feq``, so a proof with every input free
would also hold in the design. Survivor 103 changes the FFT's addresses while
the working store and snapshot macros are disabled, so it is compared on
``tests/cases/feq_fft_observed.sv``, which shows each address and write data
only with its enable and the power fields only with ``power_valid``, as the
macros and the averager read them. That view rests on the argument above,
not on a proof. ``make check-prove-mutant-bad`` shows the script refuting a
reset mutant of ``request`` in ``feq_cdc`` within a second.

None of the three is proved. Each check ended without an answer within its
budget, so the survivors keep the arguments above. The checker found no
relation between the registers of the two designs, because the mutated
register differs from its partner after reset and agrees again only later,
or, for 25, because the clip is out of reach only through a bound on the
40-bit sum. The verdict lines are among the log excerpts in
``tools/README.rst``.

========== ==================== ======== ==========================================
Survivor   Unit                 Budget   Result (run proofs-01)
========== ==================== ======== ==========================================
25         ``feq_adapt``        1,200 s  no answer, budget used up at 905 s
98         ``feq_cdc``          600 s    no answer after 86 s, also with registers
                                         that no reset sets taken as chosen after
                                         reset, and in the two other sequential
                                         modes
98         ``feq``              1,200 s  no answer, budget used up at 1,041 s
103        ``feq_fft_observed`` 900 s    no answer, budget used up at 880 s
103        ``feq_fft``          900 s    refuted at ``ram0_addr[2]`` while
                                         ``ram0_ce`` and ``ram0_we`` are low, 8
                                         cycles after reset, which no port of
                                         ``feq`` shows
========== ==================== ======== ==========================================

The argument for the engine grant exclusion rests on the step being shorter
than a transform, which holds at every tap count because neither length
depends on ``TAPS``.

GATE_OFF and REVISION
---------------------

The 2.1 function is in the RTL, with REVISION 0x31 in release 3.1, and its
checks are folded into four runs of ``design.json``. Every STATUS read of
those runs must show the expected REVISION and 0 in bits 23:5. The bench
takes the expected REVISION from the define ``FEQ_REVISION``, which the bench
of each design file sets (8'h31 in ``design.json`` and ``design_fast.json``).
The bench has no default for it, so a design file without it does not build.
``make bench-revision-bad`` builds the bench with 8'h30 expected, which the
``registers`` run must fail on the RTL, and without the define, which must
stop the build. One message of the locked ``tb/feq_tb_control.svh`` still
names 0x30000001 as the expected STATUS after reset, although its check
compares with the constant.

============== ===================================== =======================================================
Run            Steps                                 Checks
============== ===================================== =======================================================
registers      after a reset, CTRL writes with the   GATE_OFF resets to 0 and reads back at every byte
               FFT and the engine idle, against      offset, bit 19 alone changes, unlisted bits stay 0, a
               other CTRL fields, twice in           STATUS write is refused and changes nothing, loop A is
               mid-transform and twice in mid-step   exact after the writes while busy
reset_gated    17 aimed CTRL writes with both units  CTRL after each write, and GATE_OFF cleared by
               idle, at six phases of pclk, writes   ``rst_dsp_n``; with the probes, the edge on which each
               that leave GATE_OFF as it is, and a   gate follows the write
               pair after ``rst_dsp_n``
reset_taps     one workload sequence from a reset,   every completed access and output cycle equal the
               four times: GATE_OFF 0, 1, changed    first sequence's, except GATE_OFF in CTRL; with the
               while busy and changed the other way  probes, every macro write too
resets         ``rst_dsp_n`` alone and ``presetn``   GATE_OFF cleared by the first and kept by the second,
               alone with GATE_OFF set in traffic    an access in the first pclk cycle after each reset,
                                                     the held loops exact after ``presetn``
============== ===================================== =======================================================

The sequences of ``reset_taps`` are released a whole number of phase periods
apart, so each sees every edge at the same offsets. Since the pclk period
shares no factor with the clk_dsp period, pclk and clk_dsp come back to the
same phase every 10,000 clk_dsp cycles at 0.889 ns and every 10,001 at 0.800
and 1.000 ns.

Probes of the clock gates and macros
------------------------------------

``tb/feq_gate_tb.sv`` is a second top that instantiates ``feq_tb`` and binds
probes to the pins of the clock gate cells (ICGx2_ASAP7_75t_L) and of the
macro models (fakeram7_256x32, fakeram_256x64, fakeregfile_64x64). It runs
the same twelve runs with ``+test=NAME``. Each probe names its instance from
its path and must find exactly one of each: three clock gates and eight
macros. The synthesized and the final netlist of the layout in build each
hold exactly one instance of each under the same names. With the probes
attached:

- with GATE_OFF clear and clk_est out of reset, a gate passes no edge more
  than 2 clk_est edges before a unit's first macro access or 12 after its
  last, and the two working store macros are never written on one edge;
- after each ``rst_dsp_n`` release clk_est rises at R+4, R+6 and so on, both
  gates are open up to R+10 and closed after it while the units are idle, and
  every clk_est edge under reset passes both gates;
- each aimed CTRL write of ``reset_gated`` must show the old GATE_OFF at each
  gate up to the executing clk_est edge E and the new one from E+1;
- the macro writes of each sequence of ``reset_taps`` must equal those of the
  first, and the comparison is shown finding one flipped bit.

The probes are not part of the bench of ``design.json``, because sign-off
counts a bind as a reach inside the design and fails the design check on it
(run bench-01, with the gate bench added to the files of the bench). So
sign-off's mutants, coverage and netlist runs do not see them. ``make
probe-bench`` runs the twelve runs under the probe top on the RTL in the
four-state simulator, and ``make probe-bench-bad`` runs ``registers`` on a
copy with survivor 20 and ``workload`` on a copy with survivor 21
(``tests/cases/mutant_20.patch`` and ``mutant_21.patch``, each without the
RTL assertions, as in the netlist that the command's mutants run on), each
of which must fail. Both are part of ``make ci`` and of ``make signoff``. In the four-state simulator all twelve runs of the gate bench pass
on the RTL at 0.800 and 0.889 ns. On the copy with survivor 20 ``registers``
fails at both periods, first at ``probe: at clk_est edge R+12 after the
release of rst_dsp_n, clk_fft rose and clk_adapt did not rise`` (64.008 ns at
0.889 ns). On the copy with survivor 21 ``workload`` fails at both periods,
first at ``probe: u_fft_ram0 and u_fft_ram1 both written at clk_dsp edge
2538, addresses 0x32 and 0x00`` at 0.889 ns. Before the power-up reset held
``presetn`` for 4 pclk cycles, all twelve runs failed on the copy with
survivor 20 and eleven on the copy with survivor 21 (``bypass`` runs no
transform). The other runs on these copies were not repeated with this
testbench. Two assertions in the RTL check
the same two faults in every RTL simulation of the bench: each unit clock has
an edge only with its enable (``feq.sv``), and the working store is written
only while enabled (``feq_fft_ram.sv``). The netlist of the mutants keeps no
assertion.

Release 2.1
-----------

Release 2.1 was verified on a patched copy of the 2.0 sources, with the
twelve runs of its bench and the gate bench as an extra bench of its own
configuration, which a release run leaves out. It rebuilds from commit
908876c. With the gate bench, mutants were 29 of 30 and 18 of 20, and 20 was
caught by ``gate_edges`` and 21 by ``gate_registers``. At its release run
(signoff-17) they were 90% and 90%, and coverage 100% of lines and branches.
Before the patch was written, every run of the 2.0 bench ran on copies of
the 2.0 RTL with each gate's enable held at 1 (run forced-01). Every access,
output cycle and loop result was identical to the unchanged RTL, so GATE_OFF
covers both gates.

The grade's RTL changes
-----------------------

Release 3.0 rearranged the filter's multiplier and pre-add (commit dd98409)
and the adaptation engine's sums and response (commit 187ec9c) to meet the
1.25 GHz clock, with the same function cycle for cycle. The registers of
those units now hold other contents (the filter's partial products,
products, pairs and counts, the engine's sums, carries, weights and
response), so no register of the old RTL has a partner in the new one, and
the two are not proved equal:

============================================ ==================================== ===========
Proof                                        Result                               Run
============================================ ==================================== ===========
Engine, old RTL against the new netlist      undecided (exit 2)                   place-05
Engine, sequential proof of the unit from    undecided (exit 2)                   place-05
reset
Filter, old RTL against the new netlist      undecided, 1,872 registers without   place-06
                                             a partner
New RTL against its own placed netlist, each equivalent (exit 0)                  place-05,
change                                                                            place-06
============================================ ==================================== ===========

In place of a proof, these ran on the new RTL and passed:

- the locked testbench, every run at 0.800 and at 0.889 ns, with the
  spectrum interval of 1,591 clk_est cycles (runs place-05 and place-06);
- the model tests and the four-state runs, at both grades after the engine
  change (run place-05) and again after the filter change, with the case
  check and the probe bench (run place-06);
- sign-off's coverage and mutants at 0.800 ns, as given above;
- a comparison of the old and the new RTL in Verilator over 200,000 random
  cycles, which was made outside the repository and has no run record.

The equivalence of the old and new RTL is therefore a listed weakness (see
`What is not verified`_). The testbench compares every output cycle of both
inputs and every result of the loop with the model, but it sees only the
stimuli and tap sets of its twelve runs.

What is not verified
--------------------

- Every bench run uses eleven taps, the size the block is built at. The case
  files for 5, 7 and 9 taps are checked only by the bench's filter reference
  check.
- No bench run toggles ``scan_clk`` or leaves the functional mode. Scan is
  checked only by the shift simulation on netlists, and capture is not
  simulated. The shift simulation loads GATE_OFF with 0 and with 1 and
  requires both gated clocks to pulse on every shift edge (``make
  scan-shift``, with its bad netlists in ``make check-scan-gates-bad``).
- The routed timing report and the ECO report judge no slack, and neither
  has been shown failing on a bad input. Sign-off judges the slack of the
  database that they report on.
- ``check-views`` compares bit 0 of five ports, not every arc of a view.
- The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics, and the hand-off checks differ between corners only in
  the Liberty that they read.
- The simulations have no delays, so metastability in the synchronizers and
  the timing of the crossings are left to the sign-off timing and crossing
  checks. The edge on which GATE_OFF acts, the first edge served after a
  reset and the subtraction edge of CLIP_CNT rest on simulation without
  delays.
- The clock gates' edges and the macro writes are judged only by the probes
  of the gate bench, which sign-off does not run, since it refuses a bind in
  the bench of ``design.json``. Survivors 20 and 21 are caught there
  (``make probe-bench-bad``) and by the RTL assertions, but not by the bench
  that sign-off runs at a release, and survivors 25, 91, 98 and 103 keep the
  arguments above, since their proofs ended without an answer.
- The gate bench has not been run on the netlists. Its probes find one
  instance of each cell and macro there by name, which was checked on the
  netlist files, not in simulation.
- The first access after a reset is simulated at both grades and at
  1.000 ns, but only at the release points and pclk phases that ``resets``
  places. The other phases of the interface's table rest on its derivation.
- The six ``dsp_reset_case`` resets of ``resets`` hold ``rst_dsp_n`` until the
  access that met them has ended, so the two called pulses of 16 cycles last
  about 30 to 40 ns. Only the first-access case with a waiting TARGET write
  releases a pulse of exactly 16 cycles.
- ``aimed_bypass`` cannot see from the ports whether the capture it aimed at
  had started before the marker. Coverage shows that the discard was reached.
- The loop is followed for a limited number of steps on periodic stimuli
  (four a loop in ``workload``), so convergence over long runs and with
  changing input is not shown.
- The filter and engine of release 3.0 are not proved equal to those of
  release 2.1 (`The grade's RTL changes`_). The locked testbench, the model
  tests and an unrecorded random comparison stand in for the proof.
- The fault copies of the taps, the pre-add and the engine were written again
  against the new RTL and tried only in their named run at 0.800 ns. Four
  copies are caught by one run each: ``preadd_clamp`` by ``bypass``,
  ``fft_carry9`` by ``averaging`` with seeds chosen against it at eleven
  taps, ``adapt_round40`` by ``saturation`` and ``adapt_realized16`` by
  ``clamp``.
- Mutant 91 survives on the RTL of release 3.0, and its argument rests on
  the same reasoning as the engine grant exclusion, not on a proof.
- The guards on the count of -512 pairs in ``bypass`` and on a short spectra
  case file have not been seen failing.

Clip counters
-------------

A clip scoreboard (``tb/feq_tb_clip.svh``) follows the bench's reference
filter, which knows each sample before saturation, and counts the clipped
output cycles of each input exactly. Every CLIP_CNT read is compared with that
count, and a read that meets an increment may return the count before or
after it. The reference filter's clip flags are checked against those of the
model in the filter case files (``make check-cases``).

An aimed write lets the bench know the clk_dsp edge of a subtraction. The
bench raises the request on a pclk edge P at least 0.1 ns from any clk_dsp
edge and counts the edges from the interface's rule: the write executes at
the fourth clk_est edge after P, and the counts take it at the second clk_dsp
edge after that. For an aimed write the scoreboard subtracts on that edge
alone and also keeps the counts that a subtraction one edge early or one edge
late would give. The case must make the three differ on both inputs, or the
bench fails itself, and a read that matches a neighbour is reported as one
edge early or late.

============ ====================================================================
Run          CLIP_CNT checks
============ ====================================================================
registers    0x024 mapped, a write larger than the counts, byte offsets, clip
             bursts subtracted by write-back, every power of two subtracted
             from both counts, both counts stopping at 0xFFFF after more than
             65,535 clipped cycles, then an aimed write-back of 0xFFFF while
             clipping, after which a read must equal exactly the clips from
             the subtraction edge on (BL-03)
saturation   a tap set of gain three on both inputs clipping in every cycle,
             reads and a write meeting increments, a write meeting a clip in
             the same clk_dsp cycle, read, burst, write-back and a read equal
             to the burst (ECO-01), and an aimed write of 0xFFFF while every
             cycle clips, which clamps both counts at 0 on the subtraction
             edge and tells that edge from both neighbours
bypass       no count while both inputs with saturating taps are bypassed
resets       ``rst_dsp_n`` alone and ``presetn`` alone during a CLIP_CNT read
             and write in mid-count, a CLIP_CNT access in the first cycle
             after each reset ends, and a read, ``rst_dsp_n`` alone, new clips,
             the stale write-back and a read, in which A keeps the difference
             and B stops at 0 (BL-03)
============ ====================================================================

The RTL asserts that the write data is stable when the counter takes it
(``value_held``). Three copies of the RTL outside the repository show the
power of these checks. A counter that subtracts one clk_dsp edge early failed
``saturation`` and ``registers``, each named one edge early, as did one that
subtracts one edge late. Counts that survive ``rst_dsp_n`` failed ``resets``
on the stale write-back. Only the two aimed writes check the edge. Every
other CLIP_CNT write accepts a subtraction on any edge, and the checks rely
on simulation without delays.
