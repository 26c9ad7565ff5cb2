signoff-20: release 3.0 from a clean checkout
=============================================

``make signoff THREADS=8`` ran on a clean clone of commit 54efb0f with an
empty HOME and the locked limits beside the checkout. It built the 1.25 GHz
grade from the RTL to the ECO stage at ``DSP_PERIOD_PS=800`` (the default),
signed it off as ``feq_fast`` at the release bars, and ran every check of
the project's own and every hand-off view, in 35 min 33 s::

  SIGNOFF PASS feq_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

make ended with status 0. The record check compared 17 figures with
``runs/signoff.csv``, which a work-tree run of the same sources wrote with
``--record`` (commit 54efb0f). The final DEF and SPEF are byte-identical to
that run's (DEF sha256 7525d2ac...), so the picture of that build,
``runs/signoff-20.png``, is this layout.

Sign-off's main lines:

.. code-block:: text

   setup/func/SS       0.070746 ns  conv_a_data[2] to u_fir_a.sample[2]$_DFF_P_/D
   hold/func/FF        0.007609 ns  u_fir_a.sum_centre[2]$_DFF_P_/QN to u_fir_a.product_centre[5]$_DFF_P_/SI
   output_hold/func/FF 0.034092 ns  u_fir_b.chan_data[9]$_DFF_P_/QN to chan_b_data[9]
   port_skew/func/SS/clk_dsp  0.0051727 ns (at most 0.04)
   slew/func/SS        worst hold3940/Y 0.2639 ns (at most 0.32)
   drop/VDD            1.8347 % (at most 3), 12.8 mV at u_snap_a1.u_ram
   total               73.92 mW on the run test=workload, mode func, corner TT
   mutants             90 % (27 of 30), control 90 % (18 of 20); survivors 20, 21, 25, 98, 103
   figures: synth_cells=40283 cell_area_um2=6936 wire_length_um=2.6082e+05 period_ns=0.8 rtl_simulation_s=20.4

The project's own checks, each on the final database and each shown failing
on its bad input (56 bad cases failed as they must):

- hold buffers 1.67% of cell area (clk_dsp 0.74%, clk_est 0.13%, pclk
  0.07%, scan hops 0.73%), each source within its share; hold at TT +17.7 ps
- insertion 246.8 ps (clk_dsp) and 293.9 ps (clk_est) at SS, skew 47.0 and
  66.0 ps, clk_est 20.5 to 30.3 ps after clk_dsp, crossing skew 40.2 ps
- SLVT 9.5% (4,195 of 44,291 cells), starting utilization 53.5%, final
  58.7%, latency 37 samples on every path
- 16 chains of at most 513 flops shifted on the final netlist, with GATE_OFF
  at 0 and 1, and the four-state run
- the probe bench (12 runs) and its copies with survivors 20 and 21, the
  bench at 0.889 ns and at 1.000 ns (17 of 17 items each), the 26 fault
  copies (each failed its run at 0.800 ns) and the reset copies
- the channelizer outputs (farthest register 4.51 um from its pin, one delay
  cell each), the spare cells (52 groups, 728 cells, 97.04 um2, farthest
  register 17.58 um from a group)
- the abstract, the hand-off constraints (38 items), the timing views (30
  items), and the drop-in check::

    PASS abstract frame equals tests/reference/feq_2_1_frame.txt: outline, 300 pins with their shapes, pin order on 4 edges

Figures against release 2.1 (signoff-17) and the route-05 build:

================================ ============ ============ ============
Figure                           signoff-17   route-05     signoff-20
================================ ============ ============ ============
clk_dsp period                   0.889 ns     0.800 ns     0.800 ns
Setup, worst (SS)                +65.4 ps     +70.75 ps    +70.75 ps
Hold FF, TT, SS                  +8.8, +17.2, +7.6, +16.7, +7.6, +16.7,
                                 +31.1 ps     +28.2 ps     +28.2 ps
Power, workload at TT            66.31 mW     none         73.92 mW
IR drop (VDD)                    2.66%        none         1.83%
Cells in synthesis               41,698       40,291       40,283
Spare cells                      481          728          728
================================ ============ ============ ============

Not checked: scan capture; the probe top on the netlists; an equivalence of
the new RTL with the old (see the verification guide). The macro views are
typical only, so macro paths, power and drop are estimates.
