Quanzhou-FEQ interface
======================

This page gives what is seen at the ports and registers of ``feq``: enough to
verify the block from its pins. The arithmetic behind the data is in
``doc/specification.rst``. It describes release 3.2 of the 1.25 GHz grade,
which the main line holds. The register fields in which
the other releases read differently are listed under `Register map`_.

Ports
-----

================ ===== ========= ========= =====================================================
Port             Dir   Width     Clock     Function
================ ===== ========= ========= =====================================================
clk_dsp          in    1                   sample clock, 1.25 GHz, west edge
rst_dsp_n        in    1         async     reset of clk_dsp and clk_est, active low
conv_a_data      in    40        clk_dsp   four 10-bit samples of input A, sample 0 in bits 9:0
conv_b_data      in    40        clk_dsp   four 10-bit samples of input B
chan_a_data      out   48        clk_dsp   four 12-bit samples of input A, sample 0 in bits 11:0
chan_b_data      out   48        clk_dsp   four 12-bit samples of input B
chan_a_swap      out   1         clk_dsp   first cycle of a changed response on A
chan_b_swap      out   1         clk_dsp   first cycle of a changed response on B
pclk             in    1                   APB clock, 100 MHz
presetn          in    1         async     APB reset, active low
apb_psel         in    1         pclk      APB select
apb_penable      in    1         pclk      APB enable
apb_pwrite       in    1         pclk      APB write
apb_paddr        in    12        pclk      APB byte address, bits 1:0 ignored
apb_pwdata       in    32        pclk      APB write data
apb_prdata       out   32        pclk      APB read data, from a register
apb_pready       out   1         pclk      APB ready, from a register
apb_pslverr      out   1         pclk      APB error, from a register
scan_clk         in    1                   scan shift clock, 100 MHz
scan_mode        in    1         static    1 in scan shift
scan_en          in    1         scan_clk  shift enable
scan_in          in    16        scan_clk  chain inputs
scan_out         out   16        scan_clk  chain outputs (0 in the RTL, the last flop of each chain in
                                           the layout)
================ ===== ========= ========= =====================================================

Every output is driven from a register. While the clk_dsp reset is held,
``chan_a_data``, ``chan_b_data``, ``chan_a_swap`` and ``chan_b_swap`` are 0 and
the converter inputs are ignored. The reset synchronizer asserts at once, so
these outputs read 0 from the first clk_dsp edge after ``rst_dsp_n`` falls. The output cycle in which a converter sample
appears, and the marker, are given in ``doc/specification.rst``.

APB transfers
-------------

The slave follows APB with wait states. An access starts with ``apb_psel``
high and ``apb_penable`` low, and completes in the first cycle in which
``apb_penable`` and ``apb_pready`` are both high. ``apb_pready`` is high for
exactly that one cycle. Every access crosses to clk_est through a four-phase
handshake, so a register access takes about 4 to 6 pclk cycles and a bin read
can wait up to about 800 clk_est cycles for its macro. ``apb_pslverr`` is high
with ``apb_pready`` when the access was refused, and a refused access has no
effect. A refused read returns 0.

An access is refused when:

- its address is not in the map, or it writes a read-only register or window;
- the clk_est domain is in reset when the access is made, or its reset is
  seen on the pclk side while the access waits for its acknowledge;
- it writes a tap of an input whose taps the loop owns (its ADAPT bit is set,
  or a step or the loop's swap of that input is still in flight, up to and
  including clk_est edge E+12 of that swap, one edge after SWAP_PENDING
  clears) or whose swap is pending;
- it writes SWAP with a bit set for such an input (no bit of that write takes
  effect).

The request is raised at the pclk edge that first samples ``apb_psel`` high
while no access is pending (call it P). The clk_est side sees it through two
synchronizer stages, takes the access at the third clk_est edge after P and
executes it at the fourth, where a write changes its register and where a
read is answered, from the state before that edge. Only a tap
write that meets a tap write of the adaptation engine, and a bin access,
wait longer. These counts hold in simulation, where P never coincides with a
clk_est edge. In silicon the synchronizer can take one clk_est cycle more,
so software must not rely on them.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Count the pclk rising edges from the rising edge of the reset pin: edge 1 is
the first pclk rising edge after it, and pclk cycle N starts at edge N. An
access is taken on the edge that first samples its setup phase.

After ``rst_dsp_n`` rises, the clk_est side opens at clk_dsp edge R+12 (R as
in the reset section of the specification), the first clk_est edge after its
reset, once it sees no request. The open state reaches pclk through two flops,
so the third pclk edge after R+12 is the first that takes an access. R+12
comes 12 to 13 clk_dsp periods after the pin rises, so the edge depends on
where the pin rises in the clk_dsp cycle and on the phase of pclk:

============================ ============================ ============================
Edge that takes the access   clk_dsp at 1.125 GHz         clk_dsp at 1.25 GHz
============================ ============================ ============================
refused                      edges 1 to 3                 edges 1 and 2
refused or served, by phase  edge 4                       edges 3 and 4
served                       edge 5 and later             edge 5 and later
============================ ============================ ============================

Both columns are simulated in the ``resets`` run of the testbench, in
sign-off's bench at 0.889 ns and at 0.800 ns (run bench-04). Two releases are placed so that
the fewest and the most pclk edges fall between the pin and R+12, which gives
the earliest and the latest edge of the table, and two are made on a falling
clk_dsp edge with a pclk edge just after or just before R+12. The first edge
that took an access was:

============================================ =============== ===============
Release of ``rst_dsp_n``                     1.125 GHz       1.25 GHz
============================================ =============== ===============
just before a clk_dsp edge, fewest pclk      edge 4          edge 3
edges before R+12
just after a clk_dsp edge, most pclk edges   edge 5          edge 5
before R+12
on a falling edge, a pclk edge just after    edge 4          edge 4
R+12
on a falling edge, a pclk edge just before   edge 5          edge 4
R+12
============================================ =============== ===============

A served register access taken on edge N has ``apb_pready`` high in cycle
N+3, so the first access served after ``rst_dsp_n`` has ``apb_pready`` in
cycle 8 at the latest, unless an access was waiting when the reset came (see
below). An access refused because the clk_est side is closed has
``apb_pready`` in the cycle of the edge that took it. Other refusals are
answered as a served access is, in cycle N+3.

The design sets the clk_est reset at the first clk_dsp edge after the fall
of ``rst_dsp_n`` and the closed state at the next clk_est edge, so the
clk_est side closes within three clk_dsp cycles of the fall. Two pclk flops
follow. An access taken from the third pclk edge after the closing has
``apb_pready`` with ``apb_pslverr`` in the cycle of that edge. One taken
earlier, or one that was waiting for its acknowledge when ``rst_dsp_n``
fell, ends with ``apb_pslverr`` when the closed state reaches pclk, and its
request falls on the pclk edge that ends it. A request that is still high when the
clk_est reset ends keeps the clk_est side closed past R+12: the side opens on
the later of R+12 and the third clk_est edge after that pclk edge, and the
third pclk edge after the opening takes the next access. With a reset of at
least 16 clk_dsp cycles this is edge 6 at the latest, so accesses are then
served from edge 6 on and the first has ``apb_pready`` in cycle 9 at the
latest. In the ``resets`` run a pulse of 16 cycles meets a TARGET write in
its setup phase. The side opened at R+20 at 1.125 GHz and at R+22 at
1.25 GHz, for edge 5 at both grades: a write on edge 4 was refused and one on
edge 6 served.

After ``presetn`` rises, the APB side leaves reset at edge 2. An access
already in its setup phase waits, is taken on edge 3 and has ``apb_pready`` in
cycle 6. It is not refused, provided the clk_est domain is out of reset and
``presetn`` was held for at least 4 pclk cycles.

Register map
------------

All registers are 32 bits. Fields not listed read 0 and ignore writes.

======= ============ ===== ============ ===========================================================
Address Name         Type  Reset        Fields
======= ============ ===== ============ ===========================================================
0x000   ID           R     0x46455131   block identifier
0x004   CTRL         RW    0x00030420   [0] ADAPT_A, [1] ADAPT_B, [2] BYPASS_A, [3] BYPASS_B,
                                        [6:4] AVG_SHIFT, [15:8] SPECTRA, [18:16] DEADBAND,
                                        [19] GATE_OFF
0x008   STATUS       R     0x32000001   [0] CLEARING, [1] SWAP_PENDING_A, [2] SWAP_PENDING_B,
                                        [3] FFT_BUSY, [4] ADAPT_BUSY, [31:24] REVISION
0x00C   TARGET       RW    0x00010000   target power per bin
0x010   BAND_MASK    RW    0x0000FFFF   [15:0] one bit per band
0x014   SWAP         W                  [0] swap A, [1] swap B
0x018   SPECTRA_CNT  R     0            [15:0] spectra of A, [31:16] spectra of B, wrapping
0x01C   SWAP_CNT     R     0            [15:0] swaps of A, [31:16] swaps of B, wrapping
0x020   INTERVAL     RW    0            [15:0] longest spectrum interval in clk_est cycles;
                                        a write of any value clears it
0x024   CLIP_CNT     RW    0            [15:0] clipped output cycles of A, [31:16] of B;
                                        a write subtracts
0x040   TAP_A        RW    identity     0x040 + 4d holds c[d] of input A, d = 0..HALF-1
0x080   TAP_B        RW    identity     0x080 + 4d holds c[d] of input B
0x400   GAIN         R                  0x400 + 4k: [15:0] gain of bin k of A, [31:16] of B
0x800   AVG_A        R                  0x800 + 4k: average power of bin k of A
0xC00   AVG_B        R                  0xC00 + 4k: average power of bin k of B
======= ============ ===== ============ ===========================================================

CTRL. ADAPT_x runs the loop of input x. BYPASS_x passes input x as
2 * ``x[n-D]``. AVG_SHIFT is the averaging shift (0 loads each spectrum). SPECTRA
is the number of spectra averaged per step, where 0 counts as 1. DEADBAND sets
the band margin T >> DEADBAND. AVG_SHIFT applies from the next bin update,
SPECTRA from the next count, and TARGET, BAND_MASK and DEADBAND are sampled
when a step starts. ADAPT takes effect before the next snapshot. BYPASS is
sampled by the filter on the first clk_dsp edge after the clk_est edge that
writes CTRL, and the marker of the change reaches the pins seven clk_dsp
edges after that clk_est edge (`Swap and bypass edges`_).

GATE_OFF holds every clock gate of the block open while it is 1, apart from
the divider. The gates of the FFT and of the adaptation engine then clock
both units on every clk_est edge, idle or busy, and the ten gates on the
macro clock pins give each snapshot and average macro every edge of its
clock, as in release 3.0. You set it to run the loop with clock gating ruled
out. Every result of the loop (spectra, averages, gains, taps, swaps, counts
and STATUS) is the same with GATE_OFF at 0 or 1, and a change of GATE_OFF in
the middle of a transform or a step has no effect on it. Each unit gate is
open while its unit is busy, and each macro gate on every edge at which its
macro is accessed, whatever GATE_OFF holds.

A CTRL write executes at clk_est edge E, as every register write, and
GATE_OFF holds the written bit 19 from E. Each gate follows it from the next
clk_est edge, E+1. After a write of 1, E+1 is the first edge that clocks an
idle unit. After a write of 0, E+1 is the first edge that an idle unit no
longer receives. The enable of each macro gate is a register, so the macro
gates follow one edge later: the snapshot read gates and the averager gates
from clk_est edge E+2, and the snapshot write gates from the second clk_dsp
edge after E. A read of CTRL returns GATE_OFF in bit 19.

``rst_dsp_n`` clears GATE_OFF with the rest of CTRL. While the clk_est domain
is in reset the FFT and engine gates are open whatever GATE_OFF holds. The
averager gates are open by structure from the second clk_est edge of the
reset to the end of the clear of the average macros, so the clear never
depends on GATE_OFF, which software cannot set before the clear starts. The
snapshot write and read gates may stay closed during the reset, when no
snapshot access is made. After the reset each gate opens only for its unit
or for its macro's accesses until GATE_OFF is written, and the first access
after the reset finds its gate open. A ``presetn`` reset alone leaves
GATE_OFF as it is. In scan shift ``scan_en`` opens every gate through its
test enable.

STATUS. FFT_BUSY is high while a transform runs. ADAPT_BUSY is high from
the start of a step until the loop requests its swap, and SWAP_PENDING_x
takes over from that edge, so a step that will end with a swap always shows
one of the two. The engine's realized-gain pass starts beside the last
coefficient writes and runs on for about 255 clk_est cycles after the swap
request (`Loop schedule` in
``doc/specification.rst``), which STATUS does not show, and bin reads of that
input wait for it.

REVISION is a constant, which no reset and no write changes. It reads
0x32 in release 3.2, which is a new base layer.
Software tells the release from a read of STATUS alone, without a write. The
releases read these fields as follows:

=============================== ========= ====================== ==================
Release                         REVISION  CTRL[19]               STATUS after reset
=============================== ========= ====================== ==================
1.0, 1.1, 2.0                   0x00      reads 0, ignores       0x00000001
                                          writes
2.1                             0x21      GATE_OFF               0x21000001
3.0                             0x30      GATE_OFF               0x30000001
3.1                             0x31      GATE_OFF               0x31000001
3.2                             0x32      GATE_OFF               0x32000001
=============================== ========= ====================== ==================

Releases 2.1 and 3.0 have no macro gates, so their GATE_OFF opens the FFT and
engine gates alone and otherwise behaves as in release 3.2. Apart from these
fields, releases 1.1 to 3.1 have the register map of release 3.2,
and release 1.0 lacks CLIP_CNT as well. Releases 1.0 to 3.1 run the
realized-gain pass before the loop's swap request, so their loop swap comes
about 256 clk_est cycles later in the step and their ADAPT_BUSY covers the
whole pass.

TAP registers. Reads return the shadow coefficient, sign-extended from 12 bits.
Writes take bits 11:0. Addresses beyond HALF coefficients are not mapped. With
the loop off, software writes the shadow bank and then SWAP.

SWAP. A bit set requests a swap of that input. A read returns 0 without error. The swap is pending until the
new bank is in use at the channelizer pins (SWAP_PENDING_x in STATUS).

SPECTRA_CNT counts spectra that were averaged, including those that a restart
later discards. SWAP_CNT counts swaps that took
effect, by software or by the loop.

INTERVAL counts from the completion of one spectrum to the completion of the
next, and keeps the longest such count since reset or its last write. It
saturates at 0xFFFF. A write clears the longest count, not the interval in
progress. Intervals in which a loop was stopped count too.

CLIP_CNT. Each half counts the clk_dsp output cycles of its
input in which the filter saturated at least one of the four samples, that is,
in which a filtered sample above 2047 or below -2048 was replaced by 0x7FF or
0x800. A sample that is exactly 2047 or -2048 before saturation does not count.
Bypass never saturates and is never counted. A cycle is counted on the clk_dsp
edge at which its samples reach ``chan_x_data``, and each half stops at 0xFFFF.

A write of V subtracts V[15:0] from the count of A and V[31:16] from the count
of B. The clk_est edge that executes the write coincides with a clk_dsp edge,
E. The value is registered at edge E+1 and subtracted at edge E+2, the second
clk_dsp edge after E, where each count becomes count + c - V, held between 0
and 0xFFFF, and c is 1 when the output cycle counted at that edge clips. At
E+1 the count still takes only its clip, and from E+3 on counting goes on
from the new value. To clear the counts without losing a clip, read CLIP_CNT
and write back the value read: the clips that came between the read and the
write remain.

A write-back keeps every clip except in two cases, where software must read
again:

- A count that stands at 0xFFFF takes no clip. A read of 0xFFFF means at
  least 65,535, and its write-back leaves c, so counting restarts from 0 or 1
  at the subtraction edge and the clips during the saturation are lost.
- ``rst_dsp_n`` clears both counts. A value read before the reset and written
  back after it is subtracted from the clips counted since the reset, held at
  0, so those clips are lost. After a ``rst_dsp_n`` reset, software discards
  the value it read before it and reads again.

A read returns both halves from the same clk_dsp edge, the last one before the
clk_est edge that answers the access. ``rst_dsp_n``
clears both counts. A ``presetn`` reset alone leaves them as they are. Release
1.0 has no register at 0x024 and refuses every access to it. Releases 1.1
to 3.1 behave as release 3.2.

Swap and bypass edges
~~~~~~~~~~~~~~~~~~~~~

Count clk_dsp edges from R, as in the reset section of the specification.
clk_est rises with edges R+4, R+6 and every second edge after them. A swap
or a bypass change starts at a clk_est edge E and reaches the pins a fixed
number of clk_dsp edges later, where ``chan_x_swap`` is high together with
the first output cycle of the new response:

=========================== ============================================= =================
Change                      Edge E                                        ``chan_x_swap``
=========================== ============================================= =================
Swap written to SWAP        the clk_est edge that executes the write      edge E+9
Swap of the loop            the clk_est edge of the engine's last         edge E+9
                            coefficient write, after the second pass of
                            its step
BYPASS_x set or cleared     the clk_est edge that executes the CTRL write edge E+7
=========================== ============================================= =================

For a swap, the active bank loads the shadow bank at edge E+3, and the first
output cycle computed with it leaves the output register at E+9. For a bypass
change, the filter samples the new level at E+1 and the first cycle in the
new mode reaches the pins at E+7. Every marker therefore comes on an odd
clk_dsp edge after R. A swap while the input is bypassed loads the active
bank at the same edge but gives no marker.

SWAP_PENDING_x is set at E and clears at clk_est edge E+10, once the first
output cycle with the new bank has left the output register. A STATUS read
returns the state before the clk_est edge that answers it, so reads answered
at E+2 to E+10 show the bit and later reads do not. At both grades E+12
comes before ``apb_pready`` of the SWAP write, so the first STATUS read that
follows a SWAP write finds that swap complete.

Every path from E to the pins is synchronous, so these counts from E are
exact. Only the count from the request edge P to E can take one clk_est cycle
more in silicon (`APB transfers`_). The loop's edge E is not visible at the
ports.

Colliding requests
------------------

================================================ ==============================================
Case                                             Outcome
================================================ ==============================================
APB read of a bin while the loop updates it      Returns the word either before or after that
                                                 update; the order is free. The update is never
                                                 lost or delayed.
APB read of a bin while the macro is busy        Waits until the macro is free for a cycle and
                                                 no step of the engine on that macro is
                                                 running. The loop has priority. The FFT's
                                                 memory passes leave the average macros free,
                                                 and its power pass holds the macro of its
                                                 input for about 512 cycles. A read that is
                                                 still waiting at a loop swap request, or is
                                                 taken after it, returns the gains and
                                                 averages of that swap.
APB read of a bin during the clear after reset   Waits until the clear ends (256 clk_est
                                                 cycles) and returns the cleared word.
APB write of a tap while the loop owns it        Refused with ``apb_pslverr``.
APB write of a tap while a swap is pending       Refused with ``apb_pslverr``.
SWAP while a swap of that input is pending       Refused with ``apb_pslverr``; the pending swap
                                                 completes.
Snapshot read while it is written                Cannot happen: the FFT reads a snapshot only
                                                 after its capture is complete, and a new
                                                 capture starts only after the FFT has read it.
APB access while the clk_est domain is in reset  Refused with ``apb_pslverr``. The clk_est side
                                                 closes within three clk_dsp cycles of the fall
                                                 of ``rst_dsp_n``. An access taken from the
                                                 third pclk edge after that has ``apb_pready``
                                                 with ``apb_pslverr`` in the cycle of that edge.
                                                 One taken earlier ends with ``apb_pslverr``
                                                 when the closed state reaches pclk.
``presetn`` during an access waiting on clk_est  The access is cancelled on the clk_est side
                                                 without acknowledge, and the next access after
                                                 reset is served normally. A write that the
                                                 clk_est side had already executed keeps its
                                                 effect, so it acts at most once.
``rst_dsp_n`` during an access                   The access ends with ``apb_pslverr``. The
                                                 clk_est side accepts nothing after reset until
                                                 it has seen the request low. Accesses are
                                                 refused until the end of the clk_est reset has
                                                 been synchronized into pclk, up to pclk edge 5
                                                 after the release, or edge 6 where an access
                                                 was still waiting when the reset came (`First
                                                 access after a reset`_).
BYPASS change during a snapshot                  The snapshot sees the marker and is discarded.
CLIP_CNT write in a clk_dsp cycle that clips     The clip is counted: the count becomes
                                                 count + 1 - V, held between 0 and 0xFFFF.
CLIP_CNT read in a cycle that increments         Returns the count before or after the
                                                 increment; the order is free. Both halves come
                                                 from the same clk_dsp edge.
CLIP_CNT write larger than the count             The count stops at 0.
CLIP_CNT access while the clk_est domain is in   Refused with ``apb_pslverr``, as every register;
reset                                            a refused write subtracts nothing.
``rst_dsp_n`` during a subtraction not yet taken Both counts are cleared and the subtraction is
                                                 lost with them.
``presetn`` alone while counts are held          The counts are kept, and a write that the
                                                 clk_est side had executed is subtracted once.
GATE_OFF write while the FFT or the engine is    The transform or step goes on unchanged. Its
busy                                             gate stays open until the unit is idle and
                                                 GATE_OFF is 0.
GATE_OFF write while a macro is accessed         The access is made. The macro's gate passes
                                                 every edge of its accesses whatever GATE_OFF
                                                 holds.
``rst_dsp_n`` with GATE_OFF set                  GATE_OFF is cleared with CTRL. The unit gates
                                                 are open during the reset, the averager gates
                                                 through the reset and the clear, and the
                                                 snapshot gates may close. Then every gate
                                                 follows its unit or its macro's accesses.
``presetn`` alone with GATE_OFF set              GATE_OFF stays set, and every gate stays open.
CLIP_CNT write-back of 0xFFFF after clips at     The count becomes c at the subtraction edge
0xFFFF                                           and counts on from there. The clips taken
                                                 while it stood at 0xFFFF are lost.
CLIP_CNT write-back of a value read before a     The value is subtracted from the counts taken
``rst_dsp_n`` reset                              since the reset, held at 0.
================================================ ==============================================
