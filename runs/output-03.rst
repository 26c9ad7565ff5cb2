output-03 and output-04: routed output stage, its hold delay and the ECO margin
================================================================================

Both layouts were routed from the placement and trees of output-02 with
``make route final eco LAYOUT_THREADS=6 THREADS=4``, and the routed database
was judged by ``signoff run signoff/feq.toml --only
slack,clocks,electrical,sdc,constrained,placement,routing -j 4`` with its own
extraction, by the flow's routed timing report (each mode and corner in a
session of its own) and by ``make report-outputs``.

First routing (output-03)
-------------------------

The seven sign-off groups passed, with +78.6 ps of setup at SS and +8.7 ps of
hold at FF. The flow's own routed report, on the flow's extraction, found
two misses against the release 1.0 bars:

::

  func   FF     hold        7.5
  shift  FF     scan_clk    hold   -0.7   4  u_apb.u_cdc.held_addr[11]$_DFFE_PP_/D

The shift miss lies on the APB inputs. In scan shift they count from the
mean scan_clk arrival, which comes before the pclk tree, but the layout
constraints timed them against pclk alone, so no repair ever saw that hold.
The functional miss is a scan hop that the ECO, which repaired hold only to
0 ps in its merged view of both corners, left at +2.4 ps there.

The output stage was right in place but over-padded. Every output carried two
or three delay cells (most often HB3xp67 and HB1xp67 after the inverter, on
some an HB2xp67 before it), strung by the hold repairs at the trees and at
global routing, and the outputs kept 24.8 to 52.1 ps of hold at FF in a
timing session of the router with the functional constraints (29.1 ps or
more at sign-off).

Three changes followed. The layout constraints time the APB inputs against
the mean scan_clk arrival as well. The ECO repairs hold to 8 ps, release 1.0's
worst margin at FF. Once the trees stand, ``flow/output_hold.tcl`` gives each
output one delay cell between its inverter and its buffer, sized at the fast
corner until the output clears the flow's hold margin by 10 ps, and keeps it
and its nets from later repair.

Final routing (output-04)
-------------------------

The output hold step gave 88 outputs an HB4xp67, 8 an HB3xp67 and 2 an
HB1xp67. The repair at global routing still added an HB1xp67 ahead of the
inverter of 36 outputs, where its view read them short of its margin, so
those outputs carry two delay cells. The ECO found -27.4 ps of hold at a scan
hop in its merged view, added or resized 224 cells, routed 443 nets again and
ended at +9.2 ps. Detailed routing ended with 0 violations.

=============================== ============= ============= ==========
Figure                          output-03     output-04     Limit
=============================== ============= ============= ==========
Setup, SS, sign-off             +78.6 ps      +79.8 ps      0
Hold, FF, sign-off              +8.7 ps       +8.6 ps       8.1 (1.0)
Hold, SS / TT, sign-off         +30.9 / 16.7  +30.9 / 16.9  0
Hold, FF, routed report         +7.5, -0.7    +9.2, +9.2    8.1 (1.0)
(func, shift)
Output setup, SS, sign-off      +242.6 ps     +214.7 ps     0
Output hold, FF, sign-off       +29.1 ps      +37.1 ps      0
Delay cells per output          2 or 3        1 (62), 2     1
                                              (36)
Worst slew at a pin, SS         36.0 ps       36.1 ps       320 ps
Farthest register from its pin  4.51 um       4.51 um       5 um
Routing violations              0             0             0
=============================== ============= ============= ==========

Sign-off's figures of output-04:

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  sdc          22 of 22 items passed
  PASS  constrained  19 of 19 items passed
  PASS  placement    4 of 4 items passed
  PASS  routing      5 of 5 items passed
  setup_slack_ns=0.079795 hold_slack_ns=0.008612
  port_skew/func/SS/clk_dsp: 0.0051074 ns (at most 0.04445), 0 of 196 port registers over
  slew/func/SS: worst hold4438/Y 0.2655 ns (at most 0.32)

The project's checks on output-04 (``make check-clocks check-hold-buffers
check-slvt check-utilization``):

=============================== ============= ==========
Figure                          output-04     Limit
=============================== ============= ==========
Insertion clk_dsp, SS           245.6 ps      350 ps
Insertion clk_est, SS           288.4 ps      420 ps
Skew clk_dsp, SS                49.4 ps       80 ps
Skew clk_est, SS                53.4 ps       80 ps
clk_est after clk_dsp, SS / FF  25.7 / 16.3   0 to 40 ps
Skew across the crossing, SS    41.5 ps       80 ps
Hold buffers                    1.77%         8%
Hold buffers, channelizer       0.17%         0.25% (plan)
outputs
SLVT share                      6.0%          35%
Starting utilization            54.1%         54% +- 1
=============================== ============= ==========

The output registers clock within -2.8 to +0.3 ps of the mean clk_dsp
arrival at SS (``make report-outputs``), and within 5.1 ps at every corner by
sign-off's clocks check.

Open after this run: 36 outputs carry a second delay cell, because the flow
times both corners in one session and reads these outputs about 15 ps worse
at FF than sign-off does. Sign-off still leaves them 37.1 ps or more of hold
at FF and 214.7 ps or more of setup at SS. Only the seven groups above were
run. The bench, equivalence of the routed netlist, IR drop, DRC and LVS were
not run on this layout.
