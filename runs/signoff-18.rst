signoff-18: the main line (release 3.0 sources) at the 1.125 GHz grade
======================================================================

``make signoff THREADS=8`` ran on a clean clone of commit 34a95e7 with an
empty HOME and the locked limits beside the checkout. It built the main line
from the RTL to the ECO stage, signed it off at the release bars and ran every
check of the project's own and the hand-off views, in 59 min 4 s (another
sign-off run shared the machine for its first 20 minutes)::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

make ended with status 0. Every own check and hand-off view passed, and
each failed its bad input as it must: the hold buffers and hold at TT,
clocks, SLVT, utilization, latency, the scan description and trace, the shift
of all 16 chains with both gated clocks checked at GATE_OFF 0 and 1 and its
bad netlists, the probe bench and its copies with survivors 20 and 21, the
channelizer output report, the abstract, the hand-off constraints, the timing
views, the spare cell list and the spare stage check. The synthesized
netlist and the final DEF, SPEF and netlist are byte-identical to those of
the work-tree build on which grade-01 ran, and the sign-off figures equal
that build's.

This database is the start of the 1.25 GHz grade, not a release. Sign-off's
main lines:

.. code-block:: text

   setup/func/SS   0.059647 ns  u_fft.u_first_rank.factor_b[1]$_DFFE_PP_/QN to u_fft.u_first_rank.product_b[30]$_DFF_P_/D
   hold/func/FF    0.008261 ns  u_fir_a.result[18]$_DFF_P_/QN to u_fir_a.result[17]$_DFF_P_/SI
   output_hold/func/FF  0.028388 ns  u_fir_a.chan_data[2]$_DFF_P_/QN to chan_a_data[2]
   port_skew/func/SS/clk_dsp  0.0035375 ns (at most 0.04445)
   slew/func/SS    worst hold3549/Y 0.2702 ns (at most 0.32)
   drop/VDD        2.6566 % (at most 3)
   total           66.18 mW on the run test=workload, mode func, corner TT
   mutants         90 % (27 of 30), control 90 % (18 of 20)

Figures against release 2.1, whose figures come from signoff-17:

================================ ================== ==================
Figure                           2.1 (signoff-17)   Main line
================================ ================== ==================
Setup, worst (func SS)           +65.403 ps         +59.647 ps
Hold SS, TT, FF                  +31.1, +17.2,      +31.0, +16.4,
                                 +8.8 ps            +8.3 ps
Output hold at FF                +36.6 ps           +28.4 ps
Hold at TT, own script           +17.4 ps           +16.8 ps
Insertion clk_dsp, clk_est (SS)  247.6, 295.7 ps    248.0, 292.6 ps
Skew clk_dsp, clk_est (SS)       39.4, 66.4 ps      23.2, 62.2 ps
Skew across the crossing (SS)    44.0 ps            39.0 ps
Port register skew clk_dsp (SS)  4.26 ps            3.54 ps
Worst slew (SS)                  259.1 ps           270.2 ps
IR drop (VDD)                    2.66%              2.66%
Power, workload at TT            66.310 mW          66.180 mW
Hold buffers                     1.87%              1.91% (1,899 cells)
SLVT share                       6.7%               4.7%
Cells in synthesis               41,698 (patch)     41,717
Cells routed, without spares     45,814             46,221
Wire length                      252,336.7 um       250,230.4 um
Vias                             428,593            428,695
Utilization, start and final     54.1%, 59.1%       54.0%, 59.2%
Scan chains                      16, at most 512    16, at most 512
Coverage, lines and branches     100%, 100%         100%, 100%
Mutants, all and control         90%, 90%           90%, 90%
Bench simulation                 12 runs            12 runs, 31.5 s
================================ ================== ==================

The main line is a new synthesis and layout of the sources with the 2.1
function, not an edit of the 2.1 database, so every figure moves a little.
The worst setup path is now an FFT multiplier in the first butterfly rank,
where the converter inputs set it in release 2.1. The SLVT share is 4.7%
against 6.7%, and the worst FF hold, +8.3 ps, is a scan hop
between two FIR result registers, still above release 1.0's +8.1 ps. The
mutant survivors are 20, 21, 25, 98 and 103, as in release 2.1: 20 and 21
are caught by the probe bench, which sign-off does not run (run bench-01),
and 25, 98 and 103 keep their arguments (run proofs-01).

``runs/signoff.csv`` was renewed from this database with ``signoff
--record``. The picture ``runs/signoff-18.png`` is this run's routed layout.

Not run here: the equivalence proofs of the survivors (``make
prove-mutants``, about an hour, run proofs-01) and ``make grade`` (run
grade-01, on the same database).
