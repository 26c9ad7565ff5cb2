grade-01: the 1.125 GHz routed database timed at the 1.25 GHz clocks
=====================================================================

Release 3.0 runs clk_dsp at 0.800 ns and clk_est at 1.600 ns. Before its plan
is written, the main line's routed and ECO'd database of the 1.125 GHz grade
was timed at those clocks to find where the grade fails and by how much. The
database is ``build/feq/eco/results/6_final.odb`` with its extracted
``6_final.spef``, built by ``make eco`` in the work tree from the sources of
the main line (sha256 d265444e of the database and 63ad2827 of the SPEF,
unchanged from the first session to the last). The clean build of run
signoff-18 gave the same database (same sha256, and byte-identical DEF,
SPEF and netlist), so these are the figures of the signoff-18 database.
Every figure below comes from this run.

``make grade`` (``make/grade.mk``) runs ``scripts/grade_report.py``, which
starts ``flow/grade_timing.tcl`` through the router's command for each mode
(func, shift) and corner (SS for setup, FF for hold), one corner a session,
two sessions side by side on 4 threads each. Each session reads the corner's
Liberty (the ``eco_libs`` list of the layout make file), the database, the
SPEF and the sign-off constraints of its mode with ``SIGNOFF_MODE``,
``SIGNOFF_ROLE`` and ``SIGNOFF_CORNER`` set, ``set ::clock_tree_built 1`` and
propagated clocks, and writes the worst path of every endpoint split into
clock latency, cells and wires. The script runs at ``DSP_PERIOD_PS=800`` and
again at 889 for comparison, sorts the endpoints into groups by endpoint and
startpoint patterns and writes ``grade.txt`` and one folder of session
reports per period into ``build/feq/grade``. This run wrote the same files to
a folder outside the build (``make grade GRADE=FOLDER``), since the build was
in use. The whole target took 46 to 72 s, bad cases included, with the machine shared.

At 889 ps the script gives exactly the flow's routed report of the same
database (``build/feq/eco/reports/routed/routed_timing.txt``):

::

  Against the flow's routed report at 889 ps
    mode  check      flow     here
    func  setup      49.7     49.7
    func  hold        8.5      8.5
    shift setup    4560.7   4560.7
    shift hold        8.5      8.5

The worst setup of this database at 889 ps is +49.7 ps, at an FFT multiplier
(release 2.1 had +65.4 ps at sign-off in signoff-17).

Setup and hold by group
-----------------------

At 800 ps setup fails at SS by 128.3 ps, with 116 failing endpoints and a
total of -2,101.7 ps, in four groups: the FFT multipliers, the adaptation
engine, the converter inputs and the first multiplier stage of the FIRs.
Every other group keeps at least +62.9 ps. Hold at FF does not move with the
period and stays at +8.5 ps. Scan shift keeps its figures, since scan_clk is
unchanged.

Each endpoint is counted once, in the group of its worst path. The clock
rules come first, so the estimation control's endpoints, which the clk_est
reset from a clk_dsp register reaches at every D pin, all count under clk_dsp
to clk_est for setup. The 'other' group is empty in both modes.

==================================== ========== ========== ========= ======= ==========
Group (func unless named)            Setup SS   Setup SS   TNS       Failing Hold FF
                                     889 ps     800 ps     800 ps    800 ps  800 ps
==================================== ========== ========== ========= ======= ==========
Converter inputs                     +58.2      -30.8      -854.0    66      +73.2
FIR adder trees                      +60.0      -29.0      -301.3    25      +13.8
FIR to bus_data and chan_data        +339.1     +250.1     0         0       +16.7
East-west bus, bus_data to chan_data +547.3     +458.3     0         0       +55.6
Output stage (chan_data to pins)     +197.3     +108.3     0         0       +16.1
Snapshot writes (into u_snap\_\*)    +405.6     +316.6     0         0       +22.9
Averager read-modify-write           +240.9     +62.9      0         0       none
Averager, other paths                +905.0     +727.0     0         0       +18.3
FFT and its store                    +49.7      -128.3     -827.1    21      +16.4
Adaptation engine                    +142.5     -35.5      -119.3    4       +19.4
clk_dsp to clk_est                   +298.4     +209.4     0         0       +27.1
clk_est to clk_dsp                   +181.0     +92.0      0         0       +35.0
APB on pclk                          +4233.3    +4233.3    0         0       +14.3
APB crossings, pclk and clk_est      +1526.0    +1348.0    0         0       none
Register file on clk_est             +975.4     +797.4     0         0       +22.3
Clip counters                        +194.4     +105.4     0         0       +26.7
Tap banks                            +350.2     +261.2     0         0       +18.3
Estimation control                   none       none       0         0       +36.6
Clock head and resets                +328.4     +266.1     0         0       +14.3
Scan hops at SI pins                 +223.2     +160.8     0         0       +8.5
Scan shift (shift)                   +4560.7    +4560.7    0         0       +8.5
Shift, capture and ports (shift)     +5494.4    +5494.4    0         0       +9.1
All of func                          +49.7      -128.3     -2101.7   116     +8.5
==================================== ========== ========== ========= ======= ==========

The east-west bus row is timed from the bus registers to the output
registers alone, since the synchronous reset reaches ``chan_data`` too and
is the worst path there (+250.1 ps into ``u_fir_a.chan_swap``). The bus runs
86.9 um east with 151.0 ps of cells and 26.9 ps of wire. The averager's
read-modify-write and the FFT store's paths rest on typical-only macro views
derated by 1.63, so their figures are estimates. "None" marks a group whose
hold endpoints all count elsewhere (the APB crossings have no hold check).

Ten worst setup paths
---------------------

All ten lie inside a clk_est cycle of 1,600 ps. The FFT's seven are the
factor to product multipliers of the first rank, the second rank and the
power stage, 36 to 41 stages, about 1,450 to 1,540 ps of cells (mostly FAx1,
many of them already SLVT) and under 8 ps of wire. The adaptation
engine's three are the tap synthesis sums. Skew is launch later than capture
by 46 to 56 ps, and the common path gives back 34 to 47 ps of it.

===== ======= ======== ======== ======= ====== ====== ======= ===== ====== ===========================================================
Rank  Slack   Launch   Capture  Skew    CRPR   Clk-Q  Cells   Wires Stages Path
===== ======= ======== ======== ======= ====== ====== ======= ===== ====== ===========================================================
1     -128.3  295.6    240.0    -55.7   47.3   101.5  1538.6  4.7   38     u_fft.u_first_rank.factor_b[1] to product_b[30]
2     -112.5  295.6    240.1    -55.6   47.3   101.5  1524.8  4.8   39     u_fft.u_first_rank.factor_b[1] to product_b[29]
3     -79.8   292.1    238.4    -53.7   41.0   83.3   1500.2  5.3   40     u_fft.u_second_rank.factor_a[2] to product_a[30]
4     -72.5   293.0    239.3    -53.7   47.5   111.2  1470.6  7.2   37     u_fft.u_power.factor_b[1] to product_b[29]
5     -71.6   295.6    240.0    -55.7   47.3   101.5  1482.3  4.7   36     u_fft.u_first_rank.factor_b[1] to product_b[28]
6     -50.3   292.4    238.3    -54.0   41.0   105.2  1445.3  5.0   40     u_fft.u_second_rank.factor_a[0] to product_a[29]
7     -38.0   293.0    239.2    -53.8   46.8   103.5  1453.6  5.4   41     u_fft.u_second_rank.factor_b[1] to product_b[30]
8     -35.5   266.0    220.3    -45.7   34.3   86.4   1456.7  13.2  51     u_adapt.s4_bin[5] to u_adapt.sum[4][39]
9     -35.3   266.5    220.7    -45.8   34.3   66.3   1485.2  4.3   52     u_adapt.sum[5][3] to u_adapt.response[31]
10    -33.1   266.0    220.5    -45.5   34.3   86.4   1453.9  13.1  51     u_adapt.s4_bin[5] to u_adapt.sum[4][38]
===== ======= ======== ======== ======= ====== ====== ======= ===== ====== ===========================================================

Times are in ps. Skew is capture latency less launch latency. Every path also
pays 50 ps of uncertainty and 18 to 32 ps of setup time. The worst one, from
``800/func.SS.paths.txt`` of the grade folder:

::

  Startpoint: u_fft.u_first_rank.factor_b[1]$_DFFE_PP_
   1.0  295.6 ^ u_fft.u_first_rank.factor_b[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.0 1940.4 ^ u_fft.u_first_rank.product_b[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1.8 1840.0 ^ u_fft.u_first_rank.product_b[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -50.0 1790.0   clock uncertainty
   47.3 1837.3   clock reconvergence pessimism
  -25.2 1812.1   library setup time
        -128.3   slack (VIOLATED)

The worst failing path of the other two groups:

===== ======= ======== ======== ======= ====== ====== ======= ===== ====== ===========================================================
Group Slack   Launch   Capture  Skew    CRPR   Start  Cells   Wires Stages Path
===== ======= ======== ======== ======= ====== ====== ======= ===== ====== ===========================================================
conv  -30.8   0.0      209.0    +209.0  0.0    423.3  574.1   0.8   8      conv_a_data[32] to u_fir_a.sample[32], 507.6 ps of it delay cells
FIR   -29.0   252.1    208.4    -43.6   22.2   67.3   675.5   7.3   12     u_taps_a.active[22] to u_fir_a.g_phase_partial[3] held[9]
===== ======= ======== ======== ======= ====== ====== ======= ===== ====== ===========================================================

The converter path starts at the 420 ps input delay (423.3 ps with the pin's
driver). The FIR path spends about 280 ps in the four inverters and buffers
that fan the tap coefficient out to the partial-product rows:

::

  67.4  319.4 v u_taps_a.active[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  43.8  363.2 ^ rebuffer810/Y (INVx1_ASAP7_75t_R)
  88.7  451.9 ^ rebuffer811/Y (BUFx2_ASAP7_75t_R)
  71.0  522.8 v _68663_/Y (INVx1_ASAP7_75t_R)
  77.5  600.4 ^ rebuffer2675/Y (INVx2_ASAP7_75t_R)

Of the 25 failing FIR endpoints, 22 start at ``u_taps_a.active`` or
``u_taps_b.active``. The other three are in FIR B: two at the pre-add
(``history`` to ``pair`` at -22.9 ps, ``sample`` to ``pair`` at -2.8 ps) and
one at the second multiplier stage (-0.1 ps).

Converter input window
----------------------

Each of the 80 converter registers was timed from its pin, for setup at SS
and hold at FF. The window is the sum of both slacks. It does not move when
the clock moves, so it tells whether delay alone can place a register inside
the budget.

====================== ================= =================
Figure                 889 ps            800 ps
====================== ================= =================
Setup at SS, worst     +58.2             -30.8
Setup at SS, best      +102.8            +13.8
Setup spread           44.6              44.6
Failing registers      0                 54
Hold at FF, worst      +73.2             +73.2
Hold at FF, spread     14.4              14.4
Window, worst          +145.9            +56.9
Delay cells, SS        467 to 528 ps     467 to 528 ps
Delay cells, FF        155 to 179 ps     155 to 179 ps
Capture latency, SS    207.8 to 209.7    207.8 to 209.7
Capture latency, FF    152.6 to 155.9    152.6 to 155.9
====================== ================= =================

::

  setup SS  hold FF  window delay SS delay FF  input > register (worst six by setup)
     -30.8     87.7    56.9    507.6    169.8  conv_a_data[32] > u_fir_a.sample[32]$_DFF_P_/D
     -29.0     87.2    58.3    506.4    169.3  conv_a_data[27] > u_fir_a.sample[27]$_DFF_P_/D
     -27.4     86.5    59.1    504.4    168.3  conv_a_data[25] > u_fir_a.sample[25]$_DFF_P_/D

Each input carries five to seven delay cells for the 50 ps minimum against the
tree, and they cost three times as much at SS as they give at FF. A scratch
session that timed hold from the converter pins at TT gave +106.8 ps at worst
(+167.6 ps at SS), so the fast corner binds and has 73 ps to give.
Of the 66 failing registers of the group, 21 fail worst on the synchronous
reset from ``u_clocks.u_dsp_rst_sync``: the reset gate stands in the middle
of the delay chain, so the reset path pays the four cells after it (-27.1 ps
at worst).

SLVT alone
----------

In the SS session, after the figures above were written, every RVT or LVT
logic cell on the worst path of each failing setup endpoint was swapped to its
SLVT twin with ``replace_cell``, the SPEF was read again and the design timed
again, round after round until no failing path had a cell left to swap.
Registers, clock gates, clock cells, macros and the HBxp67 delay cells were
left out. The FF session swapped the same 458 cells and timed hold. Nothing
was written back.

===== ======= ======= ======== ========= ========
Round Swapped In all  WNS      TNS       Failing
===== ======= ======= ======== ========= ========
1     417     417     -36.9    -73.4     11
2     15      432     -25.3    -55.2     9
3     9       441     -21.3    -51.2     9
4     9       450     -8.3     -32.1     9
5     8       458     -8.3     -29.9     8
6     0       458     -8.3     -29.9     8
===== ======= ======= ======== ========= ========

============================= ========== ========== ========= =========
Group                         Setup SS   Setup SS   Hold FF   Hold FF
                              before     after      before    after
============================= ========== ========== ========= =========
FFT and its store             -128.3     +9.2       +16.4     +16.4
Adaptation engine             -35.5      +10.7      +19.4     +19.4
Converter inputs              -30.8      -8.3       +73.2     +69.7
FIR adder trees               -29.0      +0.1       +13.8     +13.8
All of func                   -128.3     -8.3       +8.5      +8.5
============================= ========== ========== ========= =========

The SLVT share goes from 4.70% (2,173 of 46,221 cells, without spare cells,
taps and fill) to 5.69% (2,631), far inside the limit of 35%. This database
has less SLVT than release 2.1's 6.7%. The eight endpoints left failing are
converter registers, whose delay is in the delay cells that the trial keeps.

What the grade needs
--------------------

The misses are logic depth, not distance: on every failing path wire is
under 26 ps, and the buses and the output stage keep more than 100 ps.
The floorplan needs no change for setup at this grade.

The FFT's multipliers (-128.3 ps) need RTL retiming within the same cycle
counts. The stage after each product (``product`` to ``v_part`` and
``r_part``) keeps +224 to +384 ps, so the product can be registered in
carry-save form and its carry-propagate add done in the next stage with the
combining adder. SLVT alone reaches +9.2 ps in this estimate, which leaves
nothing for a new placement and extraction. The adaptation engine
(-35.5 ps) is alike. ``s4_bin`` to ``sum`` and ``sum`` to ``response`` fail,
and ``sum`` to ``coefficient`` (+705.5 ps) and ``response`` to
``realized_gain`` (+349.6 ps) can take part of their adders.

The FIR's first multiplier stage (-29.0 ps) loses about 280 ps to the
fanout of the tap coefficients and about 21 ps to skew (the tap bank's
registers are clocked 44 ps after the partial-product registers, 22 ps of
it given back by the common path). Copies of the active tap registers near
each phase, all loaded on the swap edge, or compressor levels moved toward
``sum`` to ``result`` (+345.3 ps, with ``result`` to ``bus_data`` at
+558.0 ps) keep the eight stages and the latency of 37 samples. The
two stages after it keep only +13.9 and +18.7 ps in FIR A (-0.1 ps at one
register of FIR B), so a move must reach past them. For the clock tree, the tap banks' leaves should be balanced with
the FIR's. The pre-add (``history`` to ``pair``, -22.9 ps on FIR B) is thin
as well.

The converter inputs (-30.8 ps) need cell changes, not RTL: the window keeps
+56.9 ps, so trimming the delay chains for the 800 ps window (about 15 ps of
delay at FF buys about 45 ps at SS) closes setup with hold to spare. The
reset gate should stand at the pin's end of the chain, so that the reset
path does not pay for the hold delay. Moving the converter registers' clock
would shift setup and hold by the same amount and win nothing.

Hold repair must be redone for the new layout in any case, and every setup
fix above spends delay that hold at FF (+8.5 ps at the scan hops, +13.8 ps
in the FIRs) cannot spare. The trial's swaps changed hold only at the
converter inputs.

What this analysis leaves out
-----------------------------

- No cell was placed, sized, moved or routed again. The SLVT trial keeps the
  extracted wires and changes only pin loads, and no repair ran, so its
  figures are an estimate of a cell change, not of a layout.
- Macro views are typical only (derated 1.63 late at SS, 0.66 early at FF),
  so every path into or out of a macro is an estimate.
- No IR analysis at the higher current. If the static drop grew with the
  clock, release 2.1's 2.66% would come to about 2.96% against the limit of
  3%.
- The hold delay of this database was repaired for 889 ps, and hold is
  period-independent, so the hold figures say nothing of the repair a 3.0
  layout will need.
- Setup at FF, hold at SS and both at TT were not reported by the script.
  The converter hold at TT and SS comes from one scratch session.
- Each endpoint counts once, in the group of its worst path, so a crossing or
  reset path that is not an endpoint's worst is not in its group's figures.
  The east-west bus and the converter window are timed apart for that
  reason.
- Sign-off's own extraction was not run. The figures use the router's SPEF
  of the database and agree with the flow's routed report at 889 ps.
- The shift sessions declare the divider gate's test enable unknown, as the
  hand-off constraints do, so that the timer keeps the registers behind it
  timed.

Checks of the report
--------------------

A session that fails, a report without its closing line, a line that is not
understood, a group whose pattern matches no endpoint, a failing endpoint in
no group and a difference from the flow's routed report each fail the
script. ``make grade`` runs ``grade-bad`` after the report, and each bad case
failed as it must:

::

  FAIL .../bad/cut/800/func.SS.tsv is cut off: no closing line after 14055 lines
  FAIL .../bad/garbled/800/func.FF.tsv line 3 is not understood: endpoint hold 8.94 ...
  FAIL group 'FIR A taps' of func has no endpoint
  FAIL 1 failing setup endpoints of func in no group, first u_unknown.u_first_rank.product_b[30]$_DFF_P_/D
  FAIL worst setup of func at 800 ps is -128.26 ps here and 49.7 ps in the flow's report
  the grade report failed every bad case, as it must
