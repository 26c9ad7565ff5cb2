signoff-24: release 3.2 from a clean checkout
=============================================

``make signoff THREADS=8`` ran on a clean clone of commit 9950b2b with an
empty HOME and the locked limits beside the checkout, in 44 min 34 s on a
machine shared with a CI run and a function run of sign-off. The checkout
holds the locked bench whose ``aimed_bypass`` search no longer assumes a step
length, and ``signoff/pending`` holds only the floorplan utilization row,
which the release bars do not apply::

  SIGNOFF PASS feq_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

make ended with status 0. Every check of the project's own passed, and its
bad cases printed 69 lines ending in "as it must". The build repeats that of signoff-22 and
signoff-23: the final DEF is byte-identical (sha256 51b89b46...), so the
pictures ``runs/signoff-22.png`` and ``runs/signoff-22-small.jpg`` show this
layout. The record check compared 17 figures with ``runs/signoff.csv``, and
every one equals its recorded value, so the file is not renewed.

Sign-off's main lines:

.. code-block:: text

   setup/func/SS       0.037283 ns  conv_b_data[14] to u_fir_b.sample[14]$_DFF_P_/D
   hold/func/FF        0.0082 ns    u_fir_b.g_phase_product[3]...held[18]$_DFF_P_/QN to ...g_out[2]...held[18]
   output_hold/func/FF 0.029442 ns  u_fir_b.chan_data[9]$_DFF_P_/QN to chan_b_data[9]
   slew/func/SS        worst hold3501/Y 0.27 ns (at most 0.32)
   drop/VDD            1.0079 % (at most 3), 7.05 mV at u_snap_a1.u_ram
   total               55.32 mW on the run test=workload, mode func, corner TT
   goals               bench_max_spectrum_cycles 2240 (at most 2400), die_area_um2 17603, power_mw 55.317
   bench               17 of 17; run/test=aimed_bypass BENCH PASS
   gatesim             24 of 24; synth and final test=aimed_bypass pass from seed1, seed2, seed3, ones
   coverage            lines 100 % (1197 of 1197), branches 100 % (526 of 526)
   mutants             93.333 % (28 of 30), control 90 % (18 of 20); survivors 21, 25, 91, 98
   faults              3 of 3 gate fault copies caught by test=workload
   figures: synth_cells=39991 cell_area_um2=6913.41 wire_length_um=263346 period_ns=0.8 rtl_simulation_s=18.7

In ``aimed_bypass`` the loop swap marker came at offset 4,374 of the
snapshot. The trials held the loop at 2,252 and 3,314, let the step run at
3,844, 3,580, 3,448, 3,382, 3,348, 3,332 and 3,324, held it at 3,320 and let
it run at 3,322, with the same offsets on the RTL, on both netlists and at
0.889 ns under the probe top::

  [aimed_bypass] 106945 ns: bypass at offset 3320 held the loop in the last clk_est cycle before its step
  [aimed_bypass] 113154 ns: bypass at offset 3320 held the loop in the last clk_est cycle before its step   (0.889 ns)

Against signoff-23, the same layout:

================================ ================== ==================
Check                            signoff-23         signoff-24
================================ ================== ==================
Verdict at the release bars      FAIL, 26 passed    PASS, 30 passed
bench, gatesim                   failed on          passed
                                 ``aimed_bypass``
Coverage, lines and branches     not judged         100%, 100%
Mutants, all and control         not judged         93%, 90%
Bad-case lines "as it must"      74                 69
================================ ================== ==================

The five lines fewer came from ``bench-listed-bad``, which ran twice with two
lines each, and ``compare-listed-bad``. Both left the tree with the
``aimed_bypass`` rows of ``signoff/pending``.

Not checked: scan capture; the probe top on the netlists; an equivalence of
the new FIR and engine RTL with the old. The macro views are typical only, so
macro paths, power and drop are estimates. The placement check's starting
utilization (52.96% by the synthesis area report) stands open in
``signoff/pending``.
