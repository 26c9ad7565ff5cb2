bench-06: spectrum interval with one loop alone
===============================================

The bench's registers run now reads INTERVAL after the second loop swap of
loop A, which adapts alone, and prints it as ``FIGURE spectrum_cycles``. The
throughput goal of both limits files bounds ``bench_max_spectrum_cycles``, the
longest interval of any bench run, by 2,400 clk_est cycles in place of the
workload run's figure, in which both loops adapt.

Sign-off's function checks on commit 7585757 with the new bench and limits:

.. code-block:: text

   signoff run signoff/feq_fast.toml --only lock,design,bench --out build/bench-before/feq_fast -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 142 s
   report.json figures: bench_spectrum_cycles 1591, bench_min_spectrum_cycles 1591,
                        bench_max_spectrum_cycles 2496

With both loops the interval is 1,591 cycles. With loop A alone it is 2,496,
96 over the limit. The loop requests its next snapshot only from LOOP_IDLE,
after ``swap_done``, so the step (about 780 cycles), the swap, the wait for
a frame boundary, the capture and the transform follow one another, and the
FFT stands idle for the whole step. With both loops the other input's
transform fills the step. The goal stands open in ``signoff/pending`` as
``feq_fast:goals:bench_max_spectrum_cycles``.

The goal group was not run here, so the verdict on the goal itself is read
from the figure, not from a goal item.
