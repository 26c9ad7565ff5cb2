power-01: where the workload power of release 3.0 goes
======================================================

This record measures the workload power of release 3.0 and sets the power
goal of release 3.1, the memory clock gating revision of the 1.25 GHz grade.

How it was made
---------------

A clean clone of commit 54efb0f ran ``make signoff THREADS=8``. Its final
DEF has the sha256 of signoff-20 (7525d2ac...), and sign-off's power check
passed on it with the same total as signoff-20. The check writes a table of
every instance's internal, switching and leakage power
(``power/instances.tsv``) from the final netlist, sign-off's own extraction
and the activity of the workload run at 0.800 ns on that netlist. The run was
stopped after its power check, and none of its other results are used here.

Two of the project's own steps add to that table:

- ``make power-activity`` runs the workload of the locked testbench at 0.800
  ns in the four-state simulator under ``tests/power/feq_activity_tb.sv``. It
  counts the edges of every macro clock pin against its enables, the loads of
  the register banks and the loop events. It ran on the RTL of the 3.1
  sources, which differ from release 3.0 only in REVISION, so every count is
  that of release 3.0 (3.1 s of simulation). ``make power-activity-bad``
  shows its judge refusing a wrong line count, a zero counter, a missing end
  line and a failed bench.
- ``make power-report POWER_SIGNOFF=<clone>/build/feq/signoff`` runs
  ``scripts/power_breakdown.py``. It reads sign-off's instance table, the
  final netlist and its activity annotation, traces every clock from its port
  through buffers, muxes and gates, assigns each cell to a unit by name or by
  the named registers that its outputs reach, and prices each macro clock pin
  from its edges and the kit's Liberty (1.345 pJ a transition).
  ``make power-report-bad`` shows it refusing an instance table cut in half.

The macro views are typical only and the activity comes from a run without
cell delays, so every figure is an estimate, and glitch power is left out.

Power by class
--------------

Sign-off adds the specification's macro powers to each macro whatever its
activity: 4.45 mW a snapshot macro and 3.34 mW each other macro at 0.800 ns,
31.16 mW together. No design change moves that part. The rest, 42.757 mW, is
the macros' own view power and the standard cells.

============================== ========= ========= ========= =========
Class (mW)                     Internal  Switching Leakage   Total
============================== ========= ========= ========= =========
Clock network (251 cells)      1.449     2.205     0.002     3.656
Sequential (6,834 cells)       9.440     1.227     0.018     10.686
Combinational                  2.760     4.531     0.045     7.336
Macro views (8 macros)         20.038    0.010     1.031     21.079
Part that the design moves     33.688    7.974     1.096     42.757
Fixed macro powers                                           31.160
Workload total                                               73.917
============================== ========= ========= ========= =========

Of the macro views' 21.08 mW, 20.03 mW is the energy of their twelve clock
pins and 1.03 mW their leakage. Their data, address and output pins take
0.010 mW together.

Power by unit
-------------

Cells without a hierarchical name are placed in the unit whose named
registers their outputs reach. Clock buffers, clock gates and the macros'
clock buffers are counted as the clock network of their clock.

=============================== ======== ======== =============================================
Unit                            mW       Cells    Note
=============================== ======== ======== =============================================
Snapshot macros                 16.385   527      views 16.116 mW, the rest hold and input cells
FIR A                           7.261    9,762
FIR B                           7.258    9,753
Average macros                  3.644    769      views 3.625 mW
Clock network, clk_dsp          3.073    100      4,116 sinks
FFT working store               1.352    140      views 1.339 mW
FFT                             0.875    8,005
Clock network, clk_est          0.561    125      clk_est 0.332, FFT gate 0.175, engine gate 0.055
Snapshot control                0.489    347
Adaptation engine               0.331    9,117
Hold delay cells                0.327    1,473    outside the units' own names
Taps A and B                    0.477    1,354
Loop control and registers      0.167    1,029
Ports and unplaced logic        0.154    253
Spare cells                     0.124    728
Clip counters                   0.112    464
APB and crossing                0.077    864
Averager                        0.050    154
Clock network, pclk             0.021    25       85 sinks
Clock head and resets           0.018    37
=============================== ======== ======== =============================================

The clock networks take 3.66 mW, 3.07 mW of it on clk_dsp. The flops' own
clock pins are in their units.

Macro clock pins
----------------

Edges are counted over the whole workload run, 71,791.5 ns (89,739 clk_dsp
and 44,840 clk_est cycles), the window that sign-off's power check uses. A
pin's power is two transitions an edge at 1.345 pJ each.

================= ============ ======= ======== ======= ========
Pin               Clock today  Edges   Enabled  Share   mW
================= ============ ======= ======== ======= ========
u_snap_a0.wclk    clk_dsp root 89,739  320      0.36%   3.362
u_snap_a1.wclk    clk_dsp root 89,739  320      0.36%   3.362
u_snap_b0.wclk    clk_dsp root 89,739  320      0.36%   3.362
u_snap_b1.wclk    clk_dsp root 89,739  320      0.36%   3.362
u_snap_a0.rclk    FFT gate     14,314  2,304    16.10%  0.536
u_snap_a1.rclk    FFT gate     14,314  2,304    16.10%  0.536
u_snap_b0.rclk    FFT gate     14,314  2,304    16.10%  0.536
u_snap_b1.rclk    FFT gate     14,314  2,304    16.10%  0.536
u_fft_ram0.clk    FFT gate     14,314  9,216    64.38%  0.536
u_fft_ram1.clk    FFT gate     14,314  11,520   80.48%  0.536
u_avg_a.clk       clk_est      44,840  6,412    14.30%  1.680
u_avg_b.clk       clk_est      44,840  5,900    13.16%  1.680
All twelve                                              20.028
================= ============ ======= ======== ======= ========

The enabled column counts the edges at which the pin's own enable is
asserted: ``we`` for the write clocks, the shared ``snap_re`` for the
snapshot read clocks and ``ce`` for the others. The FFT working stores write
at 4,608 edges each.

The four snapshot macros share ``snap_re``, which is high on all 256
stage-0 read cycles of every transform. Each macro's own reads are the edges
with ``snap_re`` high, the transform's input equal to the macro's input, and
``read_address[7]`` (``cycle[0]`` at stage 0) equal to the macro's half:

================= ============== ========== ==============
Macro             Shared enable  Own reads  Share of edges
================= ============== ========== ==============
u_snap_a0         2,304          640        4.47%
u_snap_a1         2,304          640        4.47%
u_snap_b0         2,304          512        3.58%
u_snap_b1         2,304          512        3.58%
================= ============== ========== ==============

The measurement also checks these counts against the words that the FFT
takes at the next edge. The averager macros' enabled edges split by cause as
follows, with no edge unexplained and none with two causes:

========== ========== =========== ============ ============= ========== ===========
Macro      Power read Power write Engine read  Engine write  APB read   Clear write
========== ========== =========== ============ ============= ========== ===========
u_avg_a    1,280      1,280       2,048        1,024         524        256
u_avg_b    1,024      1,024       2,048        1,024         524        256
========== ========== =========== ============ ============= ========== ===========

Snapshot data and address pins. The kit's views charge 0.013 pJ a data pin
transition, and the four macros' data, address and output pins take about
0.001 mW each. The cost of pins that load every cycle lies in the cells that
drive them: the write data registers of the snapshot control (0.169 mW an
input, 0.101 mW of it their clock pins) and the 523 hold and input cells on
the macros' input nets (0.269 mW). Of the 89,680 cycles in which the write
address or data change, 89,360 (99.6%) have ``we`` low. Holding the write
data and address outside the windows would save about 0.4 mW (the data part
of the registers and the input nets), so it does not pay, and it is not a
candidate.

Register banks with a load enable on an ungated clock
-----------------------------------------------------

The clock share is the median power of flops of the same master and clock
whose output stays nearly still, times the bank's flops.

==================== ===== ============ ======== ======= ========== ======== ===========
Bank                 Bits  Clock        Edges    Loads   Duty       mW       Clock share
==================== ===== ============ ======== ======= ========== ======== ===========
Shadow taps A, B     72    clk_est      44,840   24      0.05%      0.055    0.057
Active taps A, B     108   clk_dsp root 89,739   4       0.004%     0.168    0.171
CTRL, TARGET, mask   67    clk_est      44,840   4       0.01%      0.053    0.053
Spectra and swaps    64    clk_est      44,840   17      0.04%      0.050    0.050
INTERVAL             32    clk_est      44,840   42,225  94.2%      0.027    0.025
APB read data        32    pclk         7,179    889     12.4%      0.004    0.004
Crossing, pclk side  43    pclk         7,179    889     12.4%      0.005    0.006
Crossing, clk_est    76    clk_est      44,840   889     2.0%       0.057    0.060
Averager update      45    clk_est      44,840   2,304   5.1%       0.037    0.036
Snapshot write data  128   clk_dsp root 89,739   1,280   0.7%       0.338    0.202
==================== ===== ============ ======== ======= ========== ======== ===========

The figures of the tap banks are per input. The per-bin gains are in the
average macros. The engine's gain registers (``stepped_gain``,
``realized_gain``) and every other engine bank are already behind the
engine's gate, so no gain register is on an ungated clock. No bank reaches
the 0.5 mW at which the plan gates a bank. The largest, an active tap bank,
takes 0.17 mW, nearly all of it clock, and the four tap banks together take
0.45 mW. Gating them would also stop a share of the clk_dsp leaves, about 0.1
mW, against four more gates whose enables must carry the reset and GATE_OFF
terms. No bank gate is proposed.

The workload's loop against the fastest loop
--------------------------------------------

In the workload both loops run with SPECTRA at 1 and stop for the bench's
register traffic. The fastest loop that the specification allows keeps the
FFT busy, with a spectrum every 1,591 clk_est cycles, each input refreshed
every second spectrum, and a step after each of its spectra.

================================ ============== ===================
Over 44,840 clk_est cycles       Workload       Fastest loop
================================ ============== ===================
Transforms                       9              28.2
Snapshots, per input             5              14.1
Steps, per input                 4              14.1
FFT busy                         14,292 (31.9%) 44,840 (100%)
Engine busy                      6,224 (13.9%)  about 22,000 (49%)
================================ ============== ===================

The workload therefore runs the loop at about a third of its fastest rate.
The saving on the write clocks hardly depends on it, since a snapshot macro
writes 64 words in every 6,364 clk_dsp cycles even at the fastest rate. The
read clocks cost more at the fastest rate, because the FFT gate then passes
every clk_est edge (1.68 mW a pin), while each macro still reads on 4% of
them. The averager macros are busier (about 40%).

Candidate gates
---------------

Each gate stands behind the project's gate wrapper, with its enable from one
register on the gate's own clock. The test enable of each is ``scan_en``,
and GATE_OFF holds each open too.

=============== ============== ========================================== ================ ===========
Gate            Clock of gate  Enable register and the state it follows   Known ahead      Saving, mW
=============== ============== ========================================== ================ ===========
Snapshot write, clk_dsp root   ``write_lower[x]`` and ``write_upper[x]``  one cycle, from  13.40 pins,
four gates                     of the snapshot control, which already     the frame count  0.14 macro
                               drive ``we``                               and capture      buffers
                                                                          state
Snapshot read,  clk_est        next value of ``snap_re`` for the macro's  one cycle, from  2.06
four gates      (not behind    input and half, from the FFT's             the FFT's cycle
                the FFT gate)  ``read_active``, ``stage``, ``selected``   counter
                               and ``cycle[0]``
Averager,       clk_est        next value of ``ce``: the power pass, the  one cycle, from  2.90
two gates                      update stage, the engine's access, the     the sequencers
                               APB window read and the clear; set by the  and the window
                               clk_est reset and held by the clearing     request
                               state
FFT working     none           used on 64% and 80% of their edges         none             0.30 at
store                                                                                      most, not
                                                                                           taken
=============== ============== ========================================== ================ ===========

The savings assume that each window opens exactly on the edges with the
macro's enable asserted, which the enable registers above give. The new gates
and their enable registers cost about 0.05 mW (an ICGx2 on the clk_dsp root
takes 0.004 mW today). Net of that, the ten gates save about 18.45 mW in the
workload, and about 21.8 mW at the fastest loop.

Goal of release 3.1
-------------------

=============================== ================= =================
Workload power at TT (mW)       Release 3.0       Release 3.1
=============================== ================= =================
Fixed macro powers              31.160            31.160
Macro clock pins                20.028            1.668
Macro buffers behind the gates  0.143             0.001
Gates and enable registers      none              0.05
Rest of the design              22.586            22.586
Total                           73.917            about 55.47
=============================== ================= =================

The proposed goal for release 3.1 is a workload power of at most 57.5 mW at
TT, measured by sign-off on the workload at 0.800 ns. That leaves 2.0 mW
(3.6%) for the new layout and clock tree (the 3.0 layouts route-04 and
signoff-20 differed by 0.22 mW), for windows wider than the enables, and for
hold repair at the gated macros. The whole saving rests on the kit's
placeholder clock-pin energy of 1.345 pJ, so it is an estimate: with real
memories, which charge little for a clock edge without an access, the saving
and the goal would move with them.
