route-05: the grade's RTL and layout together at 0.800 ns
==========================================================

Build ``t4`` holds every change of the grade (commit a4e60a3 in content, the
sources of the release run but for comments): the engine's split sums
(place-05), the FIR's moved levels and split pre-add (place-06), the FFT
unchanged (place-04), the converter stage (route-03), release 2.0's pins and
the grid over the macros (route-04), the spare groups with their delay cell
and one delay cell per channelizer output. It ran from synthesis to the ECO
stage and through sign-off's timing checks::

  make eco BUILD=build/t4 LAYOUT_THREADS=4
  signoff run signoff/feq_fast.toml --only slack,electrical,clocks -D build=build/t4 --out build/t4/so-slack -j 4

Synthesis gives 40,291 cells and 8,953.3 um2, a starting utilization of
53.5% (``check_utilization.py``). Global routing has no overflow, with the
tightest area at 89% of what detailed routing can fill. At global routing
the design holds 44,010 cells (58.6%), 1,182 delay cells with 1.28% of cell
area, and every output one delay cell::

  Output hold: 98 outputs, one delay cell each (HB1xp67_ASAP7_75t_R 3, HB3xp67_ASAP7_75t_R 91, HB2xp67_ASAP7_75t_R 4)
  Converter delay: worst setup slow 65.8 ps, hold slow 117.1 ps, hold fast 50.6 ps

Sign-off's timing checks on the routed database all pass::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  setup_slack_func_SS 70.75 ps, hold_slack_func_FF 7.61 ps, TT 16.68 ps, SS 28.15 ps (both modes alike)

Groups at 800 ps (``scripts/grade_report.py``, routed and extracted):

================================= ========== ========== ========== ==========
Group                             grade-01   grade-02   route-04   route-05
================================= ========== ========== ========== ==========
Converter inputs                  -30.8      +9.5       +52.6      +67.2
FIR adder trees                   -29.0      +26.6      +43.9      +82.6
FFT and its store                 -128.3     +70.9      +41.6      +109.5
Adaptation engine                 -35.5      +80.3      +74.3      +113.9
clk_est to clk_dsp                +92.0      +76.2      +74.9      +137.0
Output stage                      +108.3     +123.4     none       +128.4
All, setup SS                     -128.3     +9.5       +41.6      +67.2
Hold FF (flow's report)           +8.5       +8.8       +8.5       +8.4
SLVT share                        none       7.10%      8.08%      9.47%
================================= ========== ========== ========== ==========

The converter group holds +44.4 ps at FF, +67.7 ps at TT and +109.6 ps at SS,
with setup at +67.2 ps. The FFT's +109.5 ps against route-04's +41.6 ps on the
same FFT RTL shows how far one layout differs from another in that group.

The grade report fails its own comparison with the flow's report in shift
mode at FF: it finds -16.3 ps at ``scan_out[10]``, whose output delay counts
from the mean arrival of scan_clk, where the flow's report and sign-off find
+8.4 and +7.6 ps. The grade sessions declare unknown every clock-gate enable
held at 1, which brings the FFT's and the engine's registers into the mean in
shift mode and moves it 65 ps later. Sign-off's figure stands; the report's
shift hold is not used.
