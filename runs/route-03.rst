route-03: the converter inputs' own delay stage at 0.800 ns
===========================================================

Run grade-02 left the converter inputs at +9.5 ps of setup at SS with +69.5
to +84.8 ps of hold at FF and about +160 ps at SS. The flow's hold repair
after the trees put four to six delay cells on each input, on both sides of
the reset gate, and on 32 inputs it had turned the input buffer itself into
a delay cell. Before the repair the inputs missed hold by up to 151 ps, at
the slow corner, where the tree is 240 ps late against a 50 ps earliest
arrival. The repair reached its margin at every corner and kept going on
the cells that it had placed first.

``flow/converter_hold.tcl`` (commit a74c962) runs after the repair in the
tree stage. For each of the 80 inputs it follows the pin through its buffer
to the reset gate and on to the register, takes out every cell that the
repair placed there, sizes the input buffer back, and then builds one chain
in front of the reset gate's data input:

1. delay cells until hold meets 15 ps at the fast and the slow corner;
2. further cells, largest first, while setup at the slow corner keeps 50 ps
   (the +16 ps aim at sign-off and about 35 ps for what routing and
   extraction take from these paths);
3. a delay cell at the gate's reset input only where the reset path's hold
   is short (none was).

The chain, its nets, the port's net and the register's data net are kept
from every later repair. Run on build ``t1`` (commit a74c962, RTL
unchanged), from the tree stage to the ECO::

  make eco BUILD=build/t1 LAYOUT_THREADS=4

The first try kept any buffer of the repair as if it were the input buffer,
and the repair at global routing then put a delay cell between the reset
gate and the register, which cost 36 ps of setup. The stage now removes all
but the first cell on the pin and keeps the gate's output net as well.

::

  Converter delay: 244 cells of the repair taken out of 80 inputs, 32 input buffers sized back
  Converter delay: worst setup slow 52.6 ps, hold slow 133.4 ps, hold fast 59.7 ps;
    HB4xp67_ASAP7_75t_R 240, HB1xp67_ASAP7_75t_R 89, HB2xp67_ASAP7_75t_R 72

Routed, after the ECO (``scripts/grade_report.py`` at 800 ps):

================================= ============ ============
Converter inputs (80)             grade-02     route-03
================================= ============ ============
Setup at SS, worst                +9.5         +40.2
Setup at SS, best                 +47.2        +78.5
Hold at FF, worst                 +69.5        +55.8
Hold at TT, worst                 +102.5       +82.5
Hold at SS, worst                 +161.4       +129.6
Delay on the path at SS           405 to 483   381 to 427
Delay on the path at FF           134 to 165   126 to 142
Worst setup of the design         +9.5         +25.5
Hold FF, TT, SS of the design     +8.8, +17.0, +31.9   +8.7, +16.7, +31.6
================================= ============ ============

Hold at TT and SS comes from one session a corner on the extracted
database (the sign-off constraints, every converter input). The design's
worst setup moves to the FIR adder trees (+25.5 ps at ``u_fir_b.sum[47]``).
The converter group keeps +55.8 ps of hold at FF, about four times the 15
ps margin, because the trim stops where setup has its margin. It loses 13.7
ps at FF, 20.0 ps at TT and 31.8 ps at SS, about the 1 to 1.5 to 2.3 that
the delay cells' corner spread gives, and no corner comes near its margin.
