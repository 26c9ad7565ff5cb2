binread-01: bin reads around the loop swap
==========================================

Since commit 4beca5e the loop requests its swap with the engine's last
coefficient write, and the realized-gain pass rewrites the input's average
macro after the request. The interface still promises that a bin read
answered after a loop swap returns that swap's averages and gains, because a
bin read waits for the engine's whole step. This run checks the promise with
the bin read test (``make binread`` and ``make binread-bad``, `Bin reads
around a loop swap` in ``doc/verification.rst``) at 11 taps, clk_dsp at
800 ps and pclk at 10 ns, on commit 007ef3d, whose RTL is that of 4beca5e.

.. code-block:: text

   make binread
   binread: TAPS=11, 800 ps ended with status 0 in 1 s, BINREAD PASS
   binread: swap 2 AVG_A bin 219 started 727.8 ns before the marker, answered 270 clk_est cycles after it: 0
   BINREAD 2 227 avg=0 gain=16839
   binread: swap 2 GAIN bin 227 645 clk_est cycles after the marker: 16839, after the swap 16839
   binread: swap 2 checked 832 clk_est cycles after the marker, before the next spectrum of A
   binread: 6 swaps, 3 with reads started after the marker, 3 with a held read, 0 failures
   BINREAD PASS

Every check passed, in 1.2 s of wall time for the target. The six markers
came 2,240 clk_est cycles apart. Before each swap the test read one bin until
its average was nonzero. That read waited 810 to 840 ns (about 510 clk_est
cycles) for the power pass, which holds the macro on every cycle, and was
answered between the pass and the step:

===== ===== ===================== ===================
Swap  Bin   AVG_A before the swap AVG_A after the swap
===== ===== ===================== ===================
1     203   517,757               0
2     211   537,797               0
3     219   553,250               0
4     227   563,341               0
5     203   620,938               0
6     211   622,969               0
===== ===== ===================== ===================

The reads after each swap, with the expected gain read again once the loop was
quiet (610 to 760 clk_est cycles after the marker). At swaps 1, 3 and 5 the
first read was sampled 16.2, 18.2 and 10.2 ns after the marker. At swaps 2, 4
and 6 the held read started 728 to 736 ns before the marker, once STATUS
showed ADAPT_BUSY, and was answered 270 to 272 clk_est cycles after it. The
last AVG_A read of a swap was answered 497 to 535 clk_est cycles after the
marker, and SPECTRA_CNT and SWAP_CNT of A then still read the number of the
swap.

===== ===== ============ ============ ============ ============ ============
Swap  Bin   Read         AVG_A read   AVG_A        GAIN A read  GAIN A
                                      expected                  expected
===== ===== ============ ============ ============ ============ ============
1     227   after marker 0            0            16,603       16,603
1     219   after marker 0            0            16,652       16,652
1     211   after marker 0            0            16,704       16,704
1     203   after marker 0            0            16,755       16,755
2     219   held         0            0
2     227   after marker 0            0            16,839       16,839
2     219   after marker 0            0            16,936       16,936
2     211   after marker 0            0            17,040       17,040
2     203   after marker 0            0            17,143       17,143
3     227   after marker 0            0            17,091       17,091
3     219   after marker 0            0            17,237       17,237
3     211   after marker 0            0            17,393       17,393
3     203   after marker 0            0            17,547       17,547
4     203   held                                   17,950       17,950
4     227   after marker 0            0            17,343       17,343
4     219   after marker 0            0            17,537       17,537
4     211   after marker 0            0            17,745       17,745
4     203   after marker 0            0            17,950       17,950
5     227   after marker 0            0            17,453       17,453
5     219   after marker 0            0            17,690       17,690
5     211   after marker 0            0            17,952       17,952
5     203   after marker 0            0            18,223       18,223
6     219   held         0            0
6     227   after marker 0            0            17,542       17,542
6     219   after marker 0            0            17,809       17,809
6     211   after marker 0            0            18,118       18,118
6     203   after marker 0            0            18,454       18,454
===== ===== ============ ============ ============ ============ ============

The B half of every GAIN read was 16,384.

The bad case applies ``tests/cases/bad_bin_read_wait.patch`` to a copy, so
that a bin read waits only for a busy macro and not for the engine's step. It
failed as it must, on the held reads alone (1.1 s):

.. code-block:: text

   make binread-bad
   binread: TAPS=11, 800 ps ended with status 1 in 1 s, BINREAD FAIL
   FAIL swap 2: AVG_A bin 219 started before the swap and answered after it reads 535261, expected 0
   FAIL swap 4: GAIN bin 203 started before the swap and answered after it reads 17547, expected 17950
   FAIL swap 6: AVG_A bin 219 started before the swap and answered after it reads 603045, expected 0
   binread: the test failed the copy without the wait for the step on an AVG_A or GAIN comparison, as it must

In the copy the held reads were answered 7, 9 and 10 clk_est cycles after
the marker with the word of the last spectrum and, at swap 4, the gain of
swap 3. The reads started after the marker passed in the copy too. The
realized-gain pass occupies the macro on every cycle from the swap request to
bin 255, so a read that reaches the averager after the marker waits for a busy
macro whether or not it also waits for the step. Only a read already waiting
when the step's free cycles come (the coefficient writes, about 12 cycles
before the request) tells the two apart at the pins. The test therefore
holds one read across every second swap.

Not checked here: other tap counts and the 889 ps period (a run of the test at
889 ps on the same commit also ended with ``BINREAD PASS``, but is not part
of ``make binread``), and loop B, whose bin reads follow the same rule on
``u_avg_b``.
