signoff-21: release 3.1 from a clean checkout
=============================================

``make signoff THREADS=8`` ran on a clean clone of commit f34e9d0 with an
empty HOME and the locked limits beside the checkout. It built the 1.25 GHz
grade with the ten macro clock gates from the RTL to the ECO stage, signed it
off as ``feq_fast`` at the release bars, and ran every check of the project's
own and every hand-off view, in 1 h 50 min 43 s on a machine shared with a CI run::

  SIGNOFF PASS feq_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

make ended with status 0, and 65 bad cases failed as they must. The record check compared 17 figures with
``runs/signoff.csv``, which a work-tree run of the same sources wrote with
``--record`` on build g3. The final DEF is byte-identical to that build's
(sha256 45bf1898...), so the pictures of that build, ``runs/signoff-21.png``
and ``runs/signoff-21-small.jpg`` (``make route-picture`` and ``make
readme-picture``), show this layout. The faults check planted the three gate
fault copies, and the bench failed each.

Sign-off's main lines:

.. code-block:: text

   setup/func/SS       0.06792 ns   conv_b_data[22] to u_fir_b.sample[22]$_DFF_P_/D
   hold/func/FF        0.00865 ns   u_fir_a.g_phase_product[2].u_product.g_out[2].g_held.held[12]$_DFF_P_/QN to ...held[13]/SI
   output_hold/func/FF 0.028451 ns  u_fir_a.chan_data[39]$_DFF_P_/QN to chan_a_data[39]
   port_skew/func/SS/clk_dsp  0.0045727 ns (at most 0.04)
   slew/func/SS        worst hold3752/Y 0.2696 ns (at most 0.32)
   drop/VDD            1.007 % (at most 3), 7.05 mV at u_snap_a1.u_ram
   total               55.32 mW on the run test=workload, mode func, corner TT
   goals               power_mw 55.32 (at most 57.5), die_area_um2 17603, bench_spectrum_cycles 1591
   mutants             93 % (28 of 30), control 90 % (18 of 20); survivors 21, 25, 91, 97
   faults              3 of 3 gate fault copies failed the bench
   figures: synth_cells=39965 cell_area_um2=6913.5 wire_length_um=2.6321e+05 period_ns=0.8 rtl_simulation_s=33.6

The project's own checks, each on the final database and each shown failing
on its bad input:

- the gated-pin check: every gated macro clock pin two cells behind its own
  gate, the gate on its domain's ungated tree with ``scan_en`` as test enable,
  and the FFT stores behind the FFT gate; the copy with the ``u_snap_a0``
  write clock re-tapped on the gate's clock net failed that pin alone
- the gate report (run gate-02 gives the figures against release 3.0)
- hold buffers 1.93% of cell area (clk_dsp 0.84%, clk_est 0.25%, pclk
  0.07%, scan hops 0.77%); hold at TT +17.0 ps
- insertion 246.3 ps (clk_dsp) and 276.9 ps (clk_est) at SS, skew 34.5 and
  45.3 ps, crossing skew 31.9 ps
- SLVT 10.1% (4,458 of 44,246 cells), starting utilization 53.3%, final
  58.5%
- the fault copies (29, three of them the gate copies), the reset copies,
  the runs with each gate group held open (every printed line equal to the
  gated run's) and its bad copy
- the spare cells (52 groups, 728 cells, 2 pclk flops, farthest register
  19.04 um from a group, every pclk register within 15.28 um of a pclk spare
  flop)
- the abstract frame equal to release 2.1's, the hand-off constraints and the
  timing views
- the power report of this run: 31.160 mW fixed and 24.160 mW moved (run
  power-02)

Figures against release 3.0 (signoff-20):

================================ ============ ============
Figure                           signoff-20   signoff-21
================================ ============ ============
Setup, worst (SS)                +70.75 ps    +67.92 ps
Hold FF, TT, SS                  +7.6, +16.7, +8.6, +16.1,
                                 +28.2 ps     +29.4 ps
Power, workload at TT            73.92 mW     55.32 mW
Part that the design moves       42.76 mW     24.16 mW
IR drop (VDD)                    1.83%        1.01%
Cells in synthesis               40,283       39,965
Hold buffers                     1.67%        1.93%
================================ ============ ============

Not checked: scan capture; the probe top on the netlists; an equivalence of
the gated RTL with the RTL of release 3.0. The scan shift check of the clock
gates covers the FFT and engine gates, not the ten macro gates, whose test
enable the gated-pin check holds to ``scan_en``. The macro views are typical
only, so macro paths, power and drop are estimates. The placement check's
starting utilization (52.95% by the synthesis area report) stands open in
``signoff/pending`` from commit 46e350e, after this run.
