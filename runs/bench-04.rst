bench-04: the bench at 0.800, 0.889 and 1.000 ns before its lock
=================================================================

The bench of commit 7dbf51c (``tb/`` and ``tests/cases/tb_*.hex``) is the
bench that release 3.0 is judged by. Every figure below was made with those
files and the RTL of the main line, on a machine shared with other runs.

Periods
-------

Every wait, time-out and expectation of the bench that was written in ns, or
in edges of one clock, now follows the clk_dsp period or an event that the
interface states. Only ``+period_ns`` changes between the periods.

================================= =============================== ====================================
Place                             Assumed                         Now
================================= =============================== ====================================
pclk                              exactly 10 ns, which locks its  the first period from 10 ns up, in
                                  phase to clk_dsp at 0.800 and   whole ps, with no common factor with
                                  1.000 ns                        the clk_dsp period: 10.000 ns at
                                                                  0.889 ns, 10.001 ns at 0.800 and
                                                                  1.000 ns
watchdogs                         ns                              clk_dsp cycles, equal to the old
                                                                  values at 0.889 ns
APB wait bound                    400 pclk cycles                 10 pclk plus 2,200 clk_est cycles
status and loop polls             counts of reads                 clk_est cycles counted on clk_dsp
aimed writes                      the next pclk edge 9 ns ahead   the pclk period less 1 ns, edge
                                                                  distances in whole ps
``aimed_bypass`` CTRL writes      a lead learned from one pclk    the interface's edge E, marker at
                                  edge plus 5 edges of slack;     E+7; a search that does not close
                                  hung at 1.000 ns                in 16 trials fails the run
``reset_taps`` phase recurrence   10,000 cycles                   the pclk period in ps
first access after ``rst_dsp_n``  edges of the 1.125 GHz grade,   the interface's edges for the
                                  writes from edge 2              period, write parity from the
                                                                  expected opening
waiting access after a short      edge 6                          the later of R+12 and the third
reset                                                             clk_est edge after the pclk edge
                                                                  that ends the access
power-up ``presetn``              24 clk_dsp cycles, 2 to 3 pclk  24 clk_dsp cycles and 4 pclk cycles
                                  cycles
================================= =============================== ====================================

The absolute margins that stay in ns guard zero-delay races or positions
inside one pclk-timed access, and each is backed by a failing check.

The first-access cases of ``resets`` gave these edges in sign-off's bench
(opening edge, edge of the first write served, cycle of ``apb_pready``):

========================================== ============ ============ ============
Release of ``rst_dsp_n``                   0.800 ns     0.889 ns     1.000 ns
========================================== ============ ============ ============
60 cycles, pclk edge just after R+12       4, 4 (7)     4, 4 (7)     4, 4 (7)
60 cycles, pclk edge just before R+12      4, 5 (8)     5, 6 (9)     5, 6 (9)
60 cycles, writes from edge 1              4, 5 (8)     5, 5 (8)     4, 5 (8)
placed for the earliest opening            3, 3 (6)     4, 4 (7)     4, 4 (7)
placed for the latest opening              5, 5 (8)     5, 5 (8)     5, 5 (8)
16 cycles, a TARGET write waiting          5, 6 (9)     5, 6 (9)     5, 6 (9)
``presetn`` alone                          cycle 6      cycle 6      cycle 6
========================================== ============ ============ ============

Edge 3 at 1.25 GHz, which the interface had derived, is reached. The
interface's "``apb_pready`` in cycle 8 at the latest" did not hold for the
waiting access (cycle 9), and it now says so. The copies of the RTL with the
clk_est reset four cycles longer and two cycles shorter fail ``resets`` at
both grades (``make reset-copies-bad``)::

    long, 0.800 ns:  TARGET write sampled on pclk edge 4 refused, after the clk_est side opened on edge 4
    short, 0.800 ns: TARGET write sampled on pclk edge 3 served, before the clk_est side opened on edge 4
    short, 0.889 ns: TARGET write sampled on pclk edge 4 served, before the clk_est side opened on edge 5

The old 16-cycle case held ``rst_dsp_n`` until the access had ended, so a
copy that opens at R+12 with a request still high passed it. The new case
fails that copy.

Fault copies
------------

26 copies of the RTL stand for the changes the grade may make, each done
wrong (``tests/cases/faults.txt``). Before the new checks, 23 failed and
three passed every run in both simulators: tap copies and marker both one
edge late, a pre-add that gives -1023 for two -512 samples, and a butterfly
product whose final add loses the carry into bit 9. The marker edge check,
the aimed SWAP and BYPASS writes, the pre-add extremes in ``bypass`` and the
full-scale spectra in ``averaging`` fail all three. ``make fault-copies``
passed, 26 of 26 at 0.800 ns in the four-state simulator::

    fault copies: bypass failed on fault_taps_all_late_marked.patch, as it must
      BENCH FAIL [bypass] 1607.200 ns, clk_dsp edge 2009, pclk edge 161: chan_a_swap at clk_dsp edge 2009, R+1952: a marker must come on an odd edge after R
    fault copies: bypass failed on fault_preadd_clamp.patch, as it must
      BENCH FAIL [bypass] 35385.600 ns, clk_dsp edge 44232, pclk edge 3538: chan_a_data at clk_dsp edge 44232: expected e00e5df05f4a (bank [0 256 0 0 0 0], bypass 0), got e01e5df05f4a, marker 0
    fault copies: averaging failed on fault_fft_carry9.patch, as it must

The verdict of every copy at both periods is in ``doc/verification.rst``. In
sign-off's bench at 0.889 ns the three copies failed the same runs.

Function checks
---------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 6``, the
two configurations side by side::

    feq_fast  PASS  bench  17 of 17   PASS  coverage  8 of 8   PASS  mutants  2 of 2
    feq       PASS  bench  17 of 17   PASS  coverage  8 of 8   PASS  mutants  2 of 2

================================= ================ ================ ================
Figure                            bench-02         0.889 ns         0.800 ns
                                  (0.889 ns)       (feq)            (feq_fast)
================================= ================ ================ ================
Runs passing                      12               12               12
Coverage, lines and branches      100%, 100%       100%, 100%       100%, 100%
Mutants, all and control          90%, 90%         90%, 90%         90%, 90%
Survivors                         20, 21, 25, 98,  20, 21, 25, 98,  20, 21, 25, 98,
                                  103              103              103
rtl_simulation_s                  32.6             20.5             21.4
================================= ================ ================ ================

No survivor is new at 0.800 ns. The five keep their arguments in
``doc/verification.rst``.

The bench at 1.000 ns (``make bench-1000``) passed 17 of 17 items with
``rtl_simulation_s`` 22.1. Gate simulation at 0.800 ns of the signoff-18
netlists (``make gatesim-grade`` on ``build/feq``, whose final database has
sha256 d265444e, the same as signoff-18) passed 24 of 24 items: every run
from three random starts and from all ones, on the synthesized and the final
netlist. The probe top passes all twelve runs at both grades, and the copies
with survivors 20 and 21 fail ``registers`` and ``workload`` at both.

Time
----

The bench's limit is 40 s for the twelve runs. Measured with two sign-off
runs side by side, the totals are 21.4 s at 0.800 ns, 20.5 s at 0.889 ns and
22.1 s at 1.000 ns; a repeat of one run varied by up to 30% with load. Run
alone, one configuration at a time with a load average near 1.5, they gave
20.5 s at 0.800 ns and 21.3 s at 0.889 ns. The new checks add about 1 s, and
the hold in ``swap_order`` 17.8 us of simulated time. The 40 s leave room for
a machine about twice as slow, which is close to the 1.9 times that one run
varied by in bench-02, so the margin is thin on a busy machine.

Open
----

- ``preadd_clamp`` and ``fft_carry9`` are each caught by one run. The
  spectra case's seeds were chosen at eleven taps so that every window shows
  ``fft_carry9``.
- ``adapt_round40`` and ``adapt_realized16`` are caught by one run each
  (``saturation``, ``clamp``), after more than twenty loop steps.
- The exact clear edge of SWAP_PENDING cannot be sampled over APB, since the
  write's own handshake lasts longer. The loop's swap edge E is not visible
  at the ports, so its markers are held to odd edges only.
- The fault copies are patches of the present RTL. They no longer apply once
  the grade's RTL changes the same lines.
- The guards on the count of -512 pairs and on a short spectra case file
  have not been seen failing.
- Two cases of ``dsp_reset_case`` named as 16-cycle pulses hold the reset for
  30 to 40 ns.
- The first access and the swap edges rest on simulation without delays.
