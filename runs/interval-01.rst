interval-01: spectrum interval at every tap count and both grades
=================================================================

Commit 4beca5e requests the loop's swap with the engine's last coefficient
write, so that one loop adapting alone meets the limit of 2,400 clk_est cycles
between two spectra of the FFT (2,240 in run bench-07, 2,496 before it). The
locked bench measures loop A alone and both loops, at eleven taps. This run
measures seven with the spectrum interval test (``make interval`` and ``make
interval-bad``, `Spectrum interval` in ``doc/verification.rst``) at 5, 7, 9
and 11 taps and clk_dsp periods of 800 and 889 ps, on commit 2b82683, whose
RTL is that of 4beca5e.

.. code-block:: text

   make interval
   interval: TAPS=11, 800 ps ended with status 0 in 2 s, INTERVAL PASS
     TAPS=11 800 ps: INTERVAL a_alone 2240
     TAPS=11 800 ps: SWAP_TO_SPECTRUM a_alone A 1 1701 1738
     TAPS=11 800 ps: SWAP_TO_SPECTRUM a_alone A 2 1711 1748
     TAPS=11 800 ps: SWAP_TO_SPECTRUM a_alone A 3 1684 1720
     TAPS=11 800 ps: INTERVAL both 1591
   interval: 8 runs passed, 0 failed

Every run passed. INTERVAL in clk_est cycles:

============== ===== ===== ===== ===== ===== ===== ===== =====
Configuration  800 ps                  889 ps
-------------- ----------------------- -----------------------
TAPS           5     7     9     11    5     7     9     11
============== ===== ===== ===== ===== ===== ===== ===== =====
a_alone        2,240 2,240 2,240 2,240 2,240 2,240 2,240 2,240
b_alone        2,240 2,240 2,240 2,240 2,240 2,240 2,240 2,240
a_spectra2     2,240 2,240 2,240 2,240 2,240 2,240 2,240 2,240
a_spectra4     2,240 2,240 2,240 2,240 2,240 2,240 2,240 2,240
both           1,591 1,591 1,591 1,591 1,591 1,591 1,591 1,591
a_b_bypassed   2,240 2,240 2,240 2,240 2,240 2,240 2,240 2,240
a_b_held       2,240 2,240 2,240 2,240 2,240 2,240 2,240 2,240
============== ===== ===== ===== ===== ===== ===== ===== =====

The one-loop interval does not move with the tap count. While one loop runs
alone, every capture starts on a frame boundary of 128 clk_dsp cycles and
the transform has a fixed length, so the time from one spectrum to the next
is a whole number of frames: 2,240 cycles is 35 frames. A longer step would
move it by whole frames, to 2,304 or 2,368 within the limit, and 38 frames
(2,432) would miss it. INTERVAL read 0 after the first spectrum
of every configuration, so its count starts at the first completion and not
at the reset. With loop A alone, a swap request came 1,711 to 1,723 clk_est
cycles ahead of the next spectrum of A (the range that the three swaps of a
run share, by tap count and period in the verification guide).

The bad case requests the swap and leaves LOOP_STEP at the end of the whole
step, as release 3.1 did. It failed as it must, on the interval alone:

.. code-block:: text

   make interval-bad
   interval: tests/cases/bad_interval_schedule.patch applied to a copy of the sources
   INTERVAL a_alone 2496
   FAIL a_alone: INTERVAL 2496 clk_est cycles against the limit of 2400
   ...
   INTERVAL both 1591
   INTERVAL a_b_bypassed 2496
   FAIL a_b_bypassed: INTERVAL 2496 clk_est cycles against the limit of 2400
   INTERVAL a_b_held 2496
   FAIL a_b_held: INTERVAL 2496 clk_est cycles against the limit of 2400
   INTERVAL FAIL
   interval: the bad schedule failed with 6 intervals over 2400 clk_est cycles, as it must

============================== =========== ===========
11 taps, 800 ps                2b82683     bad copy
============================== =========== ===========
One loop adapting (6 configs)  2,240       2,496
Both loops                     1,591       1,591
============================== =========== ===========

``make interval`` took 19 s for the eight runs and ``make interval-bad`` 3 s.
The swap time-out failed once, as it must, on a copy whose loop never
requests its swap, made outside the repository. The marker edge check, the
SWAP_CNT comparison and the comparison of INTERVAL with the SPECTRA_CNT reads
have not been seen to fail on a bad input. The test ran on the RTL in the
four-state simulator alone, and is not in CI or ``make signoff``.
