signoff-17: release 2.1 from a clean checkout
=============================================

``make signoff THREADS=8`` ran on a clean clone of commit 908876c with an
empty HOME and the locked limits beside the checkout. It built release 2.0
from the RTL to the ECO stage and signed it off, made the release 2.1 edit
on the spare cells of its routed database (``make gate-eco``), signed that
off, and ran every check of the project's own, the hand-off views and the
power estimate with GATE_OFF at 1 on the 2.1 database, in 117 min 51 s
(another sign-off ran beside it on the same machine)::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_gate: 30 passed; not applicable: antenna, rebuilt, levels, faults

make ended with status 0: every own check and hand-off view passed on both
databases, and each failed its bad input as it must. On the 2.1 database
these are the hold buffers and hold at TT, clocks, SLVT, utilization,
latency, the scan description and the shift of all 16 chains, the
channelizer output report, the abstract, the hand-off constraints, the
timing views, the spare cell list with its used and left lines, the
abstract and pins against release 2.0 (LEF and DEF), the new paths, the edit
report with its bad netlists, the forced-open runs with their bad inputs and
the second bench. Both final DEF files are byte-identical to those of
signoff-16 at e24e145, and every sign-off figure equals signoff-16's.

Sign-off's main lines of release 2.1:

.. code-block:: text

   setup/func/SS   0.065403 ns  conv_b_data[29] to u_fir_b.sample[29]$_DFF_P_/D
   hold/func/FF    0.008795 ns  u_fir_a.chan_data[19]$_DFF_P_/QN to u_fir_a.chan_data[18]$_DFF_P_/SI
   output_hold/func/FF  0.036633 ns  u_fir_b.chan_data[39]$_DFF_P_/QN to chan_b_data[39]
   port_skew/func/SS/clk_dsp  0.0042646 ns (at most 0.04445)
   slew/func/SS    worst hold3805/A 0.2591 ns (at most 0.32)
   drop/VDD        2.6566 % (at most 3)
   total           66.31 mW on the run test=workload, mode func, corner TT
   frozen          base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes
   goals           cells added, removed, resized, moved 0 (at most 0); nets_rerouted 32 (at most 32)
   mutants         90 % (27 of 30), control 90 % (18 of 20)
   power, GATE_OFF at 1 (make gate-power-open): power_mw=73.859

Figures of release 2.1 against 2.0, both from this run:

================================ ================== ==================
Figure                           2.0                2.1
================================ ================== ==================
Setup, worst (func SS)           +65.383 ps         +65.403 ps
Hold SS, TT, FF                  +31.1, +17.2,      +31.1, +17.2,
                                 +8.8 ps            +8.8 ps
Output hold at FF                +36.8 ps           +36.6 ps
Hold at TT, own script           +17.4 ps           +17.4 ps
Insertion clk_dsp, clk_est (SS)  247.6, 295.6 ps    247.6, 295.7 ps
Skew clk_dsp, clk_est (SS)       39.4, 66.3 ps      39.4, 66.4 ps
Sign-off's clock latency, skew   296.9, 49.5 ps     296.7, 49.6 ps
Port register skew clk_dsp (SS)  4.26 ps            4.26 ps
Worst slew (SS)                  259.1 ps           259.1 ps
IR drop (VDD)                    2.66%              2.66%
Power, workload at TT            66.309 mW          66.310 mW
Power with GATE_OFF at 1         none               73.859 mW, estimate
Wire length                      252,016.8 um       252,336.7 um
Vias                             428,422            428,593
Cells in synthesis               41,925             41,698 (the patch)
Cells added, removed, resized,   none               0, 0, 0, 0
moved
Nets rerouted                    none               32 (at most 32)
Scan chains                      16, at most 511    16, at most 512
                                 flops              flops
Coverage, lines and branches     100%, 100%         100%, 100%
Mutants, all and control         90%, 85%           90%, 90%
================================ ================== ==================

What moved, from the change list: the edit adds no cell and no clock sink,
since the GATE_OFF flop was already on its clk_est leaf, so every move comes
from the wires of the 32 rerouted nets. They add 320 um of wire and 171
vias, 0.001 mW of switching and clock power, and, through their coupling in
extraction, move the clock arrivals and the setup and output hold figures by
0.2 ps or less. The worst setup, hold and slew paths are those of release
2.0 and touch no changed net. The new paths of the edit are reported by
``make gate-new-paths`` in this run with the figures of run gate-01: setup
+265.7 ps at SS, hold +18.4 ps at FF, clock gating hold +185.0 ps at FF and
slew 115.2 ps at SS.

The ``feq_gate`` rows of ``runs/signoff.csv`` were renewed on this database
by ``signoff run signoff/feq_gate.toml --record`` in the clone of signoff-16
brought to 908876c (SIGNOFF PASS, 29; record not applicable there), in place
of the first edit's rows of signoff-14. This run's ``record`` check compared
with the older rows, within their tolerance.
