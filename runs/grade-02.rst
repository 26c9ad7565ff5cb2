grade-02: the release 3.0 sources built at 0.800 ns before any change for speed
===============================================================================

Run grade-01 timed the 1.125 GHz database at the grade's clocks and found
setup 128.3 ps short at SS. That database was synthesized and repaired for
0.889 ns. This run builds the same sources (commit 53e3a99, no RTL change)
from synthesis to the ECO stage at ``DSP_PERIOD_PS=800`` in
``build/base800``, so that every later change of the grade is judged against
what the flow gives by itself at the new clock::

  make synth place grade-place BUILD=build/base800 DSP_PERIOD_PS=800 LAYOUT_THREADS=4
  make eco BUILD=build/base800 DSP_PERIOD_PS=800 LAYOUT_THREADS=4
  signoff run signoff/feq_fast.toml --only power,ir -D build=build/base800 --out build/base800/so-ir -j 4

The routed database was timed by ``scripts/grade_report.py`` at 800 ps alone,
with the flow's routed report as reference (equal).

Synthesis and placement
-----------------------

Synthesis at 800 ps gives 41,839 cells and 9,064.5 um2 with the macros,
against 41,717 cells and 9,037.7 um2 at 889 ps (+26.8 um2). Starting
utilization is 54.2% (``check_utilization.py``, limit 54% within one point).

At placement (``make grade-place``: ideal clocks, placement parasitics, the
sign-off constraints with OCV and uncertainty) the groups of grade-01 read:

==================================== =========== ===========================================
Group                                Setup SS    Worst path
==================================== =========== ===========================================
FIR adder trees                      -22.2       ``g_phase_partial[3]`` to ``g_phase_product[3]``, FIR A (8 stages)
FFT and its store                    +17.2       ``u_second_rank.factor_b[1]`` to ``product_b[30]``, 34 stages, 1,404 ps of cells
Adaptation engine                    +4.0        ``lower_limit[10]`` to ``lower_limit[34]``, 27 stages, 13 full adders
Converter inputs                     +249.2      no hold delay yet
All of func                          -22.2       2 failing endpoints, -24.4 ps in all
==================================== =========== ===========================================

The FFT's multipliers keep 34 to 36 stages, mostly full adders, with many
already SLVT. The adaptation engine's worst path at placement is a band limit
accumulator, which grade-01 did not show.

Routed, after the ECO
---------------------

The flow's repair after the trees, at global routing and in the ECO closes
every group but leaves little margin. Setup at SS is +9.5 ps, at the
converter inputs::

  func   SS     clk_dsp                    setup       9.5        0  u_fir_a.sample[7]$_DFF_P_/D
  func   SS     clk_est                    setup      70.9        0  u_fft.u_second_rank.product_a[30]$_DFF_P_/D
  func   FF     hold                                   8.8
  func   TT     hold                                  17.0

==================================== =========== =========== ===========
Group (func)                         Setup SS    Hold FF     grade-01
==================================== =========== =========== ===========
Converter inputs                     +9.5        +69.5       -30.8
FIR adder trees                      +26.6       +14.3       -29.0
FFT and its store                    +70.9       +17.2       -128.3
Adaptation engine                    +80.3       +20.7       -35.5
clk_est to clk_dsp                   +76.2       +32.6       +92.0
Averager, other paths                +95.8       +18.1       +727.0
All                                  +9.5        +8.8        -128.3
==================================== =========== =========== ===========

The converter window is the limit. The repair's delay cells give 405 to 483
ps at SS and 134 to 165 ps at FF, for hold of +69.5 to +84.8 ps at FF and
+160 ps at SS (a session at SS alone), against a need of about 15 ps.
Setup there keeps only +9.5 to +47.2 ps. The repair put the cells on both
sides of the reset gate, and on 32 inputs it made the input buffer itself a
delay cell. Cells grow from 41,839 to 46,289 (sign-off's count, spares
included), SLVT is 7.1% of cells and delay cells 1.44% of cell area at
global routing.

Power and drop
--------------

The workload at 0.800 ns takes 73.52 mW (66.18 mW in signoff-18 at 0.889
ns, +11.1%), 52.24 mW of it in the macros by the specification's macro
powers. The static drop is 2.95% on VDD (20.6 mV), over the 2.75% aim and
under the 3% limit. Away from the macros the cells drop at most 6.5 mV. The
worst points are the four snapshot macros, 14.8 to 20.6 mV, two to three
times the drop of the logic around them:

::

  VDD worst  20.6 mV u_snap_a0  18.9 mV u_snap_b0  15.7 mV u_snap_a1  14.8 mV u_snap_b1
  logic next to the macros 6.1 to 8.7 mV, FIR quarters 3.4 to 4.2 mV

Findings
--------

- The FFT and the engine close at 0.800 ns with the flow's repair alone when
  they are synthesized for it, so their RTL changes give margin and take
  SLVT and repair off those paths rather than rescue them.
- The converter inputs need their own delay stage (run route-03).
- The grid needs strengthening at the snapshot macros, not in the FIR
  quarters.

Not checked in this run: sign-off as a whole, hand-off views, the clock
checks of the project's own scripts.
