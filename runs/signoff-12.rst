signoff-12: release 2.0 from a clean checkout
=============================================

``make signoff THREADS=10`` ran on a clean clone of commit 42cc996 with an
empty HOME and the locked limits beside the checkout. It built release 2.0
from the RTL to the ECO stage, signed it off and ran every check of the
project's own and the hand-off views, in 54 min 3 s::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF is byte-identical to that of signoff-11, built in the work
tree. Every own check passed, and each failed its bad input as it must:
hold buffers and hold at TT, clocks, SLVT, utilization, latency, the scan
description and trace, the shift of all 16 chains of the routed netlist, the
power-on check, the channelizer output report, the abstract, the hand-off
constraints (38 items), the timing views (30 items), the spare cell list and
the flow's spare cell stage check.

Sign-off's main lines:

.. code-block:: text

   setup/func/SS   0.065383 ns  conv_b_data[29] to u_fir_b.sample[29]$_DFF_P_/D
   hold/func/FF    0.008795 ns  u_fir_a.chan_data[19]$_DFF_P_/QN to u_fir_a.chan_data[18]$_DFF_P_/SI
   output_hold/func/FF  0.036797 ns  u_fir_b.chan_data[39]$_DFF_P_/QN to chan_b_data[39]
   port_skew/func/SS/clk_dsp  0.0042591 ns (at most 0.04445)
   slew/func/SS    worst hold3805/A 0.2591 ns (at most 0.32)
   drop/VDD        2.6566 % (at most 3)
   total           66.31 mW on the run test=workload, mode func, corner TT

Figures of release 2.0 against the earlier releases (sign-off's and the
project's checks on each release's signed-off database):

============================== ============== ============== ============== =========
Figure                         1.0            1.1            2.0            Limit
                               (signoff-07)   (signoff-10)   (signoff-12)
============================== ============== ============== ============== =========
Setup, worst (func SS)         +101.0 ps      +22.8 ps       +65.4 ps       met
Hold SS, TT, FF                +30.5, +15.8,  +19.2, +9.5,   +31.1, +17.2,  met
                               +8.1 ps        +2.7 ps        +8.8 ps
Hold at TT, own script         +12.4 ps       +12.0 ps       +17.4 ps       met
Insertion clk_dsp (SS)         236.7 ps       243.6 ps       247.6 ps       350 ps
Insertion clk_est (SS)         288.8 ps       288.8 ps       295.6 ps       420 ps
Skew clk_dsp, clk_est (SS)     36.3, 60.2 ps  41.8, 60.2 ps  39.4, 66.3 ps  80 ps
Skew across the crossing (SS)  46.5 ps        46.4 ps        44.0 ps        80 ps
Port register skew clk_dsp     3.2 ps         8.3 ps         4.3 ps         44.45 ps
Hold buffers                   1.36%          1.34%          1.87%          8%
SLVT share                     6.5%           6.5%           6.7%           35%
Worst slew (SS)                286 ps         286.2 ps       259.1 ps       320 ps
IR drop (VDD)                  2.66%          2.66%          2.66%          3%
Power, workload at TT          65.9 mW        66.1 mW        66.3 mW
Cells in synthesis             41,207         41,941         41,925
Cells routed                   44,871         45,523         45,814
Spare cells                    none           none           481, 65.3 um2
Utilization, start and final   53.6%, 58.3%   53.6%, 58.8%   54.1%, 59.1%   54%
Coverage, lines and branches   100%, 100%     100%, 100%     100%, 100%     90%
Mutants, all and control       86.7%, 85%     90%, 90%       90%, 85%       85%, 70%
============================== ============== ============== ============== =========

The worst slew of release 1.x was at the delay cell after the output buffer
of ``chan_b_swap``. In release 2.0 the slew at every channelizer pin is
36.1 ps or less (``make report-outputs``), and the worst of the block is a
hold buffer inside it. Hold buffers by the clock of the registers they feed,
in um2 (1.0 and 1.1 were equal):

=============== ================ ================
Domain          1.0 and 1.1      2.0
=============== ================ ================
clk_dsp         55.01 (0.81%)    77.48 (1.12%)
clk_est         6.65 (0.10%)     6.49 (0.09%)
pclk            3.37 (0.05%)     4.81 (0.07%)
scan hops       27.02 (0.40%)    40.24 (0.58%)
=============== ================ ================

The share grew from 1.36% to 1.87%, within the 8% budget. The output stage
takes 12.76 um2 (0.18%, against the plan's 0.25%), since every output carries
a sized delay cell and 50 carry a second one from the hold repair at global
routing. The output registers stand one to a row in bit order, about 0.27 um
apart, so the scan hops between them are short, and the worst hold of the
block at FF (+8.8 ps) is such a hop, from ``chan_data[19]`` to
``chan_data[18]``.

CI (``.ci/run`` on a clean clone with an empty HOME) ran on commit 2e55c3f,
which adds only documents and run records to 42cc996, and passed in 16 min
10 s.
