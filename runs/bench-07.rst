bench-07: locked bench on the loop that swaps with its last tap write
=====================================================================

Commit 4beca5e moves the loop's swap request from the end of the engine's
step to the cycle of its last coefficient write. The realized-gain pass
follows the request, and bin reads wait for the engine's whole step on their
macro. Sign-off's function checks on that commit, each with its own
``--out``:

.. code-block:: text

   signoff run signoff/feq_fast.toml --only lock,design,bench --out build/bench-new/feq_fast -j 8
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   FAIL  bench        16 of 17 items passed, 142 s
           fail run/test=aimed_bypass: BENCH FAIL [aimed_bypass] 117946.093 ns, clk_dsp edge 147433,
           pclk edge 11794: bench: bypass never landed in the last clk_est cycle before the step:
           held up to 3136, swapped from -1
   report.json figures: bench_spectrum_cycles 1591, bench_max_spectrum_cycles 2240

   signoff run signoff/feq.toml --only lock,design,bench --out build/bench-new/feq -j 3
   FAIL  bench        (the same aimed_bypass failure at 0.889 ns)
   report.json figures: bench_spectrum_cycles 1591, bench_max_spectrum_cycles 2240

======================================= ============== ==============
Figure (clk_est cycles)                 bench-06 (3.1) bench-07 (3.2)
======================================= ============== ==============
Longest interval, loop A alone          2,496          2,240
Interval, both loops (workload)         1,591          1,591
Loop swap marker after snapshot start   4,884          4,374
(aimed_bypass, clk_dsp cycles)
======================================= ============== ==============

The one-loop interval fell by 256 cycles, the length of the realized-gain
pass, and the goal of 2,400 is met with 160 cycles to spare. The two-loop
interval is unchanged, since the FFT is busy throughout.

The ``aimed_bypass`` run measures the swap marker in its first trial and
starts its search for the step start 1,574 clk_dsp cycles ahead of it, the
step of about 780 clk_est cycles before the change, moving 24 cycles a
trial. On release 3.1 the boundary lay at offsets 3,320 (held) and 3,322
(step run), 1,562 cycles ahead of the marker. The step still starts there,
but its swap marker now comes 510 clk_dsp cycles earlier, so the search
began at 2,800 and its last trial held the loop at 3,136. Every trial held
the loop without a swap, which is the specified outcome for a bypass set
before the step. The check rests on the old step length and fails. It stays
in as a listed miss under ``feq*:bench:run/test=aimed_bypass`` in
``signoff/pending``.

A copy without the new bin read wait (the averager's ``step_a`` and
``step_b`` terms taken out, outside the repository) passed the other eleven
runs of the locked bench in the four-state simulator, so the locked bench
does not tell whether a bin read answered after a swap waits for the
realized gains.
