bench-02: the completed bench before its lock
=============================================

The bench of ``design.json`` took in the 2.1 runs and the reset cases that
the 2.1 bench did not reach, within its twelve runs:

- the GATE_OFF register steps at the end of ``registers``, the 17 aimed
  GATE_OFF writes in ``reset_gated``, the four compared workload sequences
  (GATE_OFF at 0, at 1, changed while busy each way) in ``reset_taps`` and
  the GATE_OFF reset cases in ``resets``;
- in ``resets``, in mid-traffic, the same TARGET write repeated after the
  release of ``rst_dsp_n`` and after ``presetn`` alone until served, checked
  by a read, and held to the pclk edge that ``doc/interface.rst`` now states
  (edge 5 at the latest after ``rst_dsp_n``, edge 3 after ``presetn``). Copies
  of the RTL with the clk_est reset four cycles longer, and two cycles
  shorter, each failed it.

``signoff run signoff/feq.toml --only lock,design,bench,coverage,mutants -j
4`` at the sources of commit 34a95e7 (bench and RTL as committed there)
gave::

    PASS  bench        17 of 17 items passed, 735 s
    PASS  coverage     8 of 8 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 1139 s
    figures: bench_spectrum_cycles=1591 bench_workload_hold_ns=26294

============================ ================== ==================
Figure                       Release 2.1        bench-02
                             (signoff-17)
============================ ================== ==================
Runs                         12                 12, 32.6 s of
                                                simulation
Coverage, lines, branches    100%, 100%         100%, 100% (1,129
                                                and 503 points)
Mutants, all and control     90%, 90%           90%, 90%
Survivors                    20, 21, 25, 98,    20, 21, 25, 98,
                             103                103
============================ ================== ==================

The run times were measured on a machine shared with a layout run, and the
same run varied up to 1.9 times between runs, so the margin to the 40 s of
the bench is thinner than the 7.4 s that the table shows. The survivors keep
their arguments (``doc/verification.rst``): 20 and 21 are caught only by the
probe top (run bench-01), and the proofs of 25, 98 and 103 ended without an
answer (run proofs-01). Gate-level simulation of the new bench is part of
signoff-18.
