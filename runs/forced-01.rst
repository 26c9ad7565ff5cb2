forced-01: the release 2.0 bench with each unit clock gate held open
====================================================================

Release 2.1 adds CTRL[19] GATE_OFF, which holds the clock gates of the FFT
(``u_fft_cg``) and of the adaptation engine (``u_adapt_cg``) open. That is
only safe for a gate whose unit gives the same results when it is clocked on
every clk_est edge, idle or not. This run checks both gates on the release 2.0
sources before the 2.1 patch is written.

What ran
--------

``make forced-open THREADS=4`` ran in the work tree on top of commit 1926bf2,
whose ``rtl``, ``tb``, ``tests/cases`` and ``design.json`` equal those of
release 2.0 (42cc996). ``scripts/forced_open.py`` copied these sources three
times into ``build/forced/copies``:

============== ===========================================================
Copy           Edit of ``rtl/feq.sv``
============== ===========================================================
unchanged      none
fft_forced     ``.enable (fft_clock_enable)`` of ``u_fft_cg`` becomes ``.enable (1'b1)``
adapt_forced   ``.enable (adapt_clock_enable)`` of ``u_adapt_cg`` becomes ``.enable (1'b1)``
============== ===========================================================

Each edit is an exact text match that must occur once, or the script stops.
Every copy carries the trace module ``tests/forced/feq_trace.sv``, bound into
the bench, which writes:

- every completed APB access, with its time, direction, address, data and
  ``apb_pslverr``;
- ``chan_a_data``, ``chan_a_swap``, ``chan_b_data`` and ``chan_b_swap`` in
  every clk_dsp cycle in which one of them changes;
- every bin power that the FFT hands to the averager, every write into
  ``u_avg_a`` and ``u_avg_b`` and every write into the shadow tap banks;
- the registers of the FFT and of the adaptation engine on the clk_est
  falling edge before each start, and the number of edges each unit took
  while idle and out of reset.

All twelve bench runs of ``design.json`` ran on each copy in the four-state
simulator with one simulation thread and a fixed seed, two runs at a time.
The script compared each forced copy with the unchanged copy run by run: the
APB accesses in order, the outputs cycle by cycle, the loop's results in
order and every line of the log. A repeat of the unchanged ``workload`` run
gave a byte-identical trace.

Result
------

Every run of both forced copies is identical to the unchanged run, and every
run passed the bench (``BENCH PASS``) on all three copies. Idle edges are
given for the unchanged copy, then for the forced one.

============== ====== ======== ======= ========== ============ ========== ============
Run            APB    Output   Loop    u_fft_cg   FFT idle     u_adapt_cg Engine idle
               reads, changes  results forced     edges        forced     edges
               writes
============== ====== ======== ======= ========== ============ ========== ============
workload       891    87,111   7,216   identical  9 / 29,253   identical  8 / 37,322
bypass         539    37,967   746     identical  0 / 18,993   identical  0 / 18,993
resets         637    47,128   5,818   identical  0 / 23,574   identical  0 / 23,574
reset_gated    1,049  87,250   6,168   identical  6 / 34,064   identical  4 / 40,478
reset_taps     1,001  92,920   6,180   identical  7 / 34,314   identical  6 / 41,784
swap_order     1,308  101,779  7,442   identical  12 / 31,820  identical  3 / 48,551
clamp          1,084  206,650  36,628  identical  47 / 28,641  identical  46 / 67,490
registers      537    41,824   4,433   identical  5 / 78,798   identical  5 / 82,848
loop_hold      1,056  105,615  9,252   identical  14 / 30,560  identical  6 / 48,132
averaging      763    53,163   5,120   identical  9 / 12,279   identical  0 / 26,580
saturation     1,195  219,807  38,212  identical  49 / 34,231  identical  48 / 74,700
aimed_bypass   814    88,122   12,568  identical  17 / 16,958  identical  3 / 41,719
============== ====== ======== ======= ========== ============ ========== ============

The idle edges show that each edit acted. In the unchanged copy a unit takes
one idle edge after each transform or step that it finishes, while the forced
unit took 12,279 to 82,848 idle edges a run. The 36 runs took 59.4 s (unchanged), 57.6 s (FFT
forced) and 58.1 s (engine forced) of run time, and 1 min 50 s on the wall
clock, on a machine that other jobs shared.

Registers that change while idle
--------------------------------

Some registers behind each gate do take the idle edges, and the traces show
them differing at the starts, but none reaches a result:

- FFT, at every transform start but the first after reset: the twiddle
  registers (``cos_first``, ``factor_a``, ``factor_b``) of the first butterfly
  rank and of the power stage, and the phase flags that shift ``second``
  along (``real_round``, ``real_ready``, ``real_sum``, ``real_square``,
  ``square_pair``, ``power_load``). While idle, ``cycle`` stays at 520, so
  ``second`` is 1 on every edge. Each of these registers takes its value from
  the new cycle count within six edges of the start, before the first write
  to the working store at cycle 11, and the power stage is read only while
  ``power_valid`` is set in the split pass.
- Adaptation engine, at the first step after reset: ``stepped_gain`` and the
  products of every coefficient term, which are unknown in the unchanged copy
  and known in the forced one. At every later step only ``field`` differs. It
  takes the average macro's read data on every edge, which the macro model
  makes unknown in a cycle without an access, so it is unknown in the forced
  copy and holds the last word read in the unchanged one. The step's own
  reads replace each of these registers before it is used.

The sequencers, counters, limits, band decisions, sums and coefficients were
equal at every start. The unknown values did not reach any traced result.

Bad inputs
----------

``make forced-open-bad THREADS=4`` showed the comparison failing as it must.
An edit that matches nothing stopped the copy. On a copy whose ``chan_data``
registers take ``bus_data`` with bit 0 inverted, the ``workload`` run was
reported at its first changed output::

    outputs at clk_dsp cycle 31 (27.560 ns): chan_a_data unchanged 000000000000 inverted 000000000001; ...

In a copy of the unchanged trace with bit 0 of the tenth read and of the
tenth average write flipped, both were reported (APB access 10 at 648.301 ns,
average macro write 10 at 43.562 ns), and the same trace without its closing
line was refused as cut short.

What was not checked
--------------------

- The copies hold each enable at 1 from time 0, which stands for GATE_OFF set
  from reset on. A write of GATE_OFF in mid-transform or mid-step, and the
  edge on which it acts, are left to the 2.1 bench.
- Only the twelve bench runs at eleven taps, on the RTL without delays. No
  netlist ran, and nothing ran in the sign-off command's simulator or in scan
  mode. A register that changes a result only in a sequence that the bench
  never drives would not be seen.
- The FFT never starts in ``bypass`` and ``resets``, and the engine never
  starts in those two and in ``averaging``, so these runs show only that the
  idle unit disturbs nothing else.
- Unit registers are compared only at the starts and only as listed in the
  trace module. The contents of the working store and of the snapshot macros
  are not traced, only the powers that come from them.
- The outputs are sampled once a clk_dsp cycle, on its falling edge.
- The clock gating check at each enable pin and the clock power of an open
  gate are not part of this comparison.

``runs/runs.csv`` holds layout runs (stage reached, slack, overflow, DRC and
area), and none of its columns applies to a simulation, so this run has no row
there.
