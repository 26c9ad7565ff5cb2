signoff-22: release 3.2 from a clean checkout
=============================================

``make signoff THREADS=8`` ran on a clean clone of commit a451e86 with an
empty HOME and the locked limits beside the checkout. It built the 1.25 GHz
grade with the loop that requests its swap with the last coefficient write,
from the RTL to the ECO stage, ran ``signoff`` of ``feq_fast`` at the release
bars, and ran every check of the project's own and every hand-off view, in
57 min 4 s on a machine shared with a CI run::

  SIGNOFF FAIL feq_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
  not applicable: frozen, antenna, rebuilt, levels

The four failures are one: the locked bench's ``aimed_bypass`` run fails
with "bypass never landed in the last clk_est cycle before the step: held up
to 3136, swapped from -1" on the RTL (bench), on the synthesized and final
netlists (gatesim, every seed), and so stops coverage and mutants, which need
every run to pass on the design first. The release bars apply no pending
row, so the verdict is FAIL, and each of the four stands in
``signoff/pending`` with its reason (runs bench-07 and ``doc/releases.rst``).
Release 3.2 is therefore not signed off. make ended with status 2.

The final DEF equals that of the work-tree build of the same sources
(sha256 51b89b46...), so ``runs/signoff-22.png`` and
``runs/signoff-22-small.jpg`` (``make route-picture`` and ``make
readme-picture`` on that build) show this layout. The record check compared
17 figures with ``runs/signoff.csv``, which a ``--record`` run on that build
wrote, and the faults check planted the three gate fault copies, each of
which the bench failed.

Sign-off's main lines:

.. code-block:: text

   setup/func/SS       0.037283 ns  conv_b_data[14] to u_fir_b.sample[14]$_DFF_P_/D
   hold/func/FF        0.0082 ns    u_fir_b...g_out[0].g_held.held[18]$_DFF_P_/QN to ...g_out[2].g_held.held[18]/SI
   output_hold/func/FF 0.029442 ns  u_fir_b.chan_data[9]$_DFF_P_/QN to chan_b_data[9]
   port_skew/func/SS/clk_dsp  0.0025723 ns (at most 0.04)
   slew/func/SS        worst hold3501/Y 0.27 ns (at most 0.32)
   drop/VDD            1.0079 % (at most 3), 7.05 mV at u_snap_a1.u_ram
   total               55.32 mW on the run test=workload, mode func, corner TT
   goals               power_mw 55.32 (at most 57.5), die_area_um2 17603,
                       bench_max_spectrum_cycles 2240 (at most 2400)
   figures: synth_cells=39991 cell_area_um2=6913.4 wire_length_um=2.6335e+05 period_ns=0.8

The project's own checks passed, and 71 bad cases failed as they must,
apart from two checks that did not yet handle the listed miss:

- ``gates-open``: each forced-open group printed exactly the gated run's
  lines in the eleven other runs, but the log comparison refused
  ``aimed_bypass`` with "MISSING test_aimed_bypass: the reference run did not
  pass".
- ``function-standin``: coverage and mutants passed without
  ``aimed_bypass``, but the copy still read ``signoff/pending``, whose rows
  for that run found nothing failing there ("nothing fails under the pending
  row feq_fast:coverage:run: remove the row").

Commit a339e59 takes a failed reference run in the comparison only as a
listed miss, with a bad case, and runs the stand-in in a copy of the project
without the pending list. Run signoff-23 repeats ``make signoff`` on it.

Figures against release 3.1 (signoff-21):

================================ ============ ============
Figure                           signoff-21   signoff-22
================================ ============ ============
Spectrum interval, one loop      2,496        2,240
Spectrum interval, both loops    1,591        1,591
Setup, worst (SS)                +67.92 ps    +37.28 ps
Hold FF, TT, SS                  +8.6, +16.1, +8.2, +15.8,
                                 +29.4 ps     +29.3 ps
Insertion clk_dsp, clk_est (SS)  246.3,       231.7,
                                 276.9 ps     271.2 ps
Power, workload at TT            55.32 mW     55.32 mW
Cells in synthesis               39,965       39,991
Hold buffers                     1.93%        1.84%
================================ ============ ============

The worst setup path is the converter input ``conv_b_data[14]``, whose hold
chain of five delay cells takes 432 ps at SS. The clk_dsp insertion of this
layout is 14.6 ps shorter than release 3.1's, which the converter inputs
lose against their fixed external delay. The grade's aim of +16 ps holds.

Not checked: sign-off's coverage and mutants on release 3.2 (the stand-in
gives 99.7% and 99.6%, 93% and 90%, without ``aimed_bypass``); the
last-cycle case of a bypass set at the start of a step; scan capture; the
probe top on the netlists. The macro views are typical only, so macro paths,
power and drop are estimates.
