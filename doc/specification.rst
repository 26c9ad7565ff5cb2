Quanzhou-FEQ specification
==========================

Quanzhou-FEQ is the wideband input equalizer of the stacking-switch chip. It
removes the tilt and broad ripple that coax runs and cascaded LNBs leave on the
two converter streams. Each stream arrives as four 10-bit samples per clk_dsp
cycle (4.5 GS/s at 1.125 GHz), passes through a programmable 11-tap
linear-phase FIR and leaves as four 12-bit samples per cycle for the
channelizer. A slower loop on clk_est takes snapshots of the filter outputs,
measures their power spectra, compares transponder-band powers with a flat
target, steps per-bin gains and synthesizes new taps, which are swapped into
the filter on one clock edge.

The block is one flat level, ``feq``, in ASAP7 with eight SRAM macros. Ports,
registers and the outcome of colliding requests are given in
``doc/interface.rst``. Integration rules are in ``doc/integration.rst``.

Block diagram
-------------

.. code-block:: text

   conv_a_data --> feq_fir (A) ----------------------------> chan_a_data, chan_a_swap
                      ^  active taps            |
                   feq_taps (A)                 v
                      ^  shadow taps       feq_snapshot --> u_snap_a0/a1, u_snap_b0/b1
                      |                                         |
   conv_b_data --> feq_fir (B) ----------------------------> chan_b_data, chan_b_swap
                                                                 v
                   feq_est_ctrl <--> feq_fft (u_fft_ram0/1) --> feq_avg (u_avg_a/b)
                      ^    |                                     ^
                      |    +--------> feq_adapt -----------------+
   APB --> feq_apb/feq_cdc

Units
-----

============== ====================== =====================================================
Unit           Clock                  Function
============== ====================== =====================================================
feq_clocks     clk_dsp, pclk          scan clock muxes, divider, reset synchronizers
feq_fir        clk_dsp                polyphase FIR with pre-added tap pairs, bypass
feq_taps       clk_est and clk_dsp    shadow bank (clk_est), active bank (clk_dsp), swap
feq_snapshot   clk_dsp and clk_est    captures 512 output samples of an input
feq_fft        clk_est, gated         256-point FFT, real-input split and bin power
feq_avg        clk_est                exponential average per bin, access to u_avg_a/b
feq_adapt      clk_est, gated         band decisions, gain steps, tap synthesis
feq_est_ctrl   clk_est                register file and loop schedule
feq_apb        pclk                   APB slave
feq_cdc        pclk and clk_est       four-phase handshake between pclk and clk_est
============== ====================== =====================================================

The sizing parameter ``TAPS`` is the tap count per input. It may be 5, 7, 9 or
11, and the block is built at 11, which comes nearest to the planned size of
about 50,000 cells (41,091 cells in synthesis run synth-02, against 32,165 at
seven in synth-01). ``HALF`` = (TAPS+1)/2 is the number of distinct
coefficients. Coefficient
``c[0]`` is the centre tap and ``c[d]`` the pair at distance ``d`` from it.

Clocks and modes
----------------

=========== ================================== ========= =====================================
Clock       Source                             Period    Relation
=========== ================================== ========= =====================================
clk_dsp     pin ``clk_dsp``                    0.889 ns  main
clk_est     clk_dsp divided by 2 on the block  1.778 ns  synchronous, timed both ways
pclk        pin ``pclk``                       10 ns     asynchronous to both
scan_clk    pin ``scan_clk``                   10 ns     scan shift only
=========== ================================== ========= =====================================

A clock mux selects ``clk_dsp`` or ``scan_clk`` as the clk_dsp root, and a
second one selects ``pclk`` or ``scan_clk``, both under ``scan_mode``. clk_est
is the output of one clock gate on the clk_dsp root whose enable is a clk_dsp
toggle register. The gate passes every second clk_dsp pulse, so clk_est has a
1.778 ns period and a 25% duty cycle. In scan mode the gate's test enable
(``scan_mode``) holds it open, which bypasses the divider. The FFT and the
adaptation engine run on clock gates of clk_est whose enables are their busy
requests ORed with the clk_est reset, and whose test enables are ``scan_en``.

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In scan shift
``scan_mode`` is 1, every register is clocked from ``scan_clk`` and
``scan_en`` selects the shift path. The 16 chains are stitched in the layout,
so ``scan_out`` is 0 in the RTL.

Resets
------

Two reset pins serve the block. Both are asynchronous, active low, and must be
held for at least 16 clk_dsp cycles (``rst_dsp_n``) or 4 pclk cycles
(``presetn``) with the clocks running.

``rst_dsp_n`` is synchronized once, by two flops on the clk_dsp root, and the
clk_dsp domain leaves reset one edge after the first rising edge of clk_dsp
that samples the pin high. Call that first edge R. The internal reset is low
from edge R+1 on. The divider toggle runs freely through reset and is cleared
by a one-cycle pulse at edge R+2, so clk_est starts from a known phase and is
never stopped. The clk_est reset comes from a clk_dsp register. It is asserted
while the clk_dsp reset is, and is released at edge R+11, after four clk_est
edges under reset. Every reset that reaches clk_dsp therefore reaches clk_est.

``presetn`` is synchronized by two flops on pclk and resets the APB side of the
handshake only.

Control registers and port registers have a synchronous reset. Datapath
registers have none and are flushed while the reset is held: the converter
input registers load zeros during reset, and eight cycles later every filter
stage holds zeros.

================================= =========================================================
Reset held                        Effect
================================= =========================================================
``rst_dsp_n`` alone               Filters, taps, snapshot, FFT, averager, adaptation and
                                  registers return to their reset state. Converter inputs
                                  are ignored and the channelizer outputs are 0. Both tap
                                  banks return to the identity set. After release the
                                  average memories are cleared (see below). An APB access
                                  meeting this reset ends at once with ``apb_pslverr``.
``presetn`` alone                 The APB side returns to idle with its request low.
                                  A clk_est access still waiting is cancelled when its
                                  request is seen low, and raises no acknowledge. Filters
                                  and the loop keep running, and no register changes.
================================= =========================================================

No port accepts a transfer while the logic behind it is in reset: the
converter inputs are ignored during the clk_dsp reset, and an APB access
during the clk_est reset is answered with an error and has no effect. While
``presetn`` is held, ``apb_pready`` is 0.

Filter
------

Sample formats
~~~~~~~~~~~~~~

Converter samples are 10-bit two's complement, sample ``i`` of a cycle in bits
``10i+9:10i`` with sample 0 the earliest. Channelizer samples are 12-bit two's
complement in bits ``12i+11:12i``. Coefficients are 12-bit two's complement
with 10 fractional bits, so the range is -2.0 to +1.999 and 1.0 is 1024. The
identity set has ``c[0]`` = 1024 and every other coefficient 0.

Arithmetic
~~~~~~~~~~

Let ``x[n]`` be the input samples in time order and ``D`` = HALF-1. Output
sample ``y[n]`` is

.. code-block:: text

   acc  = c[0]*x[n-D] + sum over d=1..D of c[d]*(x[n-D-d] + x[n-D+d])
   y[n] = saturate12((acc + 256) >>> 9)

where ``>>>`` is an arithmetic shift (floor) and ``saturate12`` clips to
-2048..2047. The sum is exact. The identity set therefore gives
``y[n]`` = 2 * ``x[n-D]``. In bypass ``y[n]`` = 2 * ``x[n-D]`` as well, taken
from the history registers at the centre-tap offset, so both paths have the
same delay, and a change of mode neither drops nor repeats a sample.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The filter has eight register stages from pin to pin: the input register at
the west edge, history and pre-add, two multiplier stages that reduce the
partial products of every tap of a sample together in carry-save form, one
carry-propagate adder stage with the rounding constant folded in, saturation
with the bypass select, one stage to carry the 96-bit output bus east, and the
output register at the east edge. The four samples captured by the input
register at edge ``E`` leave the output register at edge ``E+7`` as ``y[n]`` of the same indices ``n``. Counted to the
centre tap, the latency from the converter pins to the channelizer pins is
32 + D samples: 9.25 clk_dsp cycles at eleven taps (8.75 at seven), within
the limit of 10.

The active bank stores Booth-recoded coefficients (radix 4, three bits per
digit), so the multipliers do no recoding.

Tap swap and the swap marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input has a shadow bank of HALF coefficients on clk_est, written by APB or
by the adaptation engine, and an active bank on clk_dsp that the filter uses.
A swap request (a toggle from clk_est) makes the active bank load the shadow
bank, recoded, on one clk_dsp edge. Every output sample of a cycle uses the
same bank.

``chan_x_swap`` is high for exactly the one output cycle whose four samples are
the first computed with a different response from the cycle before. That
happens when:

- a swap takes effect while the input is filtered, even if the new set
  equals the old;
- bypass is switched on (the response becomes the identity);
- bypass is switched off (the response becomes the active taps).

A swap that takes effect while the input is bypassed gives no marker, because
the output does not change. A swap and a bypass change in the same cycle give
one marker. Bypass changes take effect on a cycle boundary, and all four
samples of a cycle use the same mode.

The shadow bank never changes while a swap of that input is pending. A swap is
pending from the request until ``swap_done``, which the taps unit returns to
clk_est once the first output cycle with the new bank has left the output
register. The RTL asserts this rule.

Snapshot
--------

A snapshot captures 512 consecutive output samples of one input (128 output
cycles) as they stand at the channelizer pins. Each sample is sign-extended to
16 bits. Sample ``s`` of the snapshot is stored in word ``s/4``, bits
``16(s mod 4)+15:16(s mod 4)``. Words 0 to 63 go to macro ``u_snap_x0`` and
words 64 to 127 to ``u_snap_x1`` at address ``word-64``.

A free-running frame counter of 128 clk_dsp cycles is 0 in the cycle that
starts at edge R+1 after reset. A capture starts with the first output cycle
whose frame count is 0 after the request has been seen, so every snapshot
begins on a 512-sample frame boundary. With a stimulus that repeats every 512
samples from the first accepted input, every snapshot therefore holds the same
window. The first accepted converter samples are those captured at edge R+2,
which leave the filter in the output cycle whose frame count is 8.

A snapshot is valid when no ``chan_x_swap`` marker occurs in its output cycles
1 to 127. A marker in the first cycle is allowed, since every sample then uses
the new response. The clk_est side receives ``snap_done`` with the validity
bit. The snapshot macros are read only after ``snap_done``, and the next
capture of an input is requested only after the FFT has finished reading it,
so a word is never read while it is written.

Spectrum
--------

The FFT is shared by the two inputs. One spectrum takes one snapshot of 512
real samples, transforms them as a 256-point complex FFT with a real-input
split and gives the power of 256 bins.

Cosine table
~~~~~~~~~~~~

Every twiddle factor and every cosine of the tap synthesis comes from one
table:

.. code-block:: text

   C[m] = round(32767 * cos(2*pi*m/512)),  m = 0..511

with rounding half away from zero. The hardware stores the quarter wave
``C[0..128]`` and uses symmetry: ``C[m]`` = ``C[512-m]`` and
``C[m]`` = ``-C[256-m]``. The sine is ``S[m]`` = ``C[(m-128) mod 512]``.

Transform
~~~~~~~~~

The input to the transform is ``z[n] = (x[2n] << 3) + j (x[2n+1] << 3)`` for
n = 0..255, where ``x`` is the snapshot and each part is a 16-bit signed
number. The transform is eight ranks of radix-2 decimation-in-frequency
butterflies, in place. In rank ``r`` (0 to 7) the span is ``h`` = 128 >> r.
For each block start ``b`` in steps of ``2h`` and each ``i`` in 0..h-1, the
butterfly on ``p`` = b+i and ``q`` = p+h is

.. code-block:: text

   u   = (Z[p] + Z[q]) >>> 1                 each part
   t   = (Z[p] - Z[q]) >>> 1                 each part
   w   = (C[k], -S[k])  with k = 2*i*2^r mod 512
   v.re = (t.re*w.re - t.im*w.im + 2^14) >>> 15
   v.im = (t.re*w.im + t.im*w.re + 2^14) >>> 15
   Z[p] = u
   Z[q] = v

No part ever exceeds 16 bits. The input parts are at most 16,376 in
magnitude, so a complex word is at most about 23,160, and each rank adds at
most about 1.5 through rounding, so every value stays below 23,200. The FFT
reads bits 11:0 of each snapshot sample, sign-extended, which keeps this bound
whatever the memory holds. The result is in bit-reversed order: ``F[k]`` = ``Z[bitreverse8(k)]``. The
hardware carries two ranks in each memory pass, so four passes of about 260
clk_est cycles finish the transform. The first pass reads the snapshot macros
directly. The two 256 x 32 macros are a ping-pong working store of 16-bit
complex words (real part in bits 15:0, imaginary in 31:16). Any order of the
butterflies within a rank gives the same result, since each is exact as
written.

Real-input split and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

For k = 0..255, with ``m`` = (256-k) mod 256:

.. code-block:: text

   A    = F[k]
   B    = (F[m].re, -F[m].im)
   e    = (A + B) >>> 1                      each part
   d    = (A - B) >>> 1                      each part
   o    = (d.im, -d.re)
   w    = (C[k], -S[k])
   r.re = (o.re*w.re - o.im*w.im + 2^14) >>> 15
   r.im = (o.re*w.im + o.im*w.re + 2^14) >>> 15
   X    = e + r
   P[k] = X.re^2 + X.im^2

The intermediate values are kept wide enough to be exact. No working word
exceeds the largest magnitude of the input, about 2^14.5, so ``|X|`` stays
below 2^15.5 and ``P[k]`` below 2^31. The split pass
reads two words of the working store per bin, so it takes two clk_est cycles a
bin.

Averages
--------

Each average macro (``u_avg_a``, ``u_avg_b``) holds one 64-bit word per bin:
the average power in bits 31:0, the gain in bits 47:32 and zeros in bits
63:48. Gains are unsigned with 14 fractional bits, so 1.0 is 16384.

When the power of bin ``k`` arrives, the averager reads the word and writes it
back in the next cycle with

.. code-block:: text

   avg = P[k]                                 first spectrum after a restart
   avg = avg + ((P[k] - avg) >>> AVG_SHIFT)   otherwise

where the difference is signed and exact. The gain is written back unchanged.
This read-modify-write closes from macro output to macro input in one clk_est
cycle. The average of an input restarts after every swap of that input, when
bypass of that input ends, when its adaptation is enabled, and after a reset.

After each clk_est reset the averager writes every word of both macros
(average 0, gain 16384) in 256 cycles. This is overlapped with the first
snapshot and transform. APB reads of the bin windows wait until it ends.

Adaptation
----------

The 256 bins form 16 bands of 16 bins (band ``b`` holds bins 16b to 16b+15).
A step of input X runs three passes over its average macro.

Band decisions. The band power is the sum of the 16 averages. With the target
``T`` = 16 * TARGET and the margin ``M`` = T >> DEADBAND, a band whose bit in
BAND_MASK is set is stepped down when its power exceeds T+M, stepped up when it
is below T-M, and held otherwise. Bands whose bit is clear are held.

Synthesis. Each bin's gain ``g`` is stepped by its band's decision and clamped:

.. code-block:: text

   g' = g - (g >> 5)     down
   g' = g + (g >> 5)     up
   g' = g                held
   g' = min(max(g', 8192), 32767)

The gain range is therefore 0.5 to 2.0 (about -6 to +6 dB). The coefficients
are the cosine sums

.. code-block:: text

   acc[d] = g'[0] * C[0]
          + 2 * sum over k=1..255 of g'[k] * C[(d*k) mod 512]
          + g'[255] * C[(256*d) mod 512]
   c[d]   = saturate12((acc[d] + 2^27) >>> 28),      d = 0..HALF-1

which is the least-squares fit of a zero-phase response
``c[0] + 2 * sum c[d] cos(d*w)`` to the gains at the bin frequencies
``w = pi*k/256``. The sum is the trapezoid rule over 0 to pi, with the gain at
pi taken equal to that of bin 255. Bin 0 and that end point count half, so the
cosines are exactly orthogonal and flat gains of 1.0 give the identity set. The
new coefficients are written into the shadow bank.

Realized gains. The filter cannot follow band errors finer than its taps allow,
so the gains are not kept as stepped. Each bin's word is rewritten with
average 0 and the gain that the new taps give there:

.. code-block:: text

   H[k]    = sum over d=0..HALF-1 of mult[d] * c[d] * C[(d*k) mod 512]
   gain[k] = min(max((H[k] + 2^10) >>> 11, 8192), 32767)

with ``mult[0]`` = 1 and ``mult[d]`` = 2 for d > 0. The next step starts from
these gains, so gains cannot wind up against errors the filter cannot remove.
After the third pass the engine requests the swap.

Loop schedule
-------------

The loop of one input runs in this order: snapshot, transform and average,
repeated SPECTRA times, then the step (band decisions, synthesis, realized
gains) and the swap. The next snapshot of that input is requested only after
``swap_done``, so it holds only samples filtered with the new taps. The
average restarts after the swap.

The loop of an input runs while its ADAPT bit is set and its BYPASS bit is
clear. Setting BYPASS or clearing ADAPT holds the loop before its next
snapshot: a step already started completes with its swap, and a snapshot or
transform in flight completes and is discarded. When the loop starts again,
the average restarts and the spectrum count starts from 0. A snapshot that
reports a marker inside its window is discarded and taken again. While an
input is bypassed its gains and taps are held, no swap is requested by the
loop for a new step, and ``chan_x_swap`` pulses only at the two bypass
transitions. A step that had started before bypass was set still completes
with its swap, which gives no marker. A BYPASS or ADAPT write that takes
effect in the clk_est cycle in which the step of that input would start may
either hold the loop before the step or let the step run to its swap. Both
outcomes are correct. Software that must know which one occurred reads
ADAPT_BUSY in STATUS and SWAP_CNT.

The FFT alternates between the inputs when both have a snapshot ready. The
step of one input runs on the adaptation engine during the transform of the
other, since they use different average macros. A step takes about 780
clk_est cycles and a transform 1,588, so the engine is always free when a loop
reaches its step, and the two inputs never wait for it together. The FFT
therefore finishes a spectrum about every 1,600 clk_est cycles while both
loops run, against the limit of 2,400, and each input is refreshed every
second spectrum. The INTERVAL register records the longest interval between
the completions of two consecutive spectra.

Memories
--------

================================= ================== ========= ====================== =====================
Instances                         Macro              Words     Clocks                 Content
================================= ================== ========= ====================== =====================
u_snap_a0, u_snap_a1,             fakeregfile_64x64  64 x 64   write clk_dsp,         snapshot samples
u_snap_b0, u_snap_b1                                           read clk_est (gated)
u_fft_ram0, u_fft_ram1            fakeram7_256x32    256 x 32  clk_est (gated)        FFT working store
u_avg_a, u_avg_b                  fakeram_256x64     256 x 64  clk_est                average and gain
================================= ================== ========= ====================== =====================

The kit's macro views are typical-only, so every timing figure that rests on
them is an estimate, and sign-off derates them by 10%. The project models all
three macros itself: a write replaces the word, and a read returns the old
word and is unknown in a cycle without a read enable.
