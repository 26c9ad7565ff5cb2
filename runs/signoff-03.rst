signoff-03: make signoff from a clean checkout
==============================================

A clean clone of commit a084816 was built with ``make signoff THREADS=8``
in an empty build folder: synthesis, floorplan, placement, scan, clock trees,
routing, fill and GDS, then ``signoff run signoff/feq.toml`` with every check
in both modes (func, shift) at SS, TT and FF, then the project's own checks.
The whole run took 18 minutes. Verdict::

    SIGNOFF PASS feq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check did not apply in this clone, which has no locked copy of the
limits to compare with. At the same commit, in the project's work tree,
``signoff run signoff/feq.toml --only lock,design,bench`` passed the lock
check.

The routed layout is the same as that of route-01 and signoff-02: the
picture ``runs/route-01.png`` of this build is identical byte for byte, and
every figure that signoff-02 recorded came out the same.

Sign-off figures
----------------

=============================== ============================================
Figure                          Value
=============================== ============================================
Setup, func SS / TT / FF        +59.0 / +223.9 / +309.7 ps
Hold, func SS / TT / FF         +29.7 / +15.7 / +7.5 ps
Output hold, func FF            +31.3 ps (``chan_b_data[27]``)
Setup, shift SS                 +4,563 ps
Hold, shift SS / TT / FF        +29.7 / +15.7 / +7.5 ps
Port register skew, func SS     clk_dsp 5.6 ps (limit 44.5), clk_est 15.2
                                ps (limit 88.9)
Clock slew at TT                28.8 ps (limit 60)
Static IR drop                  2.23% VDD, 2.24% VSS (limit 3%)
Power, workload at TT           66.1 mW
Coverage                        lines 99.17%, branches 98.59%
Mutants                         86.7% of 30, control 85% of 20
Gate simulation                 every bench run on the synthesized and the
                                final netlist, from four start states
Equivalence                     6,565 registers and 132 outputs proved
                                equal to the synthesized netlist
Router violations, DRC          0, 0
=============================== ============================================

The worst setup path runs from ``conv_b_data[27]`` to ``u_fir_b.sample[27]``
and the worst hold from ``u_avg.update_power[30]`` to the scan input of
``u_fft.u_power.e_im[9]`` at FF.

Own checks
----------

Every own check passed, and each failed its bad input as it must
(``make checks-bad``, the scan and four-state runs' bad cases).

======================== ========================================== ==========
Check                    Result                                     Limit
======================== ========================================== ==========
Hold buffers             1.52% of the cell area (103.6 um2, 1,400)  < 8%
Hold at TT, func         clk_dsp +17.0, clk_est +16.2, pclk +17.5   >= 0
Hold at TT, shift        +11.9 ps                                   >= 0
Insertion clk_dsp        258.3 SS / 193.8 TT / 158.0 FF ps          350 ps
Insertion clk_est        301.6 SS / 228.7 TT / 189.1 FF ps          420 ps
Skew clk_dsp             50.6 SS / 39.2 TT / 33.2 FF ps             80 ps
Skew clk_est             72.7 SS / 59.3 TT / 53.2 FF ps             80 ps
clk_est after clk_dsp    26.1 SS / 19.5 TT / 15.9 FF ps             0 to 40 ps
Crossing skew            39.3 SS / 31.8 TT / 28.4 FF ps             80 ps
SLVT share               6.2% (2,775 of 44,751 cells)               35%
Utilization              53.6% at the start, 58.4% final            54% +- 1
Latency                  37 samples (9.25 cycles), every path       40 samples
Scan shift               16 chains through the placed netlist       all pass
Four-state power-on run  no control output unknown after reset      pass
======================== ========================================== ==========

Hold buffers by the registers they feed: clk_dsp 766 (63.7 um2), clk_est 90
(6.7 um2), pclk 49 (3.5 um2), scan hops 492 (29.6 um2). The shift-mode
insertion, where scan_clk drives every tree through the head, is 316.5 ps on
clk_dsp and 359.8 ps on clk_est at SS. It is reported, not judged, since
shift runs at 100 MHz.

The tightest clock figure is the clk_est skew at SS, 72.7 ps of 80. Its
latest pin is in ``u_fft.u_first_rank``.

Not checked here
----------------

The hand-off views were not built in this run. They were built afterwards
from its routed database with ``make handoff`` at commit d2206ab, and the
abstract check passed (867 of 867 reserved tracks open, 3,943 of 3,943 M7
shapes of the block's own routing obstructed) and failed each of its three
bad abstracts. Later runs of ``make signoff`` build them.
