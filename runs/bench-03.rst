bench-03: swap_order at 0.800 ns
================================

At the 1.25 GHz grade's period, ``signoff run signoff/feq_fast.toml --only
design,bench`` on the sources of e8ed832 passed eleven of the twelve runs.
``swap_order`` failed::

    BENCH FAIL [swap_order] 24234.300 ns, clk_dsp edge 30293, pclk edge 2424: AVG_A bin 249 after
      two spectra of step 1: expected 0x0002e148 (power of step 1), read 0x00000000
    BENCH FAIL [swap_order] 24294.300 ns, clk_dsp edge 30368, pclk edge 2430: AVG_A bin 253 after
      two spectra of step 1: expected 0x0002ef90 (power of step 1), read 0x00000000

The gate simulation of the signoff-18 netlists at 0.800 ns failed the same
run with the same lines, from every start, and passed the other eleven.

Cause
-----

The cause was the testbench, not the design. Counted in clk_est cycles, the
loop does the same at both periods, three cycles apart from a different
start. The design does what the specification and the interface state: the
step rewrites every average of its input with average 0.

====================================== ============== ==============
Event of loop A, clk_est cycle         0.889 ns       0.800 ns
====================================== ============== ==============
Spectrum 6 complete                    11,032         11,035
Step starts                            14,361         14,364
Step writes average 0 into bin 249     15,133         15,136
``swap_done``                          15,146         15,149
====================================== ============== ==============

After the second spectrum of a step the run read 64 bins over APB, which is
timed by pclk, while the loop ran on. At 0.889 ns the last read (bin 253)
came at 24,628 ns, before the step's write at 26,878 ns. At 0.800 ns the
reads ran from 17,768 ns to about 24,290 ns, the step wrote bin 249 at
24,190.0 ns, and the reads of bins 249 and 253 found 0. The run had assumed
that its reads end before the next step, which holds only for a clk_dsp to
pclk ratio near 11.

Fix
---

Once two spectra of a step are counted, ``swap_order`` clears ADAPT_A, reads
the averages with the loop held, and sets ADAPT_A again. The interface allows
this, and the restart discards that step's spectra, which the run already
counts. The same reading showed a second weakness: the workload gives input A
no power in any even bin, so the reads of bins 0, 4, 8 and 2, 6, 10 compared 0
with 0. The run now reads odd bins. A copy of the case file with one odd-bin
power changed by 1 fails the new run (``AVG_A bin 1 after two spectra of step
0: expected 0x0000c8e2, read 0x0000c8e1``) and passed the old one.

========================== ================ ================
``swap_order``             e8ed832          7dbf51c
========================== ================ ================
0.800 ns                   fails, 2 reads   passes
0.889 ns                   passes           passes
1.000 ns                   passes           passes
Average reads checked      64, half of      64, odd bins
                           them 0 against 0
Simulated time, 0.889 ns                    108 us, 17.8 us
                                            more for the hold
========================== ================ ================

Holding the loop adds 17.8 us of simulated time to the run. The other period
assumptions of the bench, found in the same search, are listed with what
each now follows in run bench-04.
