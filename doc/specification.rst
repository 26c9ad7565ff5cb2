Quanzhou-FEQ specification
==========================

Quanzhou-FEQ is the wideband input equalizer of the stacking-switch chip. It
removes the tilt and broad ripple that coax runs and cascaded LNBs leave on the
two converter streams. Each stream arrives as four 10-bit samples per clk_dsp
cycle (5.0 GS/s at 1.25 GHz), passes through a programmable 11-tap
linear-phase FIR and leaves as four 12-bit samples per cycle for the
channelizer. A slower loop on clk_est takes snapshots of the filter outputs,
measures their power spectra, compares transponder-band powers with a flat
target, steps per-bin gains and synthesizes new taps, which are swapped into
the filter on one clock edge.

The block is one flat level, ``feq``, in ASAP7 with eight SRAM macros. Ports,
registers and the outcome of colliding requests are given in
``doc/interface.rst``. Integration rules are in ``doc/integration.rst``.

This specification describes the 1.25 GHz grade of the block, for converters
at 5.0 GS/s. Release 3.0 keeps the function of release 2.1 cycle for cycle,
with STATUS[31:24] REVISION at 0x30, and the outline, pins, pin order and
supply pins of release 2.0, so that a top built for release 2.1 can take it in
place. Release 3.1, the power revision of the grade, puts clock gates on
ten of the twelve macro clock pins (`Macro clock gates`_) and reads 0x31 in
REVISION. The main line holds the sources of release 3.2, which requests the
loop's swap ahead of the realized-gain pass (`Loop schedule`_), so that one
loop adapting alone meets the spectrum interval, and reads 0x32 in REVISION,
since 3.2 is a new base layer. Apart from the loop schedule, the bin read
wait and STATUS.ADAPT_BUSY that follow from it, release 3.2 is release 3.1
cycle for cycle. The clk_dsp period is a setting of the build, 0.800 ns by
default (`Speed grade`_). Release 2.1 stays the 1.125 GHz grade and rebuilds
from commit 908876c. The signed-off releases and the commits that rebuild them
are listed under `Releases`_.

Every figure names the run that made it. The figures of the 1.25 GHz grade
come from the runs made while its changes were built (grade-01, grade-02,
route-03, route-04, place-04, place-05 and place-06), and `Budgets of the
1.25 GHz grade`_ derives its margins and area from them. The other figures
are of earlier releases at 0.889 ns, and each section says where they no
longer describe release 3.0.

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
feq_est_ctrl   clk_est                register file, loop schedule, unit clock enables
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
clk_dsp     pin ``clk_dsp``                    0.800 ns  main
clk_est     clk_dsp divided by 2 on the block  1.600 ns  synchronous, timed both ways
pclk        pin ``pclk``                       10 ns     asynchronous to both
scan_clk    pin ``scan_clk``                   10 ns     scan shift only
=========== ================================== ========= =====================================

A clock mux selects ``clk_dsp`` or ``scan_clk`` as the clk_dsp root, and a
second one selects ``pclk`` or ``scan_clk``, both under ``scan_mode``. clk_est
is the output of one clock gate on the clk_dsp root whose enable is a clk_dsp
toggle register. The gate passes every second clk_dsp pulse, so clk_est has
twice the clk_dsp period (1.600 ns) and a 25% duty cycle. In scan mode the
gate's test enable (``scan_mode``) holds it open, which bypasses the divider. The FFT and the
adaptation engine run on clock gates of clk_est whose enables are their busy
requests ORed with the clk_est reset and with GATE_OFF (CTRL[19]), and whose
test enables are ``scan_en``. Release 3.1 adds a clock gate in front of ten
macro clock pins: the write clock of each snapshot macro on the clk_dsp root,
and the read clock of each snapshot macro and the clock of each average
macro on clk_est (`Macro clock gates`_). ``doc/units.rst`` gives the enables,
and ``doc/interface.rst`` the edge on which a write of GATE_OFF acts.

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In scan shift
``scan_mode`` is 1, every register is clocked from ``scan_clk`` and
``scan_en`` selects the shift path. The 16 chains are stitched in the layout,
so ``scan_out`` is 0 in the RTL.

Speed grade
~~~~~~~~~~~

The clk_dsp period is a setting of the build, ``DSP_PERIOD_PS`` in
picoseconds, so that a speed grade is a setting and not an edit of the
constraints. The default of 800 ps is the 1.25 GHz grade of release 3.0,
which this specification describes. The setting of 889 ps is the 1.125 GHz
grade at which release 2.1 was signed off, and that release rebuilds from
commit 908876c. You set another period on the make command line of any
target. A second period needs a build folder of its own, because the stamp of
every stage holds the setting and a change of it reruns every stage from
synthesis:

.. code-block:: text

   make eco BUILD=build/feq-889 DSP_PERIOD_PS=889

The Makefile exports the setting as ``FEQ_DSP_PERIOD_PS``. Two files read it:
``constraints/feq_func.sdc``, the functional constraints of sign-off, and
``constraints/feq_flow.sdc``, the merged constraints of the layout flow. In
both, clk_est follows as the divide-by-2 of clk_dsp, and a value outside 500
to 2,000 ps stops the session with an error. The converter, channelizer and
APB budgets, the uncertainties and the macro derates are absolute times and
stay as they are. What scales with the period is the clk_est period, the
budgets of the test ports and of ``rst_dsp_n`` (30% of the clk_dsp period)
and the bounds on the reset input and on the crossings between pclk and
clk_est. The shift constraints (``constraints/feq_shift.sdc``) define
scan_clk alone and do not read the setting. ``make handoff`` resolves the
hand-off constraints from the constraints of the build and writes the timing
views from them, so both follow the setting.

Each grade has a sign-off configuration of its own. ``signoff/feq_fast.toml``
includes the locked limits ``signoff/feq_fast.limits.toml`` (clk_dsp
0.800 ns, clk_est 1.600 ns) and gives the testbench ``design_fast.json`` at
0.800 ns. ``make signoff`` runs it with ``--release``, and ``make early``
runs its early check. ``signoff/feq.toml`` includes the locked
``signoff/feq.limits.toml`` of the 1.125 GHz grade (0.889 and 1.778 ns) and
``design.json``, and serves on the main line only to run the testbench at
0.889 ns (``make bench-main``). The two design files differ in their clk_dsp
period alone, which ``make check-design-files`` holds. A build at 889 ps is
therefore not judged by ``make signoff`` against the limits of its own grade.

The 1.25 GHz grade keeps the port budgets, uncertainties, insertion delay,
skew, hold-buffer, SLVT and IR limits of the 1.125 GHz grade, in absolute
time. Only the macro powers of the IR analysis scale with the clock, to
4.45 mW for each snapshot macro and 3.34 mW for each other macro (4 and 3 mW
at 1.125 GHz).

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
never stopped. clk_est then rises with clk_dsp edges R+4, R+6 and every second
edge after them. The clk_est reset comes from a clk_dsp register. It is asserted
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

The filter has eight register stages from pin to pin: the input register,
history and pre-add, two multiplier stages that reduce the partial products
of every tap of a sample together in carry-save form, a sum stage that ends
the reduction with the rounding constant folded in and adds the last two
rows, saturation with the bypass select, one stage on the output bus
(``bus_data``), and the output register (``chan_data``). Where these stages
sit in the layout is given under `East-west buses`_. The four samples captured by the input register at edge
``E`` leave the output register at edge ``E+7`` as ``y[n]`` of the same
indices ``n``. Counted to the centre tap, the latency from the converter pins
to the channelizer pins is 32 + D samples: 9.25 clk_dsp cycles at eleven taps
(8.75 at seven), within the limit of 10.

The active bank stores Booth-recoded coefficients (radix 4, three bits per
digit), so the multipliers do no recoding. At eleven taps each output sample
has 36 partial-product rows, six for each of the six coefficients. A row is
0, 1 or 2 times its operand, inverted for a negative digit, with its sign
bit inverted so that it needs no sign extension. A negative digit is
completed by a one at its own weight, and the offsets of the inverted sign
bits and the rounding term 256 form one constant row. The rows are reduced
by levels of 3:2 compressors. Each level groups the rows whose bit spans
overlap most, so that nearly every adder is a full adder and the rows left
hold few bits:

- the first multiplier stage selects the partial products and takes two
  levels, from 36 rows to 16;
- the second takes those 16 rows and two rows of negative-digit counts
  through four levels to four rows;
- the sum stage takes the four rows and the constant row through three more
  levels to two and adds those two.

The negative digits of the active bank are counted at each of the six digit
weights in the cycle of the partial products, and the six counts (3 bits
each at eleven taps) are registered and join the second stage as the two
count rows, even weights in one and odd in the other.

The pre-add is split above bit 7. Its register holds, for each tap pair, the
sum of the two low bytes, the carry out of that sum and the 3-bit sum of the
two high parts (bits 9 and 8, sign-extended). The first multiplier stage adds
the carry to the high part as it forms the operand, so the pre-add's carry
chain is 7 stages long in place of 10 (run place-06). Each multiplier
register holds only the bits of its row that can be nonzero.

Release 2.1 and earlier took three levels in the first stage and five in the
second, added the counts and the constant into a correction row that was
registered beside the partial products, and left the sum stage a
carry-propagate add alone. The stages and the latency are the same, and
every output must be too. The testbench checks that on every output cycle,
but the equivalence of the two forms is not proved (``doc/verification.rst``).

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
cycles), the samples that the channelizer pins carry. Each sample is sign-extended to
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

The capture takes its samples and markers from the bus stage (``bus_data``),
one cycle ahead of the output register, so that the output registers drive
the pins alone (see `Output stage`_). Its own frame counter therefore starts
at 1 and runs one cycle ahead, and each window holds exactly the output
cycles given above. Release 1.x took the same window from ``chan_data``.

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
The swap is requested with the last coefficient write, after the second
pass, and the third pass runs after the request (`Loop schedule`_).

Loop schedule
-------------

The loop of one input runs in this order: snapshot, transform and average,
repeated SPECTRA times, then the step (band decisions and synthesis) and the
swap. The loop leaves LOOP_STEP and requests the swap in the cycle of the
engine's last coefficient write into the shadow bank. The next snapshot of
that input is requested only after ``swap_done``, so it holds only samples
filtered with the new taps. The average restarts after the swap.

The engine's third pass, the realized gains, starts beside the last
coefficient writes (its first two words at TAPS 11) and runs on for about
255 clk_est cycles after the swap request, beside the swap, the wait for a
frame boundary, the capture and the first memory passes of the next
transform.
It writes only the average macro of its input, which that transform first
accesses in its split pass, at least 1,068 cycles after its start, so the
pass ends more than 800 cycles ahead of it. The averager's assertions
``engine_apart_from_read`` and ``engine_apart_from_write`` check that the
two never meet. An APB bin read waits for the engine's whole step on its
macro, so a read that is still waiting at a loop swap request, or is taken
after it, returns the gains and averages of that swap, as before (run
binread-01). STATUS.ADAPT_BUSY shows the step up to its swap
request, and SWAP_PENDING from that edge on.

The loop of an input runs while its ADAPT bit is set and its BYPASS bit is
clear. Setting BYPASS or clearing ADAPT holds the loop before its next
snapshot: a step already started completes with its swap, and a snapshot or
transform in flight completes and is discarded. When the loop starts again,
the average restarts and its count of spectra toward SPECTRA starts from 0
(SPECTRA_CNT is not cleared). A snapshot that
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
other, since they use different average macros. A step keeps the engine
busy for about 780 clk_est cycles, its third pass included, and a transform
takes 1,588, so the engine is always free when a loop reaches its step, and
the two inputs never wait for it together. The FFT therefore finishes a
spectrum about every 1,600 clk_est cycles while both loops run, and each
input is refreshed every second spectrum.

While one loop runs alone, the FFT stands idle from the end of its last
transform of a step to the next transform: about 525 cycles of decisions,
synthesis and coefficient writes, the swap up to ``swap_done`` (12 cycles),
the wait for a frame boundary (up to 64), the capture (64) and the grant.
The INTERVAL register records the longest interval between the completions
of two consecutive spectra. Against the limit of 2,400 clk_est cycles the
bench gives:

======================================== ================ ================
Configuration                            Release 3.2      Release 3.1
======================================== ================ ================
Both loops adapting (workload run)       1,591 (bench-07) 1,591 (bench-06)
Loop A alone (registers run)             2,240 (bench-07) 2,496 (bench-06)
======================================== ================ ================


Clip counters
-------------

The loop's per-bin gains can drive a hot feed into the filter's 12-bit
saturation. CLIP_CNT at 0x024 (``doc/interface.rst``) counts for each input
the clk_dsp output cycles in which at least one of the four samples was
saturated, so that software sees it.

Each filter registers a clip flag at its result stage (``result_clip``), the
OR of the saturation decisions of its four phases. Bypass never saturates, so
the flag is 0 in bypass. The flag travels one stage with the output bus
(``bus_clip``), so it reaches the counter on the edge at which its samples
reach the output register. The counter (``feq_clip_count``, instances
``u_clip_a`` and ``u_clip_b``) runs on clk_dsp and holds 16 bits.

A write of CLIP_CNT flips ``clip_toggle`` in the register file at the clk_est
edge E that executes it. The value stays in the register port's write data
(``reg_wdata``), which no later access can replace before the counters have
taken it, because the next access is captured only after its request has
crossed from pclk and back. The counter registers the toggle's change and the
negated value at clk_dsp edge E+1 and applies them at E+2, where the count
becomes count + c - V, held between 0 and 0xFFFF. The toggle and the value
are timed synchronous paths from clk_est to clk_dsp. Registering them first
keeps the count's own loop within clk_dsp, and the sum is a parallel-prefix
adder whose carry takes log2 levels. The RTL
asserts that the write data is stable when it is taken, and the testbench
checks the count at the subtraction edge against E+1 and E+3.

The register file reads both counts directly, as a timed path from clk_dsp
to the clk_est answer register, so a read takes both halves from the same
clk_dsp edge. No asynchronous crossing and no port serves the counters. They
are reset by the clk_dsp reset and are untouched by ``presetn``.

Memories
--------

================================= ================== ========= ====================== =====================
Instances                         Macro              Words     Clocks                 Content
================================= ================== ========= ====================== =====================
u_snap_a0, u_snap_a1,             fakeregfile_64x64  64 x 64   write clk_dsp,         snapshot samples
u_snap_b0, u_snap_b1                                           read clk_est, each
                                                               behind its own gate
u_fft_ram0, u_fft_ram1            fakeram7_256x32    256 x 32  clk_est, FFT gate      FFT working store
u_avg_a, u_avg_b                  fakeram_256x64     256 x 64  clk_est, own gate      average and gain
================================= ================== ========= ====================== =====================

The kit's macro views are typical-only, so every timing figure that rests on
them is an estimate. The constraints derate them by the kit's own spread
between corners, as `Macro derates`_ derives. The project models all
three macros itself: a write replaces the word, and a read returns the old
word and is unknown in a cycle without a read enable.

Floorplan
---------

Outline
~~~~~~~

The die is a 1.6:1 rectangle, long side east-west, sized for 54% starting
utilization. The first synthesis at eleven taps (run synth-02) gave
5,922.7 um2 of cells and 3,043.0 um2 of macros, 8,965.7 um2 together. At 54%
that needs a core of 16,603 um2, about 163.0 x 101.9 um at 1.6:1.

The core cannot take just any size near that, because every macro pin must lie
on an M4 track. The M4 pins of each macro sit 0.012 um above a multiple of the
0.048 um M4 pitch from the macro origin. They land on tracks only when the
bottom edge of the core is a multiple of 2.16 um (the common multiple of the
0.27 um row and the M4 pitch) and, with the north macros flipped, the row
count is 4 more than a multiple of 8. The two 1.6:1 cores under that rule
nearest to 54% are:

====== ================== =========== ===========
Rows   Core (um)          Area (um2)  Utilization
====== ================== =========== ===========
372    160.704 x 100.44   16,141.1    55.5%
380    164.16 x 102.6     16,842.8    53.2%
====== ================== =========== ===========

The core has 380 rows of 3,040 sites. The die adds 1.08 um on the west, east
and north sides for the pins, and 2.16 um on the south side so that the core
starts at 2.16 um. The die is therefore 166.32 x 105.84 um (17,603.3 um2),
within the die-area goal of 17,604 um2. ``flow/config.mk`` holds the outline.

================================ ============= ==============================
Figure                           Value         Source
================================ ============= ==============================
Die                              166.32 x      signoff-12, sign-off placement
                                 105.84 um     figures
Utilization, synthesized netlist 54.1%         signoff-12, own utilization
                                               check
Utilization, routed              59.1%         signoff-12, own utilization
                                               check
================================ ============= ==============================

In signoff-12 the die-area goal passed at 17,603 um2 against at most
17,604 um2. The routed utilization counts the logic cells alone, without
decap, fill and the spare cells (0.4% of the core). Release 1.0 started at
53.6% (signoff-07). The clip counters that release 2.0 folds into the RTL
bring it to 54.1%, in the same outline.

Macros
~~~~~~

Data flows west to east. Filter A takes the north-west quarter and filter B
the south-west quarter of the core, each beside its converter pins, and the
estimation logic lies east of them, among the macros. The macros stand on the north and south
edges in the order in which the data reaches them, flush with the core edge,
as ``flow/macros.tcl`` places them by query:

- The snapshot macros of each input form a pair on the edge of its filter
  (A north, B south), starting at the middle of the core (x = 83.16 um), just
  east of the filter quarter. The two macros of a pair face each other across
  one 10 um channel. Both take the same write address and data, so each shared
  write bit reaches both macros from that channel and crosses no macro.
- The average and FFT macros follow on alternate edges, so that no column of
  the core holds two 42 um macros and the clk_est logic between them has the
  full height of the core less one macro. A gap of 1.0 um stands between the
  snapshot pairs and ``u_avg_b``, whose obstructions would otherwise abut.

The macro pins lie on the west side of each master, so the orientation turns
every pin edge toward its channel. Each north macro is mirrored top to bottom
against the south macro of the same pin side (S against FN, FS against N), as
the outline rule asks.

=========== ====== ================== =========== ========= =================
Instance    Edge   x (um)             Orientation Pins face Channel x (um)
=========== ====== ================== =========== ========= =================
u_snap_a0   north  83.16 to 91.52     S           east      91.52 to 96.52
u_snap_a1   north  101.52 to 109.88   FS          west      96.52 to 101.52
u_snap_b0   south  83.16 to 91.52     FN          east      91.52 to 96.52
u_snap_b1   south  101.52 to 109.88   N           west      96.52 to 101.52
u_avg_b     south  110.92 to 127.64   FN          east      127.64 to 132.64
u_avg_a     north  127.66 to 144.38   FS          west      122.66 to 127.66
u_fft_ram1  south  144.40 to 152.76   N           west      139.40 to 144.40
u_fft_ram0  north  152.77 to 161.13   FS          west      147.77 to 152.77
=========== ====== ================== =========== ========= =================

The snapshot macros are 8.36 x 28 um, the FFT macros 8.36 x 42 um and the
average macros 16.72 x 42 um. The row of macros ends 4.1 um short of the east
edge of the core (positions from the routed layout of signoff-07). In that
layout the FFT registers have their mean at (142.4, 52.7) um, between the FFT
and average macros, and the adaptation engine at (83.9, 58.5) um, in the
middle band between the snapshot pairs.

Pins
~~~~

The converter inputs stand beside their filter quarters, the clock and reset
in the middle of the west edge next to the clock head, and the test and APB
pins on the south edge under their logic. The channelizer outputs take the
span of their output region on the east edge (see `Output stage`_).

Every release after 2.0 keeps the pins of release 2.0, so that the top does
not move. ``flow/pins.tcl`` therefore places each of the 298 signal pins at
its place in ``flow/feq_pins.tsv``, a table that ``scripts/pin_map.py``
generated from the routed DEF of release 2.0 as rebuilt at commit 908876c,
and stops the flow if a signal pin is left to the pin placer. Release 2.0
gave each group an edge and a span and left the order within it to the pin
placer. Left to it on the first placement at 0.800 ns, the pin placer moved
71 of the 298 pins away from their places in release 2.0, inside the same
spans (run route-04).

======================================= ====== ================== ================== =====
Pins                                    Edge   Span (um)          Placed (um)        Layer
======================================= ====== ================== ================== =====
``conv_a_data`` (40)                    west   y 56.92 to 101.84  y 79.60 to 101.77  M4
``conv_b_data`` (40)                    west   y 4.00 to 48.92    y 4.04 to 32.65    M4
``clk_dsp``, ``rst_dsp_n``              west   y 49.92 to 55.92   y 55.88, 55.79     M4
``chan_a_data``, ``chan_a_swap`` (49)   east   y 48.87 to 62.10   y 48.97 to 61.93   M4
``chan_b_data``, ``chan_b_swap`` (49)   east   y 35.64 to 48.87   y 35.82 to 48.78   M4
``scan_*`` (35)                         south  x 6.65 to 39.92    x 6.73 to 39.85    M5
``apb_*``, ``pclk``, ``presetn`` (83)   south  x 43.24 to 79.83   x 43.31 to 79.79   M5
======================================= ====== ================== ================== =====

The placed positions are the pin centres in the routed layout of
signoff-12, and ``flow/feq_pins.tsv`` holds the same extents.
``doc/integration.rst`` lists the pins that moved since release 1.0 and the
check that holds release 3.0 to the abstract of release 2.1.

Output stage
~~~~~~~~~~~~

The 98 output registers (``chan_data`` and ``chan_swap`` of both filters)
stand at the east edge, each across from its own pin, so that the whole
east-west run of the output bus lies on the hop from ``bus_data`` to the
output register, inside the block, and the hop to the pin is a few microns.

``flow/output_stage.tcl`` builds the stage after the taps. It traces each
channelizer pin back through its inverter to its register and puts an output
buffer (BUFx2) between the inverter and the pin. It then finds the free column
east of the last macros by query: the macro that reaches furthest east is
``u_fft_ram0`` on the north edge, and the column runs from its east edge to
the core edge and down through the rows south of it, where no macro stands.
Those rows are free further west too, so the clock buffers and any other
cells of the registers find room beside the column. Each input takes 49
whole rows of the column as a region closed to every other cell, A above B:

================= =================== ================== ======================
Region            x (um)              y (um)             Cells
================= =================== ================== ======================
``chan_a_output`` 161.136 to 165.240  48.870 to 62.100   ``u_fir_a`` output
                                                         stage, 49 rows
``chan_b_output`` 161.136 to 165.240  35.640 to 48.870   ``u_fir_b`` output
                                                         stage, 49 rows
================= =================== ================== ======================

Each row holds one stage, in bit order from ``chan_x_data[0]`` at the bottom
to ``chan_x_swap`` at the top: the register at the west edge of the column,
then, at the east edge beside the end cap, the delay cell, the inverter and
the output buffer. These cells are fixed, so no later step moves a register
away from the pin that release 2.0 placed across from it. In
signoff-12 every register lies 4.47 to 4.51 um from its pin (Manhattan,
centre to centre), against the limit of 5 um.

The output buffer drives the wire to the pin alone. The buffer, the
inverter, the net to the pin and the net between the inverter and the buffer
are kept from every repair, so any delay for the channelizer's 40 ps hold
goes between the register and the inverter. The net between the inverter and
the buffer is closed because placement repair once buffered it on one output,
and the output delay stage then stopped on that output.
``flow/output_hold.tcl`` runs once the trees stand, before the hold repair.
It puts one delay cell on the net of every output register, ahead of the
inverter, and sizes it at the fast corner from HB1xp67 up until the output
clears the flow's hold margin by 10 ps on the placement's wires. The cell and
every net from the register to the output buffer are then kept from later
repair, so each output carries exactly this one delay cell. The register's
scan hop to the next output register leaves from the same net, so it passes
through the delay cell too and keeps that delay as hold margin.

The nets are closed to repair because the hold repair pads every end that
meets its margin by less than about 20 ps, and the register's net was the only
place left to it on an output. With the delay cell behind the inverter and
that net open, the repair at global routing put a second HB1xp67 ahead of the
inverter of 50 outputs in signoff-12, and of 51 in a build at 0.800 ns,
although the outputs met the margin there. Since no later step can add delay
to an output, the cells are sized 10 ps past the margin. Sized to the margin
alone (70 HB1xp67 and 28 HB2xp67, commit 8f38b2d), the flow read
``chan_a_data[29]`` 0.9 ps under its margin at global routing, where the
repair may not act, although sign-off gave every output 22.3 ps or more of
hold at FF.

=================================== ========================================
Figure (0.800 ns)                   Value
=================================== ========================================
Delay cells                         69 HB3xp67, 27 HB2xp67 and 2 HB1xp67,
                                    one on every output after global
                                    routing and after the ECO
Least hold slack at FF, sizing      20.0 ps (``chan_a_data[12]``)
Least hold slack at FF, global      10.0 ps or more at every end of the
routes, flow                        design, outputs included
Least hold slack at FF, sign-off    32.1 ps (``chan_b_data[10]``)
Least setup slack at SS, sign-off   151.7 ps (``chan_b_data[0]``)
Worst slew at a pin, SS             36.2 ps (``chan_b_data[0]``)
=================================== ========================================

The figures come from a build of commit 16b7553 with ``make eco
DSP_PERIOD_PS=800``: the flow's own reports, ``make report-outputs`` and
``FEQ_DSP_PERIOD_PS=800 signoff run signoff/feq_fast.toml --only slack`` on
the routed database.
The output delay cells take 8.12 um2, 0.12% of the standard-cell area
(``make check-hold-buffers``).

``scripts/check_floorplan.tcl`` holds every output register of the placed
layout inside its region and within 5 um of its pin, and ``make
report-outputs`` gives, for each pin of the routed database, the distance,
the cells from the register to the pin, the slew at SS, the setup slack and
the register's clock against the mean arrival. In signoff-12 the worst slew
at a pin is 36.1 ps at SS, and the tightest output keeps 200.1 ps of its
budget in that report (222.2 ps at sign-off).

Pin channels
~~~~~~~~~~~~

Every macro has a channel of 5.0 um along its pin edge, over its full height,
covered by a soft placement blockage so that global placement leaves it to
the cells that serve the pins. The channel was sized for hold buffers at the
macro inputs. The planned share for them, 2% of the cell area of synth-02
(118.5 um2), spread over the 800 signal inputs of the eight macros, is
0.148 um2 an input, or 21 um2 for the 142 inputs of a snapshot macro. At the
placement density of 65% that takes 1.2 um of channel along 28 um, so 5.0 um
leaves room for the escape routing of 206 signal pins on one edge and for
about four times the planned buffering.

Because the macros are clocked ahead of their registers (see `Macro
clocks`_), the channels hold few hold buffers in the routed layout of
signoff-07: 149 delay cells in all, most of them beside the two snapshot
macros whose pins face west. The counts below are the logic cells whose
centre lies in each channel, without decap and fill, and their area as a
share of the channel.

=============== ============ ============ ================
Channel beside  Cells        Cell area    Delay cells
=============== ============ ============ ================
u_snap_a0       105          4.9%         13
u_snap_a1       151          7.1%         50
u_snap_b0       97           4.7%         5
u_snap_b1       134          6.3%         41
u_avg_a         32           1.3%         6
u_avg_b         40           1.4%         3
u_fft_ram0      39           1.3%         14
u_fft_ram1      58           2.6%         17
=============== ============ ============ ================

Even the fullest channel stays far below the 65% placement density that its
width was sized for.

Spare cells
~~~~~~~~~~~

Spare cells are placed for later metal-only changes and serve nothing else.
They are no part of the function, so every size and utilization figure of
the project counts them apart from the design's cells and reports their
count and area separately. ``flow/spares.tcl`` places them once the macros,
taps and grid stand, before any design cell is placed.

The groups stand on a grid that divides the core evenly at the pitch nearest
18 um: 9 columns by 6 rows, 18.24 um apart east-west and 17.10 um apart
north-south, with the first point 9.12 um and 8.55 um inside the lower left
corner of the core. Every register must lie within 20 um of a group (x and y
distances added, between centres), so that a metal change finds its cells
close to the logic that it rewires. The farthest point of an open grid cell
lies half a pitch away each way, (18.24 + 17.10) / 2 = 17.67 um, which leaves
about 2 um for the spread of a group's cells and for the points that move.

A point that falls on a macro, within its 0.5 um halo or in a pin channel
moves to the nearest free site, and is dropped when it lands within a quarter
pitch (4.28 um) of another group. Each cell of a group takes the free site
nearest its point, so a group covers about 2 x 2 um. Once the groups
stand, ``flow/spares.tcl`` measures the distance from every fourth site of
every second row to the nearest group, and stops the floorplan when a free
site lies beyond 20 um, since no placement could then keep the reach.

================= ======================================================
Grid points       Where
================= ======================================================
40 groups         on the 9 x 6 grid (column c, row r, named cCrR)
12 groups moved   c4r0, c4r1, c4r4, c4r5 to x 81.46 um, west of the
                  snapshot macros; c5r1 and c5r4 to the ends of the
                  snapshot pin channels (x 101.39 um); c5r5 to x 111.54
                  um, east of ``u_snap_a1``; c6r1 to x 109.22 um, above
                  ``u_snap_b1``; c7r4, c7r5 to x 145.99 um, between
                  ``u_avg_a`` and the pin channel of ``u_fft_ram0``; c8r4,
                  c8r5 to x 162.78 um, east of ``u_fft_ram0``
2 points dropped  c5r0, in a snapshot pin channel (beside c4r0), and
                  c6r0, on ``u_avg_b`` (beside c7r0)
================= ======================================================

Column c8 (x 156.12 um) reaches the output regions at the east edge, so no
column of its own serves them. The farthest free site, at the south-east
corner of ``chan_b_output``, lies 17.77 um from its nearest group.

Each group holds these 14 cells, named ``spare_GROUP_CELL`` (for example
``spare_c3r2_nand2``). The flops are the scan flop that the scan swap gives
every register, the delay cell is the largest of the hold cells, and the
gates are masters that the flow's dont-use list allows.

======================== ====================== ======= =============
Cells                    Master                 Per     Area per
                                                group   group (um2)
======================== ====================== ======= =============
``flop0``, ``flop1``     SDFHx1_ASAP7_75t_L     2       0.729
``nand2``, ``nor2``      NAND2x1, NOR2x1 (RVT)  2       0.175
``and2``, ``or2``        AND2x2, OR2x2 (RVT)    2       0.175
``xor2``                 XOR2x2 (RVT)           1       0.160
``inv0``, ``inv1``       INVx2 (RVT)            2       0.117
``aoi22``, ``oai22``     AOI22x1, OAI22x1 (RVT) 2       0.292
``buf``                  BUFx2 (RVT)            1       0.073
``delay``                HB4xp67 (RVT)          1       0.102
``tie``                  TIELOx1 (RVT)          1       0.044
Group                                           14      1.866
======================== ====================== ======= =============

Every input except a flop's clock is tied low through the group's tie cell
(net ``spare_GROUP_low``), and every other output is open. The gates, the
delay cell, the tie cell and its net are marked dont_touch, so no later
sizing, buffering or removal step touches them. The flops carry no such mark,
because the tree builder stops on a clock sink that may not be touched. Every
spare cell is fixed instead, and each stage from placement to the ECO stops
when a spare cell is gone, resized, moved or unclocked
(``flow/spare_check.tcl``).

The spare flops are clocked like registers. After global placement
``flow/spare_clocks.tcl`` hangs both flops of a group on the ungated clock of
the domain that holds most of the 24 registers nearest to the group: the
output of the clk_dsp or pclk clock mux, or the output of the divider gate for
clk_est. The pclk registers are too few to win that vote in any group, so once
the scan stitch has placed its new cells, the group nearest each pclk register
moves its ``flop1`` to the pclk mux output. Every pclk register then has a
pclk spare flop within 20 um. The pclk flops change clock only after that
placement, so no design cell moves for them. The trees are then built and
balanced with the spare flops as sinks, so a metal-only change that takes one
into use adds no clock sink. Their data, scan input and scan enable are tied
low, and they are in no scan chain.

In the routed layout of run spare-03, built with ``make eco
DSP_PERIOD_PS=800``, the spare cells are:

================================ ==========================================
Figure                           Value
================================ ==========================================
Groups                           52 (40 on the grid, 12 moved off a macro
                                 or a channel)
Cells                            728, of which 104 flops and 52 delay cells
Area                             97.04 um2, 0.58% of the core and 1.42% of
                                 the design's cell area
Flops by clock                   52 clk_dsp (25 groups with both flops,
                                 c3r0 and c4r0 with ``flop0``), 50 clk_est
                                 (25 groups), 2 pclk (``flop1`` of c3r0 and
                                 c4r0)
Farthest register from a group   ``u_snapshot.snap_a_wdata[62]``, 19.04 um
                                 from group c5r5, against 20 um
Farthest register from a spare   pclk 15.28 um, clk_dsp 82.30 um, clk_est
flop of its own clock            37.75 um
================================ ==========================================

A metal change on clk_dsp or clk_est takes a flop of the nearest group on its
clock. The clk_dsp distance is that of the output registers at the east edge,
whose area votes for clk_est. The farthest register from a group lies in the
pin channel between ``u_snap_a0`` and ``u_snap_a1``, where no group can
stand, so its margin to the 20 um reach is about 1 um and moves with the
placement. Release 2.0 had 37 groups of 13 cells
(481 cells, 65.27 um2) on a 20.52 um grid with one more column east of the
last macros, and its farthest register lay 27.46 um from a group, because
grid points on the macros were dropped.

``make handoff`` writes the list of every spare cell with its master, place
and clock, and the farthest register from its nearest group, as
``feq_spares.txt`` from the routed database, and checks it against the layout
(``scripts/check_spares.tcl``). The check measures each group's centre from
its cells again and fails when a register lies more than 20 um from its
nearest group. ``make check-spares-bad`` shows that it fails a changed list, a
rewired gate, a layout without the groups around its farthest register and
one without its pclk spare flops.
``doc/integration.rst`` gives the list's format.

Power grid
----------

Rails, straps and supply pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/grid.tcl`` builds one grid for the core and one for the macros.

============ =========== ========== ================ =========================
Layer        Direction   Width (um) Pitch (um)       Role
============ =========== ========== ================ =========================
M1, M2       east-west   0.018      0.54 per net     rails on the row edges
M5           north-south 0.12       5.4 per pair     straps, VDD and VSS
                                                     0.072 um apart
M5, over     north-south 0.12       2.7 per pair     straps over every macro,
macros                                               joined to M4 below and M6
                                                     above
M6           east-west   0.288      5.4 per pair     straps, VDD and VSS
                                                     0.096 um apart
M7           north-south 0.032      5.376 per net    supply pins, VSS 2.688 um
                                                     east of VDD
============ =========== ========== ================ =========================

The M7 straps are the block's supply pins, 31 for each net. They have the
minimum M7 width and stand on the block's own M7 tracks. VDD takes the first
track inside the core that the top does not own, VSS the track 42 pitches
east of it, and both repeat every 84 tracks (5.376 um), which is 28 pitches of
the reserved tracks. The top can therefore land its supply on each pin
between two of its bus wires. ``flow/reserved_tracks.tcl`` stops the flow if
any M7 strap is off the block's own tracks. The M6 to M7 vias use a cut pitch
of 0.08 um, because the grid generator's own 0.034 um breaks the V6 spacing
rule. The macros take their supply on M4, joined to the M5 straps above them.
Over every macro, within its 0.5 um halo, the M5 straps stand at half the
core pitch (2.7 um) and join the M6 straps there. Release 3.0 added them,
because at 0.800 ns the macros draw most of the workload power through the
cuts from M4 to M5 (see `IR drop`_). They take no M5 track outside the macros,
and the M7 pins and the feed points did not change.

Reserved tracks
~~~~~~~~~~~~~~~

M7 has 2,599 tracks across the die at a pitch of 0.064 um. The top owns track
0 and every third track after it, 867 tracks 0.192 um apart, for the
restacker's output bus. ``flow/reserved_tracks.tcl`` obstructs each of them
over the full height of the die, so the block's router uses only the other
1,732 tracks, 62 of which carry the supply pins. The routed layout of
signoff-07 has 8,137.6 um of signal wire on M7, 3.3% of the 247,303.5 um in
all. The abstract for the top inverts the rule, as ``doc/integration.rst``
describes.

IR drop
~~~~~~~

The static drop must stay within 3% of the supply on each rail. That is the
block's own share, measured from its pins. The drop in the top's grid adds to
it. Sign-off judges the drop at the typical corner (0.7 V), so the budget is
21.0 mV a rail, with the power of the workload run and, at 0.800 ns,
4.45 mW for each snapshot macro and 3.34 mW for each other macro (4 and 3 mW
at 0.889 ns).

Sign-off feeds each net only at the points where the top's supply straps are
assumed to cross its M7 pins. The top is taken to run a strap of each net
over at least every second M6 strap of that net, so each pin is fed every
10.8 um, at the height of the M6 to M7 vias: 10 points on each of the 31
pins, 310 a net. ``scripts/feed_points.py`` writes these points into
``signoff/feq_feed.toml`` from the floorplan, and ``make check-feed`` holds
the file to its generator. ``doc/integration.rst`` states the matching
requirement on the top.

At 0.800 ns the workload power rose by about 11%, and on the grid of
release 2.0 the drop came to 2.95% on VDD, within 0.05 point of the limit.
The four snapshot macros dropped 14.8 to 20.6 mV, two to three times the
logic around them (6.1 to 8.7 mV beside the macros, 3.4 to 4.2 mV in the
filter quarters), because each reaches the grid through one or two M5 straps
over its 8.36 um width. The grid of release 3.0 was aimed at a drop of at
most 2.75%. Variants were compared on the placed layout with the router's
own drop analysis, which reads lower than sign-off (2.66% against 2.95% on
the same layout): M5 straps at 2.7 um over every macro gave 1.18%, the same
as M5 at 2.7 um over the whole core, and were taken because they cost no M5
track outside the macros (run route-04).

=========== ================ ================== ============ ===============
Grid        Rail             Drop               Workload     Run
=========== ================ ================== ============ ===============
Release 2.0 VDD              18.6 mV (2.66%)    65.9 mW,     signoff-07
                                                0.889 ns
Release 2.0 VSS              18.1 mV (2.59%)    65.9 mW      signoff-07
Release 2.0 VDD              20.6 mV (2.95%)    73.52 mW,    grade-02
                                                0.800 ns
Release 3.0 VDD              12.8 mV (1.835%)   73.70 mW,    route-04
                                                0.800 ns
Release 3.0 VSS              12.5 mV            73.70 mW     route-04
=========== ================ ================== ============ ===============

The worst place lies in a snapshot macro in every row (``u_snap_a0`` of the
north pair in signoff-07). With the stronger grid the snapshot macros drop
11.9 to 12.8 mV on VDD and 11.7 to 12.5 mV on VSS, within 1.6 times the
logic around them (route-04). The figures at 0.800 ns rest on the macro
powers of the specification and the typical macro views, so they are
estimates. The margin depends on the density of the top's straps: fed over
only every fourth M6 strap of each net, the same solver on the layout of
signoff-07 gave 4.09% (28.6 mV) on VDD, over the limit. That case was not
repeated on the grid of release 3.0.

Workload power
~~~~~~~~~~~~~~

Sign-off prices the workload at TT with the typical macro views and adds
the macro powers of the specification to each macro whatever its activity
(31.16 mW at 0.800 ns). That part is fixed, so the power of the block is given
in two parts. In release 3.0 the workload takes 73.92 mW, and 42.76 mW of it
is the part that the design moves (run power-01):

================================= ========== =====================================
Part                              mW         What sets it
================================= ========== =====================================
Macro powers of the specification 31.160     4 x 4.45 mW and 4 x 3.34 mW
Macro clock pins                  20.028     1.345 pJ a transition, every edge
Macro leakage and other pins      1.051
Clock networks                    3.656      3.073 of it on clk_dsp
Registers and logic               18.022     the two filters take 14.52
Total                             73.917
================================= ========== =====================================

The macro views charge their clock-pin energy on every edge, whatever the
enables. The snapshot write clocks run on the clk_dsp root and are used on
0.36% of their edges, the snapshot read clocks behind the FFT's gate on 3.6 to
4.5% (each macro's own reads), the average macros on clk_est on 13 to 14%, and
the FFT working stores on 64 to 80%. Release 3.1 gates the first ten of these
pins (`Macro clock gates`_). With each window open exactly on the edges with
the macro's enable asserted, the pins take 1.67 mW instead of 20.03 mW, and
the gates and their enable registers add about 0.05 mW, so the workload comes
to about 55.47 mW. The goal of release 3.1 is at most 57.5 mW. Its 2.0 mW
margin covers a new layout and clock tree (two 3.0 layouts differed by 0.22
mW), windows wider than the enables and the hold repair at the gated macros.
No register bank takes the 0.5 mW at which a bank gate pays (an active tap
bank takes 0.17 mW), and holding the snapshot write data outside its windows
would save about 0.4 mW, so neither is planned. The saving rests on the kit's
placeholder clock-pin energy and is an estimate.

The sign-off of release 3.1 (signoff-21) gives a workload power of
55.32 mW against the goal of 57.5 mW in the grade's locked limits: the fixed
macro powers of 31.16 mW and 24.16 mW that the design moves, 18.60 mW below
release 3.0 (run power-02). The snapshot write clocks save 13.40 mW, the
snapshot read clocks 2.06 mW and the average macro clocks 2.86 mW.

Clock structure
---------------

Clock head
~~~~~~~~~~

The clock head is built by hand in ``rtl/feq_clocks.sv`` from kit cells behind
wrappers. The clock mux ``u_dsp_mux`` selects ``clk_dsp`` or ``scan_clk`` as
the clk_dsp root, and ``u_pclk_mux`` selects ``pclk`` or ``scan_clk``, both on
``scan_mode``. The divider gate ``u_est_cg`` is one clock gate on the clk_dsp
root whose enable is the clk_dsp toggle register and whose test enable is
``scan_mode``, so clk_est leaves the gate with a 25% duty cycle and the gate
stays open in scan shift. The FFT and adaptation gates (``u_fft_cg``,
``u_adapt_cg``) hang on clk_est.

``flow/clock_head.tcl`` finds the muxes by their connections and the divider
and unit gates by instance name, because the macro clock gates of release 3.1
stand on the same roots. It takes each macro gate off its root, so that the
tree stage can hang it on the tree (`Macro clocks`_), and splits the trunks
at the head:

- the clk_dsp registers hang behind a root buffer (``clk_dsp_trunk``), so that
  the divider gate stays on the clk_dsp root;
- the clk_est registers hang behind a root buffer (``clk_est_trunk``), and the
  two unit gates stand beside it, so that their trees start where the others
  start;
- the pclk registers hang behind a root buffer (``pclk_trunk``), where the
  balance can add delay.

The clk_dsp mux, the divider gate, the unit gates and the two root buffers are
placed in a row from the west edge of the core at the height of the
``clk_dsp`` pin. The pclk mux and its root buffer are placed at the ``pclk``
pin on the south edge. Every head cell is fixed and kept from repair.

Macro clock gates
~~~~~~~~~~~~~~~~~

Release 3.1 gates the ten macro clock pins that see far more edges than
accesses (`Workload power`_). Each gate is a ``feq_clock_gate`` inside the
macro's wrapper, and its test enable is ``scan_en``:

============================ ============ ===================== =======================================
Gate                         Clock        Macro pin             Enable register
============================ ============ ===================== =======================================
``u_snap_x.u_write_cg`` (4)  clk_dsp root write clock           ``u_snapshot.lower_open``,
                                                                ``u_snapshot.upper_open``
``u_snap_x.u_read_cg`` (4)   clk_est      read clock            ``u_fft.snap_read_open[3:0]``
``u_avg_x.u_cg`` (2)         clk_est      clock                 ``u_avg.avg_a_open``,
                                                                ``u_avg.avg_b_open``
============================ ============ ===================== =======================================

The FFT working stores stay behind the FFT's gate, since they are used on 64
to 80% of its edges. The read gates hang on clk_est itself and not behind the
FFT's gate, because each macro's reads lie inside the FFT's busy time, so a
second gate in series would stop no further edge.

Each enable is one register on its gate's own clock, set one cycle ahead of
the access from the state that schedules it, so the path into the gate's
enable starts at a register. ``doc/units.rst`` gives the terms of each. Every
edge at which a macro's write enable, read enable or ``ce`` is asserted
passes its gate. The four snapshot macros shared one read enable in release
3.0, high on every stage-0 read cycle of a transform, so the FFT's read
enable is now split per macro (``snap_re[3:0]``, by the transform's input and
the half of the words), and the read address stays shared.

The enables of the snapshot gates reset to 0. These gates stay closed during
reset, when no access is made, and each opens one cycle ahead of the first
access after it. The averager enables reset to 1 and are held by the clear
(``clear_start`` and ``clear_busy``), so both averager gates are open by
structure from the clk_est reset to the end of the clear. GATE_OFF cannot
serve there, because ``rst_dsp_n`` clears it and the clear starts before an
APB write can land. A word that the clear missed would keep a stale gain that
no access repairs.

GATE_OFF (CTRL[19]) holds all ten gates open, as it holds the unit gates, so
that software can take any gate out of use. The clk_dsp enables take it from
its clk_est register as a timed path of one clk_dsp period. An open gate gives
its macro the clock of release 3.0, so the function is the same with GATE_OFF
at 0 or 1. In scan shift ``scan_en`` opens every gate.

No register bank is gated, because none takes the 0.5 mW at which a bank gate
pays (run power-01).

Assertions in ``rtl/feq.sv`` state for every gate that its macro is never
enabled on an edge that the gate stops:
``g_snap_gate_checks[m].snap_write_clock_open`` on the clk_dsp root,
``g_snap_gate_checks[m].snap_read_clock_open`` on clk_est, and
``avg_a_clock_open`` and ``avg_b_clock_open``, which also require the averager
gates to be open from the second edge of the clk_est reset on and through the
clear. Three fault copies in ``tests/cases`` close one gate a cycle early, and
sign-off's fault list requires the locked testbench to fail each. They close
the write gate of ``u_snap_a0`` for its last write of a snapshot (word 63),
its read gate for its last read of a transform, and the gate of ``u_avg_a`` on
the second edge of the clear. The gated-pin check holds the layout to the
gates (`Macro clocks`_).

Trees
~~~~~

Each root net gets a tree of its own from BUFx12f, BUFx16f and BUFx24 (LVT),
built for 40 ps of skew with clock wires estimated on M5. The trunks then take
a rule of double width and double spacing on M4 to M7. The rule is applied
before the balance, because it speeds the long trunks to the east by up to
20 ps and would otherwise undo it (run cts-01).

The balance in ``flow/clock_tree.tcl`` holds the mean arrival of each clk_est
tree and of the pclk tree 10 to 35 ps after that of the clk_dsp tree at the
slow corner. A tree that is early gets BUFx12f delay buffers (about 13 ps
each) in front of its root cell at the head. clk_dsp gets one only where a
clk_est tree runs past the window. The balance runs again once the macros
hang on the trees, because their buffers load the trunks.

Arrival of clk_est
~~~~~~~~~~~~~~~~~~

clk_est must arrive 0 to 40 ps after clk_dsp at every corner. The divider gate
stands in the clk_est path only, so clk_est can come before clk_dsp only if
the whole clk_dsp tree is delayed. That would raise the clk_dsp insertion delay
and with it the hold need of the converter inputs, whose data may arrive
50 ps after the clock edge at the pin. The window therefore starts at zero.
It ends at 40 ps, half of the 80 ps crossing skew limit, which leaves the
other half for the spread inside each tree. The gap between the trees narrows
at the fast corner, so the balance aims 10 to 35 ps at the slow one.

The pclk tree is held in the same window, since ``scan_clk`` drives every tree
in scan shift. With a short pclk tree the first sign-off (signoff-01) missed
hold in shift by 121.4 ps from ``u_apb.u_cdc.request`` to its synchronizer on
clk_est.

Macro clocks
~~~~~~~~~~~~

The macro clock pins hang on their domain's register tree, clocked about
40 ps ahead of the registers they exchange data with. The macro inputs have a
hold time of 50 ps in the kit's views, and the early clock removes most of
the hold buffering that the registers' data would otherwise need at the macro
pins. The lead costs the paths into the macros the same 40 ps of setup, which
they can spare. In signoff-07 the paths into the macros kept at least
208.5 ps of setup slack at SS and 12.0 ps of hold slack at FF.

A macro pin wired straight onto a trunk slowed every register below it by up
to 40 ps (cts-01), so each macro pin gets a buffer of its own, tapped on an
early tree net near the pin, with its own small tree to the pin and delay
buffers in front until it comes 40 ps ahead of its tree's mean. The tap is
the nearest tree net that arrives at least 40 ps before that target, since a
buffer tapped near its pin adds about 35 ps, and nets that a tree buffer
drives are taken first. A clock gate's output is tapped only where no
buffered net is early enough, because each macro buffer on it slows every
register behind the gate. With a margin of 60 ps no buffered net qualified
once the output registers stood at the east edge, six macro buffers hung on
the FFT gate and the clk_est skew reached 127.7 ps at SS (run output-02).

In the routed layout of signoff-07 the macro clock pins come 27 to 42 ps
ahead of the registers they serve at SS (nominal arrival):

================================ ============== ==============================
Macro pins                       Ahead (ps, SS) Against
================================ ============== ==============================
``u_snap_*`` write clocks        30.2 to 33.4   clk_dsp register mean, 214.0 ps
``u_snap_*`` read clocks         28.6 to 31.7   FFT register mean, 259.7 ps
``u_fft_ram0``, ``u_fft_ram1``   41.0 to 41.5   FFT register mean, 259.7 ps
``u_avg_a``, ``u_avg_b``         27.3 to 29.5   averager register mean, 231.2 ps
================================ ============== ==============================

In release 3.1 the ten gated pins hang on their trees through their gates.
``flow/clock_tree.tcl`` taps each macro gate on its domain's register tree
where the macro's own buffer would be tapped, with a target 25 ps earlier,
the gate's delay at SS, so that the macro keeps its lead. The gate is placed
at the tap and kept there, and the macro's buffer and delay cells stand
behind it. The FFT working stores keep their buffers on the FFT gate's tree.

The gated-pin check holds the final layout to this structure. Each gated pin
must be driven by its own gate through clock buffers and delay cells alone,
each gate must drive that one pin, take its clock from its domain's ungated
tree and its test enable from ``scan_en``, and the FFT working stores must
hang behind the FFT's gate. Its bad input is a copy of the layout with the
write clock of ``u_snap_a0`` tapped on the net that clocks its gate, which
must fail on that pin alone. The check is needed because a tree that re-taps
a macro pin on the ungated net loses the gating without any other error. On
the release layout (run gate-02) every pin passes, each gated one two cells
behind its gate, and the bad copy fails on the ``u_snap_a0`` write clock
alone.

A gate is tapped only on a net that a tree buffer drives. In run gate-02 six
gates tapped on the divider's own output slowed every clk_est tree by about
30 ps, and the balance then delayed clk_dsp to follow.

For every gate, the macro clock arrival and its lead, the hold at the macro
inputs at FF, the clock gating check of the gate's enable, the insertion
delay and the skew within each domain and across the crossing are reported by
``make gate-report`` against release 3.0. In run gate-02 the enables meet
their check by +462 ps (clk_dsp) and +1,214 ps (clk_est) at SS and +115 ps at
FF, the insertion at SS is 252.6 ps (clk_dsp) and 279.8 ps (clk_est), the
skew 38.3 and 48.3 ps, and the crossing skew 28.8 ps, each at or below
release 3.0. The gated macros come +22.1 to +33.8 ps ahead of their
registers at SS, against +28.9 to +44.4 ps in release 3.0, because the
clk_est gates stand on the earliest buffered net at the head and the wire
east to the macros is long. The hold at their inputs is at least +18.7 ps at
FF, against at least +12.1 ps in release 3.0.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is the latest clock arrival at a register or macro pin. The
limits are 350 ps on clk_dsp and 420 ps on clk_est at the slow corner. Skew
must stay within 80 ps inside each domain and between clk_dsp and clk_est
registers that share a path, at every corner, and the macro lead counts in
it. Sign-off also holds each port register within 5% of its clock period
(40 ps on clk_dsp at 0.800 ns, 44.45 ps at 0.889 ns) or 30 ps of the mean
arrival.

The project's clock check measured the routed layout of release 3.0
(signoff-20) on extracted parasitics, in the functional mode (ps).

============================ ======= ======= ======= ==========
Figure                       SS      TT      FF      Limit
============================ ======= ======= ======= ==========
Insertion, clk_dsp           246.8   186.9   154.4   350
Insertion, clk_est           293.9   225.3   187.6   420
Skew, clk_dsp                47.0    36.8    31.4    80
Skew, clk_est                66.0    56.3    51.5    80
clk_est after clk_dsp        30.3    24.0    20.5    0 to 40
Skew across the crossing     40.2    33.0    29.3    80
Port registers, clk_dsp      5.2     7.7     8.8     40
Port registers, clk_est      15.2    16.0    16.9    80
============================ ======= ======= ======= ==========

The port-register rows are sign-off's own (signoff-20, clocks check). The
tightest figure is the lag of clk_est behind clk_dsp at SS, 30.3 ps of the
40 ps window, and the largest skew is that of clk_est at SS, 66.0 ps of 80 ps.
The clock slew at TT was not kept from signoff-20; sign-off's slew check
gives 263.9 ps at SS on the worst net of the layout (a data net, at most
320 ps). On the layout of signoff-07 the latest clk_est pins were in the
FFT, on the tree of the FFT gate, and the earliest were the average macro
clocks; signoff-20's record does not name them.

Timing budgets
--------------

Filter pipeline
~~~~~~~~~~~~~~~

Every filter stage has one clk_dsp period. Of the 800 ps of the 1.25 GHz
grade, the setup uncertainty takes 25 ps, the setup time of the scan flops
16 to 33 ps and their clock-to-output delay 69 to 123 ps at SS (worst path
into each stage on the layout of signoff-07), which leaves about 610 to
660 ps of logic a stage before the 5% late derate, 89 ps less than at
0.889 ns. The longest clock-to-output delays are those of the active tap
registers, each of which drives the partial products of four phases. At
eleven taps the stages of release 3.0 hold this logic:

- the pre-add, for each tap pair an 8-bit addition of the low bytes and a
  3-bit addition of the high parts;
- the first multiplier stage, which adds the pre-add carry into each
  operand, selects the Booth partial products and reduces the 36 rows of a
  sample by two levels to 16, beside the six counts of negative digits;
- the second multiplier stage, which reduces those rows and the two count
  rows by four levels to four;
- the sum stage, three levels with the constant row and one 25-bit addition
  of the last two rows;
- the saturation and the bypass select.

At 0.800 ns the signoff-18 database, whose filter took three levels in the
first stage, missed setup at SS from the active taps into the first
multiplier stage by 29.0 ps on 22 endpoints (run grade-01). About 280 ps of
each such path is the fan-out of one tap register to its partial products,
and the tap bank's clock came about 21 ps after that of the filter, net of
the common path. FIR B's pre-add missed by 22.9 ps, and the two stages after
the first kept only +13.9 and +18.7 ps, so a fix had to reach past them.
Copies of the active taps per phase would have cost 540 to 756 flops, which
the area budget does not hold (`Budgets of the 1.25 GHz grade`_). The levels
were moved toward the sum stage instead, which had +345 ps, and the pre-add
was split. On placement at 0.800 ns with ideal clocks, synthesized for that
period, the stages went from the left figures to the right ones (FIR A,
FIR B, run place-06):

============================== ================ ================
Stage (slack at SS, ps)        Before           After
============================== ================ ================
Taps to the first stage        +71.9, +55.5     +107.0, +133.1
Pre-add to the first stage     +81.9, +87.9     +142.1, +145.3
Centre tap to the first stage  +52.1, +77.5     +146.5, +163.4
Taps to the counts             +95.9, +58.5     +205.6, +180.4
``sample`` to the pre-add      +90.7, +86.7     +146.0, +135.1
``history`` to the pre-add     +113.2, +27.0    +135.9, +128.2
First stage to second          +39.2, +71.6     +147.0, +155.3
Counts to the second stage     +117.6, +106.6   +104.2, +106.4
Second stage to ``sum``        +24.6, +30.7     +74.4, +77.3
``sum`` to ``result``          +288.1, +391.8   +272.7, +287.1
============================== ================ ================

The left column is the filter of release 2.1, whose correction row takes the
place of the counts. The taps now reach the first stage with +107 ps or
more, against the 21 ps by which the tap bank's clock came late in grade-01.
No routed database with the new filter is among these runs. The routed build before the change kept +43.9 ps in the
filter at SS (run route-04).

The worst setup path into each stage at SS, over both filters, of release 1.0
at 0.889 ns (signoff-07):

========================================== ======================= ==========
Stage                                      Worst start             Slack (ps)
========================================== ======================= ==========
Input register (``sample``)                reset synchronizer      +101.0
Input register, from the converter pins    ``conv_b_data[32]``     +107.9
Pre-add                                    ``u_fir_a.history``     +115.8
Correction row, from the active taps       ``u_taps_a.active``     +161.0
First multiplier stage                     ``u_taps_b.active``     +127.6
Second multiplier stage                    ``u_fir_b`` first stage +127.4
Carry-propagate adder (``sum``)            ``u_fir_b`` second      +174.6
                                           stage
Saturation and bypass (``result``)         ``u_fir_b.sum_bypass``  +399.6
Output bus (``bus_data``)                  ``u_fir_a.result``      +696.4
Output register (``chan_data``)            reset synchronizer      +312.8
Channelizer pins                           ``u_fir_b.chan_swap``   +170.9
========================================== ======================= ==========

In that layout the multiplier and adder stages met the period with 127 ps or
more. The tightest path of the whole block was the synchronized clk_dsp
reset, which fans out to all 80 input registers so that they load zeros during reset
(+101.0 ps from ``u_clocks.u_dsp_rst_sync`` to ``u_fir_a.sample[21]``). The
converter inputs followed at +107.9 ps, for the reason given below.

Adaptation engine
~~~~~~~~~~~~~~~~~

The engine runs on the gated clk_est, 1,600 ps at the 1.25 GHz grade. Each of
its six cosine sums (``sum``, 40 bits, one for each coefficient) adds two
products a cycle, and the response of each bin (``response``) adds the six
sums. At 0.800 ns on the signoff-18 database both missed setup at SS,
``s4_bin`` to ``sum`` by 35.5 ps and ``sum`` to ``response`` by 35.3 ps (run
grade-01). Both paths end at or start from ``sum``, so the change had to
cover both misses at once.

Each sum is added in two 20-bit halves. The two carries out of the lower half
are held in ``sum_carry`` and enter the upper half one cycle later, so the
value of a sum is ``sum + (sum_carry << 20)``. The coefficient adds the
carries back in before its rounding, in the slack of ``sum`` to
``coefficient``. The response adds the low 16 bits of the sums apart from
the upper bits and the held carries, keeps the carries out of its lower half
in ``response_carry`` (3 bits, at most five carries at eleven taps) and folds
them in on the way to ``realized_gain``. The trapezoid weights ``sum_keep``
and ``sum_double`` are registers decoded one stage ahead from ``s3_bin``, so
the sums see them at a register output, and ``s4_bin`` is left as its top
bit (``s4_last``). The schedule is unchanged, and every coefficient,
response and realized gain must be too, cycle for cycle, which the locked
testbench checks (``doc/verification.rst``). A carry-save accumulation with
a prefix adder and no new register took 58.4 um2 in synthesis and was not
taken.

Slack at SS on placement at 0.800 ns with ideal clocks, for every reader of
a changed register (run place-05):

=================================== ========== ===============================
Path                                Before     After
=================================== ========== ===============================
``s4_bin`` to ``sum``               +237.5     gone, ``sum_double`` +221.1,
                                               ``sum_keep`` +256.6
Into ``sum_carry``                  none       +187.8 (from ``sum_double``)
Products to ``sum``                 +378.7     +353.7
``sum`` to ``response``             +156.3     +353.6 (``sum_carry`` +351.7)
``sum`` to ``response_carry``       none       +312.8
``sum`` to ``coefficient``          +703.9     +413.1 (``sum_carry`` +413.6)
``response`` to ``realized_gain``   +376.2     +261.2 (``response_carry``
                                               +453.0)
=================================== ========== ===============================

The paths into the sums lose about 50 ps, because synthesis builds each
20-bit half as a ripple chain of RVT cells where the 40-bit sum had SLVT
cells. The routed build before the change kept +74.3 ps in the engine at SS
(run route-04).

East-west buses
~~~~~~~~~~~~~~~

Two buses cross the block: the 80-bit converter input (two inputs of four
10-bit samples) and the 96-bit channelizer output (two outputs of four 12-bit
samples). The die is 166.32 um wide, and the filter quarters end at
x = 83.16 um.

The 80-bit bus ends at the west edge. The input registers stand next to the
converter pins (mean x 5.2 um for A and 4.0 um for B in signoff-07), so this
bus has no east-west run inside the block. Its data arrives 50 to 420 ps
after the clock edge at the pin, while the input registers see the clock 130
to 214 ps after it (the clk_dsp register mean at FF and at SS). The paths
therefore carry delay cells for hold, sized at the fast corner and about
twice as slow at the slow one. The worst converter setup path, from
``conv_b_data[32]``, carries six delay cells worth 458 ps at SS, and still
meets the period with 107.9 ps. The smallest hold margin of the converter
inputs is 63.8 ps at FF. These are release 1.0's figures at 0.889 ns. At
0.800 ns the delay of each input is a chain of its own, sized for setup as
well as hold (see `Converter inputs at 0.800 ns`_).

The 96-bit bus runs at least 83 um east from the filter quarters to the
channelizer pins. The output budget of 380 ps, counted from the mean register
arrival, leaves 800 - 380 - 25 = 395 ps from the output register's clock to
the pins at 0.800 ns (484 ps at 0.889 ns). The pipeline gives the bus a stage of its own (``bus_data``) ahead
of the output register. ``bus_data`` stays beside the filter quarters, and
the whole east-west run of the bus and the two swap flags, about 80 um, lies
between ``bus_data`` and ``chan_data`` inside one clk_dsp period, because
the output register stands at the east edge (see `Output stage`_). In the
routed layout of run output-04, built before the spare cells joined,
``bus_data`` lies at a mean x of 85.3 um (A) and 79.5 um (B),
beside the snapshot write registers that it feeds, and the output registers
at x 161.1 um. The paths into the output registers keep at least 422.1 ps of
setup slack at SS. The tightest output, ``chan_a_data[38]``, settles 272.1 ps
after its register's clock: 70.2 ps of clock-to-output, 42.9 ps in an
HB1xp67 that the hold repair added, 9.2 ps in the inverter, 102.6 ps in its
delay cell (HB4xp67), 46.8 ps in the output buffer and 0.4 ps of wire, which
leaves 193.4 ps of the budget at 0.889 ns. The figures come from a timing
session of the router on the database of output-04 with its extracted
parasitics and the functional constraints. At 0.800 ns, on the signoff-18
database, the bus from ``bus_data`` to ``chan_data`` kept +458.3 ps and the
outputs +108.3 ps at SS (run grade-01), so neither needs a change.

In release 1.0 (signoff-07) no region held the output registers, and the
placer kept them beside the filters (mean x 81.7 and 75.8 um). The whole run
then lay on the last hop, and the output hold was met by a delay cell after
the output buffer that drove the 12.4 fF wire to the pin itself, with a slew
of 286 ps at SS, the worst of the block.

Macro derates
~~~~~~~~~~~~~

The macros have typical views only. Sign-off asks for at least 10% on such a
view, but the kit's own cells move much further between corners, so the
constraints derate the macros by the kit's measured spread.
``scripts/corner_spread.py`` reads the kit's Liberty at SS, TT and FF and
takes, entry by entry, the ratio of each corner's delay to the TT delay over
the operating region of the tables (input slew 10 to 80 ps, load 1.44 to
11.52 fF):

======================= =========== ============== ==============
Cell                    Arc         SS / TT        FF / TT
======================= =========== ============== ==============
DFFHQNx1, LVT           CLK to QN   1.387 to 1.456 0.729 to 0.757
DFFHQNx1, RVT           CLK to QN   1.425 to 1.525 0.701 to 0.726
BUFx2, RVT              A to Y      1.317 to 1.544 0.698 to 0.760
======================= =========== ============== ==============

The largest SS ratio, 1.544, with the 5% late OCV on top gives a late derate
of 1.63 at SS. The smallest FF ratio, 0.698, with the 5% early OCV gives an
early derate of 0.66 at FF. The other sides keep sign-off's 10%, which is the
pessimistic bound there: 0.90 early at SS, 1.10 late at FF, and 0.90 and 1.10
at TT.

The macros' setup and hold times are derated as well. The flops' own setup
and hold tables give no usable ratio, because their values are small
differences of two delays and range from -0.75 to 4.6 times their TT values,
so the macros' check times are taken to scale with the delays. Both take the
late factor of the corner, so that a hold time is never scaled below its
typical value. At SS the 50 ps setup and hold times of the macros become
81.5 ps.

====== =========== ========== ===============
Corner Delay early Delay late Setup and hold
====== =========== ========== ===============
SS     0.90        1.63       1.63
TT     0.90        1.10       1.10
FF     0.66        1.10       1.10
====== =========== ========== ===============

The sign-off constraints of both modes choose the row by the corner that
sign-off names (``SIGNOFF_ROLE``). The flow times both corners in one
session, so its constraints take 0.66 early and 1.63 late on the delays,
1.63 on the setup times and 1.10 on the hold times, and the routed timing
report then checks each corner alone.

The worst macro paths, with the flat 10% on the layout of signoff-05 and
with these derates on the layout of signoff-07 (routed timing report, ps):

============================================== ====== ========== ==========
Path                                           Check  10%,       Measured,
                                                      signoff-05 signoff-07
============================================== ====== ========== ==========
Snapshot read, macro to FFT registers (SS)     setup  +449.7     +373.2
Snapshot write on clk_dsp (SS)                 setup  +474.6     +406.8
FFT working store read (SS)                    setup  +371.4     +315.5
Average read-modify-write, macro to macro (SS) setup  +253.4     +259.5
Average write from registers (SS)              setup  +160.4     +197.3
Snapshot macro inputs (FF)                     hold   +20.2      +14.2
FFT working store inputs (FF)                  hold   +16.7      +13.8
Average macro inputs (FF)                      hold   +37.5      +19.0
Snapshot macro inputs (SS)                     hold   +80.7      +60.3
============================================== ====== ========== ==========

Every one still meets, and each remains an estimate, since it rests on the
typical views.

Hold budget
-----------

Hold buffers must stay under 8% of the standard-cell area. Four sources share
that budget: a 50 ps input hold against a tree of about 145 ps at FF, paths
between the trees, the macro inputs and the scan hops at FF. Hold is repaired
only on built trees. The placement step repairs setup alone, because hold
with ideal clocks answers a skew that the trees do not have (in signoff-05 it
had added 325 plain buffers before the trees). The clock tree step and global
routing repair hold with the delay cells HB1xp67 to HB4xp67, which are barred
from every other step, and the ECO stage repairs what the extracted routing
still misses, with the delay cells alone.

The project's hold check (``make check-hold-buffers``) traces each chain of
hold buffers to the pins it serves and names its source and the domain of the
registers it feeds. Shares of the standard-cell area, against the plan:

=============================== ======= ========== ========== ==========
Source                          Plan    signoff-05 signoff-07 signoff-12
=============================== ======= ========== ========== ==========
Macro input pins                2.00%   0.38%      0.25%      0.34%
Scan shift hops within a domain 2.50%   0.42%      0.38%      0.57%
Converter inputs                1.00%   0.63%      0.59%      0.61%
Paths between trees             1.00%   0.04%      0.02%      0.05%
Channelizer outputs             0.25%   0.00%      0.02%      0.18%
Other paths (reserve)           1.25%   0.06%      0.08%      0.12%
Total                           8.00%   1.52%      1.36%      1.87%
=============================== ======= ========== ========== ==========

By the clock of the registers they feed, signoff-12 has 77.48 um2 of hold
buffers on clk_dsp (1.12%), 6.49 um2 on clk_est (0.09%), 4.81 um2 on pclk
(0.07%) and 40.24 um2 on the scan hops (0.58%), against 55.01, 6.65, 3.37
and 27.02 um2 in signoff-07. The shares of release 2.0 are taken of the
6,917.3 um2 of standard cells without the spare cells. The channelizer
outputs now carry the sized delay cells of the output stage (see `Output
stage`_). The macro inputs need so
little because the macros are clocked 40 ps ahead of their registers, and
the converter inputs need the most, since their data may arrive 50 ps after
the pin edge while the input registers see the clock about 130 ps after it
at FF.

Budgets of the 1.25 GHz grade
------------------------------

Run grade-01 timed the signoff-18 database, built for 0.889 ns, at the
clocks of the 1.25 GHz grade. Setup at SS failed by 128.3 ps on 116
endpoints in four groups: the FFT multipliers (-128.3 ps), the adaptation
engine (-35.5 ps), the converter inputs (-30.8 ps) and the first multiplier
stage of the filters (-29.0 ps). Wire was under 26 ps on every failing path,
and the buses and the output stage kept more than 100 ps, so the misses were
logic depth and the floorplan stayed. Every change below keeps the cycle
counts that the locked testbench sees: the filter's eight stages and its
latency of 37 samples, and the schedules of the FFT and the engine, with a
spectrum interval of 1,591 clk_est cycles (run place-05).

Area
~~~~

The outline is fixed, so the core stays at 164.16 x 102.6 um, or
16,842.8 um2, and the starting utilization (cells and macros of the
synthesized netlist over the core) must stay at 54% within one point. One
point is 168.4 um2. The release 3.0 sources started at 54.0% in signoff-18,
a figure given to one decimal, so at most 54.05%. That leaves at least
0.95 point to 55%, or 160 um2, and the grade may add at most about 160 um2
of cells in synthesis to the 9,037.7 um2 (41,717 cells, macros included) of
the synthesis at 0.889 ns. Each change was therefore synthesized before it
was chosen, and changes that add no registers came first.

======================================= ======== ============ ===========
Change, synthesized at 0.800 ns         Cells    Area (um2)   Run
======================================= ======== ============ ===========
Synthesis at 0.889 ns, signoff-18       41,717   9,037.7      grade-02
Synthesis at 0.800 ns, no RTL change    41,839   9,064.5      grade-02
                                                 (+26.8)
FFT products by a compressor tree and   43,269   9,226.0      place-04
a prefix adder, not taken                        (+161.5)
Engine sums and response in two halves  41,908   9,074.9      place-05
                                                 (+10.4)
Filter levels moved and pre-add split   40,136   8,938.2      place-06
                                                 (-126.3)
======================================= ======== ============ ===========

Each change is given against the synthesis at 0.800 ns without RTL changes.
The FFT trial halved the stages of each product, but each stage was slower,
so the cell delay stayed where it was and the worst product lost 9 ps, for
the whole area budget. Synthesis at 0.800 ns alone already builds the
products about 300 ps faster than the netlist that grade-01 timed, and the
routed build of the unchanged FFT kept +41.6 ps (run route-04), so the FFT's
RTL stays as it is. The engine's change adds 9 registers and the filters'
change 80, 40 in each filter. With both changes the grade synthesizes to
40,283 cells and about 8,950 um2, 88 um2 under the synthesis at 0.889 ns,
and starts at 53.5% (signoff-20), against the 54.2% of the synthesis at
0.800 ns without them (run grade-02), inside the band.

Setup and hold
~~~~~~~~~~~~~~

Setup aims at +16 ps at SS at sign-off, 2% of the clk_dsp period, in every
group. Hold aims at +5 ps at SS, TT and FF in both modes. The flow repairs
hold to its own margin of 10 ps at the clock tree and global routing stages
and to 8 ps in the ECO stage, both above that aim. Every setup fix spends
delay that hold at FF had little of in grade-01 (+8.5 ps at the scan hops,
+13.8 ps in the filters), and the layout is new, so hold is repaired anew
and reported at all three corners. SLVT stays a last step on paths that
remain short after the RTL and layout changes: in grade-01, 458 cells
swapped to SLVT alone left setup at -8.3 ps.

The routed build of run route-04 holds the converter stage, the stronger grid
and the pins of release 2.0, with the RTL before the filter and engine
changes. The router's timing of its extracted database, with the sign-off
constraints at 0.800 ns, gave:

=================================== ========================================
Figure                              route-04
=================================== ========================================
Setup at SS, worst                  +41.6 ps (FFT product)
Setup at SS, filter adder trees     +43.9 ps
Setup at SS, FFT and its store      +41.6 ps
Setup at SS, adaptation engine      +74.3 ps
Setup at SS, converter inputs       +52.6 ps
Hold at FF, TT and SS               +8.5, +15.8 and +28.5 ps
SLVT share                          8.08% of cells
Global routing                      no overflow, tightest edge at 91%
=================================== ========================================

The filter and engine changes came after this build, with the gains at
placement that `Filter pipeline`_ and `Adaptation engine`_ give. The
sign-off figures of release 3.0 come from its release run and are not among
the runs named here.

Converter inputs at 0.800 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The converter data may change 50 ps after the clock edge at the pin, while
the input registers see the clock about 150 ps after it at FF and up to
240 ps at SS (runs grade-01 and route-03), so every input needs hold delay.
Each picosecond of delay at FF costs about 3 ps at SS and 2 ps at TT, because
the delay cells are that much slower there (run grade-01), so FF is not the
corner that limits a trim. Built at 0.800 ns, the
flow's hold repair after the trees padded the inputs to +69.5 to +84.8 ps of
hold at FF and about +160 ps at SS, placed cells on both sides of the reset
gate, and left setup at SS at +9.5 ps (run grade-02).

``flow/converter_hold.tcl`` therefore runs after that repair in the clock
tree stage. For each of the 80 inputs it follows the pin through its input
buffer and the reset gate to the register, takes out every cell that the
repair placed there, gives the input buffer back its size, and builds one
chain of delay cells between the input buffer and the reset gate's data
input, so that the reset path into the register carries none of it:

1. delay cells until hold meets 15 ps at the fast and at the slow corner;
2. further cells, largest first, while setup at the slow corner keeps
   50 ps, which is the +16 ps aim and about 35 ps for what routing and
   extraction take from these paths;
3. a delay cell at the reset gate's other input only where the reset path's
   hold is short.

The chain, its nets, the port's net and the register's data net are then
kept from every later repair. In run route-03 the stage took 244 cells of
the repair out of the 80 inputs, sized 32 input buffers back and placed
240 HB4xp67, 89 HB1xp67 and 72 HB2xp67:

================================ ============ ============ ============
Converter inputs (80)            grade-02     route-03     route-04
================================ ============ ============ ============
Setup at SS, worst               +9.5         +40.2        +52.6
Hold at FF, worst                +69.5        +55.8        +46.3
Hold at TT, worst                +102.5       +82.5        +71.0
Hold at SS, worst                +161.4       +129.6       +116.7
================================ ============ ============ ============

Hold stays well above its 15 ps margin at every corner, because the chain
stops growing where setup reaches its margin.

Outputs, spares, pins and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every channelizer output carries exactly one delay cell, ahead of its
inverter, sized at FF to 10 ps past the flow's hold margin, and every net
from the register to the output buffer is kept from later repair (`Output
stage`_).

Each spare group gained an HB4xp67 delay cell, for a hold miss on a new path
that the group's buffer cannot close, and the grid tightened to
18.24 x 17.10 um with 52 groups, so that the farthest register lies
17.36 um from a group against the 20 um reach (`Spare cells`_).

Every signal pin stands where release 2.0 placed it (`Pins`_), and the
supply pins and feed points are unchanged, so ``make check-dropin`` can hold
the abstract to that of release 2.1 (``doc/integration.rst``). Inside the
block the grid gained M5 straps over the macros, which took the static drop
at the workload from 2.95% to 1.835% on VDD (`IR drop`_).

At the workload the block takes 73.70 mW at 0.800 ns (run route-04),
against 66.18 mW for the same sources at 0.889 ns (signoff-18, in run
grade-02), an increase of about 11%.

Flow
----

``make signoff`` builds every stage from a clean checkout, and each stage
runs again only when the content of its inputs changes.

==================== ========================================================
Stage                What it does
==================== ========================================================
Synthesis            the netlist at TAPS=11
Floorplan            the outline, the macros, the taps, the output stage
                     and its regions, the power grid with its reserved M7
                     tracks, the spare cells, and the swap to scan flops
Placement            every signal pin from the pin table, global placement,
                     the spare flops' clocks, the scan stitch by location,
                     and setup repair with ideal clocks
Clock trees          the head, the trees, their balance, the macro clocks,
                     the output delay cells, setup and hold repair on the
                     built trees, then the converter delay stage
Global routing       slew and load repair, then setup, then hold with the
                     delay cells, on the global routes
Detailed routing     decap cells placed by the drop map, then the routing
Fill and final       fill cells, the final database and its extraction with
                     the kit's rules
Routed timing        both modes at SS, TT and FF on the extracted routing,
                     each mode and corner in a session of its own
ECO                  hold and setup repair on the extracted parasitics, hold
                     to 8 ps with the delay cells alone, then legalization of the
                     new cells and detailed routing of their nets, in rounds
                     that are each extracted again, then fill, the final
                     database and the GDS, and the routed timing again
==================== ========================================================

The ECO stage passes a database that meets timing and its limits on
unchanged. It repairs hold to 8 ps, the worst margin at FF of release 1.0,
so that the routed design never comes back below it. Sign-off, the project's checks and the hand-off views read the ECO
stage's database. Synthesis and every layout step run on 8 threads, fixed in
``tools/flow.mk`` apart from the number of jobs that the checks may use,
so that the documented command rebuilds the recorded layout.

Scan
----

Every flop is swapped for its scan twin of the same size and threshold
voltage after the floorplan (``flow/scan_swap.tcl``). Each scan flop holds
its own output until the chains are stitched. DFFHQx4 has no scan twin and is
kept out of synthesis.

``flow/scan_stitch.tcl`` stitches the chains by location after the first
global placement. It finds each flop's domain from the root of its clock,
follows each clock mux through its functional input, and counts the flops
behind the FFT and adaptation gates as clk_est. The 16 chains are shared
between the domains by flop count, largest remainders first. Each domain is
cut into strips of equal count, and each chain runs up the west half of its
strip and back down the east half, so both its ends lie at the south edge next
to the scan pins.

The 82 pclk flops are too few for a chain of their own (0.2 of one), so they
ride inside a clk_est chain, because the constraints time pclk against
clk_est in both directions for the APB handshake and against clk_dsp not at
all. A lockup latch (DLLx1, open while its source clock is low) stands at each
of the two hops between the domains, so the next domain takes the old bit
whatever the skew between the trees. No chain ends on the first stage of a
synchronizer, and no such stage stands ahead of a lockup latch. The spare
flops are on no chain, and the chain description lists them as unchained.

Chains of the layout of signoff-07 (``scan_chains.tsv`` of the flow, with
the hops measured between the centres of consecutive elements in the routed
layout, as Manhattan distances):

====== ============================ ============== ======= ===============
Chains Domains                      Flops          Latches Longest hop (um)
====== ============================ ============== ======= ===============
10     clk_dsp                      390 to 391     0       10.5 to 50.8
5      clk_est                      429 to 430     0       8.0 to 46.0
1      clk_est, pclk, clk_est       511            2       26.2
====== ============================ ============== ======= ===============

That is 6,559 flops in 16 chains of at most 511 flops, against the limit of
700, with 571 to 849 um of wire per chain between the first and the last
element. Run scan-01 records how the pclk flops came to sit inside a
clk_est chain.

Release 2.0 stitches 6,634 flops the same way (signoff-12): ten clk_dsp
chains of 397 or 398 flops, five clk_est chains of 429 or 430 and the mixed
chain of 511 with its two lockup latches. The 74 spare flops are on no
chain. The shift simulation of the routed netlist after the ECO, driven by
the hand-off chain description, passed on all 16 chains in signoff-12.
Release 3.0 adds 89 registers (runs place-05 and place-06), which join the
chains of their domains. Its chains are not among the runs named here.

Releases
--------

A release is rebuilt by ``make signoff`` from a clean checkout of the commit
at which it was signed off.

================ ======== ==========================================================
Release          Commit   Change
================ ======== ==========================================================
1.0              ad93858  the design as specified here, without CLIP_CNT, the output
                          stage and the spare cells (signoff-07)
1.1              d6a8c23  CLIP_CNT added by a functional ECO on the routed 1.0
                          database, with every 1.0 cell, wire and pin kept (runs
                          eco-02 and signoff-10)
2.0              42cc996  base-layer revision: CLIP_CNT in the RTL (`Clip
                          counters`_), the snapshot on the bus stage (`Snapshot`_),
                          the output registers at the east edge (`Output stage`_)
                          and the spare cells (`Spare cells`_), in the outline, pin
                          edges, macros, clocks and limits of release 1.0
                          (signoff-12)
2.1              908876c  metal-only change of release 2.0 on its spare cells:
                          CTRL[19] GATE_OFF and STATUS[31:24] REVISION at 0x21
                          (`Release 2.1`_, signoff-17)
3.0              54efb0f  the 1.25 GHz grade (clk_dsp 0.800 ns): the function of
                          release 2.1 in its own RTL with REVISION at 0x30, the
                          filter's levels and the engine's sums rearranged for the
                          clock, and the pins, supply pins and outline of release
                          2.0 (`Budgets of the 1.25 GHz grade`_, signoff-20)
3.1              f34e9d0  the power revision of the 1.25 GHz grade: ten macro clock
                          gates (`Macro clock gates`_) and REVISION at 0x31
                          (signoff-21)
3.2              9950b2b  the loop's swap with the last coefficient write (`Loop
                          schedule`_) and REVISION at 0x32 (signoff-24)
================ ======== ==========================================================

Release 2.0 keeps the latency from the converter pins to the channelizer
pins at 37 samples (9.25 clk_dsp cycles), as the project's latency check
measured in signoff-12, since no stage is added. Release 3.0 adds no stage
either, and its rearranged filter keeps every stage boundary that the latency
counts.

Release 2.1
~~~~~~~~~~~

Release 2.1 changed only the connections of release 2.0 and its wires and
vias on M1 to M7. Every cell of the 2.0 database kept its master, place and
orientation, fill included. It is rebuilt from commit 908876c, where ``make
signoff`` builds and signs off release 2.0, makes the 2.1 edit on its routed
database and signs that off with the configuration
``signoff/feq_gate.toml``. At that commit the RTL, model and bench changes
are the patch ``eco/gate.patch``, which make applies to a copy of the 2.0
sources, and the edit is the script stage ``make gate-eco`` on the routed
2.0 database. The patch, the scripts and make targets of the edit and the
``feq_gate`` configuration named in this section are those of 908876c and
have left the main line, which has the same function in its own sources,
with REVISION at 0x30.

Function. CTRL[19] GATE_OFF holds the clock gates of the FFT and of the
adaptation engine open, and STATUS[31:24] REVISION reads 0x21
(``doc/interface.rst``). Each gate's enable became its 2.0 enable OR
GATE_OFF. GATE_OFF covers both gates because the 2.0 bench, run on copies of
the 2.0 RTL with each gate's enable held at 1 (``make forced-open`` at
908876c), gave results identical to the unchanged RTL in all twelve runs
(run forced-01). The registers behind a gate that change while the unit
idles (the FFT's twiddle registers and phase flags, the engine's stepped gain
and term products) are loaded again before the next transform or step reads
them.

Edit. Synthesis of the patched copy with the 2.0 script redrew logic across
the design (41,706 cells against 41,933), so the edit was not taken from that
netlist. ``make gate-edit`` compared the two netlists cone by cone: one
register was added (``u_est_ctrl.gate_off``) and five endpoints changed
function, the two clock gate enables and the D inputs of
``u_apb.u_cdc.answer_rdata[19]``, ``[24]`` and ``[29]``. The ECO built
exactly these functions from nets of the 2.0 netlist.

``scripts/eco_gate_nets.py`` found those nets by simulating the routed 2.0
netlist on random register states and comparing each net with the function
that the interface gives: the CTRL load select (the CTRL write or the
clk_est reset), its complement, the inverted reset at the D cells of the
CTRL fields, the page 0 decode with no bin access open, and the word 1 and
word 2 decodes. The data term of each answer register's D cell is the input
that reaches D only through the enable. ``flow/eco_gate.tcl`` then mapped
each new gate onto the free spare of its kind with the smallest wire
distance, summed over the pins that it connects:

==================== =================== ============================================
Spare cell           Function            Connection
==================== =================== ============================================
spare_c3r1_flop1     GATE_OFF register   on the ungated clk_est of CTRL, 11.0 um from
                                         the centre of the CTRL fields
spare_c3r1_aoi22     load select         CTRL write ? bit 19 of the write data :
                                         GATE_OFF
spare_c3r1_and2      reset               AND with the inverted reset of the CTRL
                                         fields, after its hold delay
spare_c3r1_nand2,    CTRL read           GATE_OFF when page 0, word 1 and no bin
spare_c3r1_nor2                          access
spare_c3r0_or2       read data bit 19    ORed ahead of the answer register's D cell
spare_c3r2_nor2      STATUS read select  page 0, word 2 and no bin access
spare_c3r1_or2,      read data bits 24   ORed ahead of the answer registers' D cells
spare_c3r2_or2       and 29
spare_c3r1_inv1      GATE_OFF            true polarity for the enables
spare_c0r2_or2,      clock gate enables  2.0 enable OR GATE_OFF at ``u_fft_cg`` and
spare_c0r1_or2                           ``u_adapt_cg``
==================== =================== ============================================

That is one flop and eleven gates. The change list of the 2.1 build
(``build/feq/gate/eco/changes.tsv`` at 908876c) gives each cell's nets and
distance. No new path needed a repeater or a hold delay, so no spare buffer
was used.

Scan. The GATE_OFF flop feeds both gate enables, so it was scanned. The
script stitched it by metal into the clk_est hop
``u_est_ctrl.swap_total[0][0]`` to ``[0][1]`` of chain 1, whose ends have
the flop's own clock arrival within 1 ps. That hop has no delay cell, so
there was none to keep. Its scan enable comes from the scan enable net of
the next flop. Chain 1 grew to 512 flops, and every chain stayed at 700 or
fewer.

Routing. The changed nets were routed in a session of their own from the
2.0 DEF, in which every other net was held as special wiring, so the router
could move no other wire. A changed net of release 2.0 kept the wires that
still serve its pins, and the free stretches of M7 were closed to the
router, so no new M7 wire appeared and the abstract stayed that of release
2.0. Their wiring was then spliced into the patched DEF
(``scripts/splice_def.py``). That is 32 nets: 12 new, 15 existing nets that
gain or lose a pin, and the tie nets of the five groups used.

What is left. The spare cell list of the 2.1 hand-off marks the twelve cells
used and counts the free cells by master and group. Group c3r1 has five
cells left and c3r0, c3r2, c0r1 and c0r2 eleven or ten; every other group
is whole. On the main line the GATE_OFF register and its logic come from
synthesis like every other cell, and the flow places the spare groups of
release 3.0 (`Spare cells`_), none of them in use.

