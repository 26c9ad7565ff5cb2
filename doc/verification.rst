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

It printed ``21 passed, 0 failed`` at commit 19bbb1e. To see that its checks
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

``make check-cases`` regenerates the ``tb_`` files into the build folder and
fails if any committed file differs, is missing or is no longer generated.
CI runs it, and ``make check-cases-bad`` shows it failing on a copy with one
word changed.

Testbench
---------

``tb/feq_tb.sv`` instantiates ``feq`` once and drives clk_dsp at the period
of ``design.json``, pclk at 10 ns with its phase drifting through every
offset, and the two resets. Its parts are:

======================== ===============================================================
File                     Content
======================== ===============================================================
``feq_tb_outputs.svh``   converter stimulus (random or periodic) and the output checker
``feq_tb_apb.svh``       APB master and the interface assertions
``feq_tb_control.svh``   register steps shared by the runs: CTRL, taps, swaps, loops
``feq_tb_runs.svh``      the runs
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

Runs
~~~~

Select a run with ``+test=NAME``. ``design.json`` lists the twelve runs, which
took 29.2 s of simulation together on the release 2.0 bench, within the 40 s
of the bench. The clip counter checks in four of them are given under `Clip
counters`_.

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
                 and writes, after odd and even  or phantom access, reset values, the     SR-2
                 access counts, 16-cycle pulses, first access after release, a cancelled
                 an access in the first pclk     bin read
                 cycle after release
``reset_gated``  ``rst_dsp_n`` during a          loop control idle and every register at  DR-02
                 transform, during a step and    its reset value, gains and averages
                 with both clocks gated off      cleared, loops correct after restart
``reset_taps``   ``rst_dsp_n`` in mid-traffic    cleared gains and averages, the first    DR-05
                                                 taps after the reset
``swap_order``   loop A, four spectra a step     averages after two spectra of each step  DR-07
                                                 come from the new taps
``clamp``        both loops driven to the gain   both limits reached, held state exact    DR-08, SR-1
                 limits
``registers``    every register and window,      reset values, field masks, byte offsets, none
                 unmapped addresses, tap and     refusals, SWAP_CNT, INTERVAL across a
                 SWAP writes while the loop owns stop of more than 65,535 cycles
                 the taps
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

In ``aimed_bypass`` the bench aims each CTRL write from the marker of the
write before, since it sees no clk_est edge. The first part ends bypass so
that its marker falls in output cycles 1 to 6 of a frame, where a snapshot
that has already started must be discarded and taken again. The second part
sets bypass in successive trials until one write holds the loop and a write
one clk_est cycle later lets the step run, which puts that write in the last
cycle before the step. The bench prints the offsets it reached. With the
snapshot unit changed so that it never discards a capture (a copy of the RTL
outside the repository), the first part failed in the three attempts whose
marker fell in frame cycle 2, on 13 to 15 of the 16 bins read, as it must.

Netlist simulation
------------------

The sign-off command also runs every bench run on the synthesized and on the
routed netlist, each from four start states of the registers (three random
seeds and all ones). In run signoff-07, on the netlists of the closure
layout, all 24 passed.

Four-state runs
---------------

``make bench-four-state`` (``tools/run_bench_four_state.sh``) runs every bench run of
``design.json`` in the four-state simulator. At commit 8f8aae7, whose bench
and RTL are those of 19bbb1e, all 12 passed in 13 s.

``make xcheck`` (``tools/run_xcheck.sh``) runs ``tests/xcheck/feq_xcheck_tb.sv``
from an unknown state with both resets held from time 0. After release it
checks that no control output (``chan_x_swap``, ``apb_pready``,
``apb_pslverr``) and no data output is unknown, reads ID and STATUS, and then
watches every output for 4,000 cycles of random traffic. The same run with
the resets never asserted must fail, and the script fails if it passes.
At commit 19bbb1e it printed ``XCHECK PASS`` and then ``xcheck: 2 passed, 0
failed``.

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
group and the totals must agree with the layout. ``make handoff`` runs the
check. ``make check-spares-bad`` gives it a list with one cell left out and a
master, a place and a flop's clock changed, which must fail the items present,
master, place, clock and groups, and a layout in which one gate input is moved
to the gate's output, which must fail the items inputs tied and outputs open.
Both failed as they must on the layout of run spare-02.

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

Coverage
--------

Coverage comes from the sign-off command over the twelve runs. In signoff-12
it gave 100% of lines (1,127 of 1,127) and 100% of branches (503 of 503),
against bars of 90%. The same figures came from the work tree's run
``signoff run signoff/feq.toml --only lock,design,bench,coverage,mutants``
on the release 2.0 bench.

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

In signoff-12 the bench caught 27 of 30 mutants over all modules (90%, bar
85%) and 17 of 20 in control logic (85%, bar 70%). The command proved two
more equivalent and replaced them (12, ``real_square`` stuck at 1, a survivor
of release 1.0, and 90, ``second`` stuck at 0 in the second butterfly rank).
Six survive. Five are the survivors of release 1.1, and 91 survived in
release 1.0, was proved equivalent in release 1.1 and was left undecided
here when its proof ran out of time.

Each survivor was applied by hand to a copy of the RTL outside the
repository, and all twelve runs passed on every copy. For each, no sequence
at the ports can show the change, for the reason below. These are arguments
from the RTL, not proofs, and no better test exists for them.

=========================================== =====================================================
Survivor                                    Why no port sequence shows it
=========================================== =====================================================
20: FFT clock gate enable stuck at 1        The FFT, its working store and the snapshot read
                                            port get edges while the FFT is idle. Then busy
                                            is low and no start comes, so the sequencer and
                                            ``power_valid`` hold and every memory enable is
                                            low. Only pipeline registers change, and at the
                                            next start they hold positions before cycle 0,
                                            which leave the pipeline before the first write
                                            (cycle 11) or power (cycle 9 of the split).
21: ``we_in`` of ``u_fft_ram0`` stuck at 1  Reads of ram0 in passes 1 and 3 also write the
                                            read address. The memory returns the old word on
                                            a write, each pass reads every address once, and
                                            ram0 is rewritten in full (pass 2, or pass 0 of
                                            the next transform) before it is read again. The
                                            argument rests on the macro returning the old
                                            word, as the specification states.
25: bit 9 of the positive clip value of     The clip value of c[1] becomes 1535. With the gains
``u_adapt.coefficient[1]``                  clamped, c[1] never exceeds 489, so the clip never
                                            acts.
91: ``adapt_select`` stuck at 0 in the      The change acts only when both inputs are in
grant of input B                            LOOP_WAIT at once, which the schedule never allows
                                            (see the engine grant above).
98: ``acknowledge`` reset to 1 in           After each clk_est reset the acknowledge then equals
``u_apb.u_cdc``                             ``est_closed`` until both fall in the same cycle,
                                            when the request is seen low. Meanwhile the capture
                                            is blocked, and on the pclk side the closed level,
                                            through a synchronizer of the same depth, already
                                            gives the same finish, error and ready.
103: ``u_fft.cycle`` reset to 16            The count is read only while busy, and the start
                                            edge sets it to 0 in both. Values registered from
                                            the idle count at that edge fill the position
                                            before cycle 0, as for mutant 20, and bits 1:0
                                            agree.
=========================================== =====================================================

The argument for mutant 91 and the third exclusion both rest on the step
being shorter than a transform, which holds at every tap count because
neither length depends on ``TAPS``.

Release 2.1
-----------

Release 2.1 is verified on the patched copy of the sources
(``build/feq/gate/source``), with the bench of the patch. The twelve runs of
``design.json`` stay as they are, and the only change to them is the reset
value of STATUS, which now holds REVISION. Sign-off allows twelve runs to a
bench and no reference inside the design, so the new runs stand in a second
bench of the same top, ``feq_gate_tb``, which instantiates ``feq_tb`` and
binds probes to the pins of the clock gate cells and the working store
macros. Sign-off runs it as an extra bench of ``feq_gate`` (``make
gate-function``). It counts for coverage and mutants outside a release, and a
release run leaves it out.

============== ====================================== =========================================================
Run            Drives                                 Checks
============== ====================================== =========================================================
gate_registers CTRL writes with the FFT and the       GATE_OFF resets to 0 and reads back, bit 19 alone
               engine idle and busy, STATUS writes    changes, REVISION reads 0x21 on every STATUS read, and a
                                                      STATUS write is refused and changes nothing
gate_edges     aimed CTRL writes with both units      Each gate holds the old GATE_OFF up to the executing
               idle, at six phases of pclk against    clk_est edge E and the new one from E+1; after each
               clk_dsp, and across rst_dsp_n          ``rst_dsp_n`` release the gates are open up to R+10 and
                                                      close after it
gate_compare   one workload sequence three times:     Every completed access, every output cycle and every macro
               GATE_OFF at 0, at 1 from reset, and    write equal the first sequence's; the comparison is shown
               written in mid-transform and mid-step  finding one flipped read and one flipped output cycle
gate_resets    ``rst_dsp_n`` alone and ``presetn``    GATE_OFF cleared by the first and kept by the second, and
               alone with GATE_OFF set in traffic     an access in the first pclk cycle after each reset
============== ====================================== =========================================================

In every run the probes hold each gated clock edge against the accesses of
its unit: with GATE_OFF clear and clk_est out of reset, a gate may pass no
edge more than 2 clk_est edges before a unit's first macro access or 12 after
its last, and the two working store macros are never written on one edge.

Two assertions in the patched RTL serve the twelve runs as well: each unit
clock has an edge only with its enable (``feq.sv``), and the working store is
written only while enabled (``feq_fft_ram.sv``). In the four-state
simulator a copy of the patched RTL with the FFT gate's enable held at 1
(survivor 20 of release 2.0) fails the first in the workload run, a copy
with ``we`` of ``u_fft_ram0`` held at 1 (survivor 21) fails the second, and
the twelve runs pass on the patched RTL. Sign-off's mutants are simulated on
a flattened netlist of the RTL, which keeps no assertion, so there the two
are caught by the gate bench: 20 by ``gate_edges`` and 21 by
``gate_registers`` (``make gate-function`` with coverage and mutants in the
work tree, on the patch of commit 8e10e09).

======================================= ======================= =====================
Figure                                  With the gate bench     Bench of design.json
                                                                alone (signoff-14)
======================================= ======================= =====================
Coverage, lines and branches            100%, 100%              100%, 100%
Mutants caught, all                     29 of 30 (96.7%)        90.0%
Mutants caught, control                 18 of 20 (90%)          90.0%
======================================= ======================= =====================

The command proved 12, 90 and 91 equivalent in that run. Survivors 25, 98
and 103 keep the arguments above, since the patch does not touch their
logic, and at a release 20 and 21 survive again with the arguments above,
because the gate bench is left out there.

Before the patch was written, every run of the 2.0 bench ran on copies of the
2.0 RTL with each gate's enable held at 1 (``make forced-open``, run
forced-01). Every access, output cycle and loop result was identical to the
unchanged RTL, so GATE_OFF covers both gates.

What is not verified
--------------------

- Every bench run uses eleven taps, the size the block is built at. The case
  files for 5, 7 and 9 taps are checked only by the bench's filter reference
  check.
- No bench run toggles ``scan_clk`` or leaves the functional mode. Scan is
  checked only by the shift simulation on netlists, and capture is not
  simulated.
- The routed timing report and the ECO report judge no slack, and neither
  has been shown failing on a bad input. Sign-off judges the slack of the
  database that they report on.
- ``check-views`` compares bit 0 of five ports, not every arc of a view.
- The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics, and the hand-off checks differ between corners only in
  the Liberty that they read.
- The simulations have no delays, so metastability in the synchronizers and
  the timing of the crossings are left to the sign-off timing and crossing
  checks.
- The six surviving mutants are argued above, not proved, and none has a
  test that catches it.
- ``aimed_bypass`` cannot see from the ports whether the capture it aimed at
  had started before the marker. Coverage shows that the discard was reached.
- The loop is followed for a limited number of steps on periodic stimuli
  (four a loop in ``workload``), so convergence over long runs and with
  changing input is not shown.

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
