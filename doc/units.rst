Unit interfaces
===============

The units of ``feq`` meet at the signals below, all instantiated in
``rtl/feq.sv``. A pulse is high for exactly one cycle of the named clock. A
level holds until the event named. Resets are active high and synchronous in
every unit (``dsp_rst`` on clk_dsp, ``est_rst`` on clk_est and its gated
clocks, ``p_rst`` on pclk).

Signals that cross between clk_dsp and clk_est are levels or toggles, never
one-cycle pulses, and each side turns them into pulses locally. Every crossing
between the two is a timed synchronous path of one clk_dsp period, so it
needs no synchronizer.

Taps and filter
---------------

==================== ============ =========================================================
Signal               Clock        Meaning
==================== ============ =========================================================
shadow_we_x          clk_est      pulse: write ``shadow_data`` into shadow coefficient
                                  ``shadow_index`` of input x. Ignored while a swap of x is
                                  pending (the RTL asserts that it never comes then).
shadow_taps_x        clk_est      the shadow bank, coefficient d in bits 12d+11:12d
swap_request_x       clk_est      pulse: load the active bank from the shadow bank
swap_pending_x       clk_est      level: from the cycle after ``swap_request_x`` until
                                  ``swap_done_x``
swap_done_x          clk_est      pulse: the first output cycle with the new bank has left
                                  the output register (or would have, when bypassed)
active_booth_x       clk_dsp      active bank, Booth-recoded, coefficient d in bits
                                  18d+17:18d, digit j in bits 3j+2:3j as {neg, two, one}
active_mark_x        clk_dsp      high in the first cycle in which ``active_booth_x`` holds
                                  a newly loaded bank
bypass_x             clk_est      level from the CTRL register, sampled by the filter on
                                  clk_dsp
==================== ============ =========================================================

Booth digit ``j`` (0 to 5) of a 12-bit coefficient ``c`` has the value
``-2 c[2j+1] + c[2j] + c[2j-1]`` with ``c[-1]`` = 0. It is stored as
``one`` = c[2j] xor c[2j-1], ``two`` = (c[2j+1] and not c[2j] and not c[2j-1]) or
(not c[2j+1] and c[2j] and c[2j-1]), ``neg`` = c[2j+1] and not (c[2j] and c[2j-1]).
The value is then (1 - 2 neg) (one + 2 two), and a zero digit has neg = 0.

The filter registers the samples in its pre-add stage with the bypass level of
their cycle. The samples in the pre-add register while ``active_mark_x`` is high
are the first computed with the new bank. The marker of a cycle is
``(active_mark and not bypass) or (bypass differs from the previous cycle's)``,
carried with the samples to ``chan_x_swap``.

The filter's own registers, stage by stage, at eleven taps (per filter, four
phases):

==================== ======== =========================================================
Register             Stage    Content
==================== ======== =========================================================
sample               1        the four converter samples, 0 during ``dsp_rst``
history              2        the older samples that the window of taps needs
pair_low             2        for each phase and tap pair, the sum of the two samples'
                              bits 7:0
pair_carry           2        the carry out of that sum
pair_high            2        the 3-bit sum of the two samples' bits 9:8, each
                              sign-extended
negative_held        3        for each of the six Booth digit weights, the count of
                              negative digits in the active bank (3 bits)
u_partial            3        the 16 rows left after two compressor levels, only the
                              bits that can be nonzero
u_product            4        the 4 rows left after four more levels, with the two
                              count rows
sum                  5        the rows, the constant row and the final add, without
                              the nine fraction bits
result, result_clip  6        saturated samples or twice the centre sample in bypass,
                              and the clip flag
bus_data, bus_*      7        the bus stage beside the filter quarter
chan_data, chan_swap 8        the output register at the east edge
==================== ======== =========================================================

The operand of each tap pair is ``{pair_high + pair_carry, pair_low}``,
formed in stage 3. The counts are taken from the active bank in the cycle
of the partial products and therefore change on the same edge as the bank.
Centre samples, bypass levels and markers travel beside the rows
(``partial_centre``, ``product_centre``, ``sum_centre`` and the matching
``*_bypass`` and ``*_marker``). Release 2.1 held one 11-bit pair sum and a
14-bit correction row in stage 2 and reduced the rows to 11 and then 2.

Snapshot
--------

==================== ============ =========================================================
Signal               Clock        Meaning
==================== ============ =========================================================
snap_request[x]      clk_est      pulse: capture input x (0 is A, 1 is B)
snap_done[x]         clk_est      pulse: the capture of x is complete
snap_valid[x]        clk_est      level, valid with ``snap_done[x]``: no marker in output
                                  cycles 1 to 127 of the capture
snap_x0_we ...       clk_dsp      write ports of the four snapshot macros
snap_x0_open ...     clk_dsp      enables of the four write clock gates (`Macro clocks`_)
snap_re[m]           clk_fft      read enable of snapshot macro m, driven by the FFT: 0 is
                                  ``u_snap_a0``, 1 ``u_snap_a1``, 2 ``u_snap_b0``, 3
                                  ``u_snap_b1``
snap_raddr           clk_fft      read address, shared by the four macros
snap_read_open[m]    clk_est      enable of the read clock gate of macro m
==================== ============ =========================================================

A request is made only while no capture of that input is in progress. The
capture takes the samples and the marker of each input at the bus stage
(``bus_data`` and ``bus_marker`` of the filter), one cycle ahead of the output
register, and the clip counter of each input takes ``bus_clip`` there too, so
the output registers drive only the pins.

FFT
---

==================== ============ =========================================================
Signal               Clock        Meaning
==================== ============ =========================================================
fft_start            clk_est      pulse: transform the snapshot of ``fft_input``
fft_input            clk_est      level, valid with ``fft_start``
fft_busy             clk_fft      level: high from the cycle after ``fft_start`` until the
                                  last power has been sent
power_valid          clk_fft      pulse: ``power_value`` of bin ``power_bin`` of input
                                  ``power_input``; at most one every two cycles
==================== ============ =========================================================

``clk_fft`` clocks ``u_fft`` and its working store ``u_fft_ram0`` and
``u_fft_ram1``. Its gate is described under `Unit clocks`_. The read ports of
the four snapshot macros were clocked from it in release 3.0. In release 3.1
each has a gate of its own on clk_est (`Macro clocks`_).

Averager
--------

==================== ============ =========================================================
Signal               Clock        Meaning
==================== ============ =========================================================
restart_x            clk_est      pulse: the next spectrum of x loads the power directly
clear_start          clk_est      pulse: write every word of both macros (average 0,
                                  gain 16384)
clear_busy           clk_est      level: high from the cycle after ``clear_start`` until
                                  the last word is written
adapt_access         clk_adapt    pulse: access word ``adapt_addr`` of input
                                  ``adapt_input``, a write when ``adapt_we`` is high
adapt_busy           clk_adapt    level: a step of the engine on input ``adapt_input``;
                                  bin reads of that input's macro wait while it is high
adapt_rdata          clk_est      the word read, valid in the cycle after ``adapt_access``
bin_request          clk_est      level: APB read of a bin, held until ``bin_done`` or
                                  ``bin_cancel``
bin_view             clk_est      0: GAIN window, 1: AVG_A, 2: AVG_B
bin_done             clk_est      pulse, with ``bin_rdata``
bin_cancel           clk_est      pulse: drop the request without ``bin_done``
==================== ============ =========================================================

The power stream has priority over every other access, then the engine's,
then the clear, then APB. The schedule never lets the engine and the power
stream use the same macro.

Adaptation engine
-----------------

==================== ============ =========================================================
Signal               Clock        Meaning
==================== ============ =========================================================
adapt_start          clk_est      pulse: run a step for ``adapt_select``
adapt_busy           clk_adapt    level: from the cycle after ``adapt_start`` until the
                                  last realized gain is written
adapt_taps_we        clk_adapt    pulse: write a new coefficient into the shadow bank;
                                  with ``adapt_taps_index`` at HALF-1 it is the last,
                                  and the loop requests its swap in that cycle
target_power,        clk_est      register values, sampled by the engine at
band_mask,                        ``adapt_start``
deadband_shift
==================== ============ =========================================================

``clk_adapt`` clocks ``u_adapt`` alone.

The engine's sums and response are held in two halves. Every reader adds the
held carries back in:

==================== =========================================================
Register             Content
==================== =========================================================
sum_keep,            trapezoid weights of the next bin, decoded from ``s3_bin``
sum_double           one stage ahead
s4_last              bit 8 of the bin of stage 4, which marks the last bin
sum[d]               cosine sum of coefficient d, 40 bits, whose bits 19:0 leave
                     out the carries of their last add
sum_carry[d]         the two carries out of bits 19:0, added into the upper
                     half on the next update; the value of the sum is
                     ``sum[d] + (sum_carry[d] << 20)``
coefficient[d]       the rounded and saturated coefficient, from that value
response             the response of a bin, bits 15:0 without the carries out
                     of them
response_carry       those carries (3 bits); the value is
                     ``response + (response_carry << 16)``
realized_gain        the clamped gain of the bin, from that value
==================== =========================================================

Release 2.1 added each sum and the response in one piece and had no
``sum_carry``, ``response_carry`` or ``s4_last`` (it held all nine bits of
``s4_bin``).

Unit clocks
-----------

The FFT and the adaptation engine run on clock gates of clk_est in
``rtl/feq.sv``: ``u_fft_cg`` gives ``clk_fft`` and ``u_adapt_cg`` gives
``clk_adapt``. Each gate latches its enable while clk_est is low, and its
test enable is ``scan_en``. ``feq_est_ctrl`` drives both enables:

==================== ============ =========================================================
Signal               Clock        Meaning
==================== ============ =========================================================
fft_clock_enable     clk_est      level: ``fft_active`` OR ``est_rst`` OR ``gate_off``
adapt_clock_enable   clk_est      level: ``adapt_active`` OR ``est_rst`` OR ``gate_off``
==================== ============ =========================================================

``fft_active`` is high from ``fft_start`` until the cycle after ``fft_busy``
falls, and ``adapt_active`` from ``adapt_start`` until the cycle after
``adapt_busy`` falls. With GATE_OFF at 0 each gated clock therefore stops only
when every output of its unit is idle. ``est_rst`` keeps both gates open
during the clk_est reset, so that the registers behind them see their reset.

``gate_off`` is the GATE_OFF register (CTRL[19]) of ``feq_est_ctrl``, on the
ungated clk_est. A committed CTRL write loads it from ``reg_wdata[19]`` with
the other CTRL fields, and ``est_rst`` clears it. The OR with it lies in
``feq_est_ctrl`` ahead of both enable outputs, so each gate latches a value
written at clk_est edge E while clk_est is low and acts on it from edge E+1.
The RTL asserts that each unit clock has an edge only while its enable is
high, outside the clk_est reset and scan shift
(``fft_clock_enabled`` and ``adapt_clock_enabled`` in ``rtl/feq.sv``).

Macro clocks
------------

Ten macro clock pins have a clock gate of their own inside the macro's
wrapper: ``u_write_cg`` and ``u_read_cg`` in each ``feq_snap_ram``, and
``u_cg`` in each ``feq_avg_ram``. Each gate latches its enable while its
clock is low, and its test enable is ``scan_en``. Each enable is one register
on the gate's own clock whose next value is the access that its macro makes
in the next cycle, so the gate passes every edge at which the macro's ``we``,
``re`` or ``ce`` is high. Every enable is ORed with ``gate_off``, which
therefore acts on the macro gates one edge later than on the unit gates
(``doc/interface.rst``).

============================ ======== ===== ==================================
Register                     Clock    Reset Gate
============================ ======== ===== ==================================
``u_snapshot.lower_open[x]`` clk_dsp  0     ``u_snap_x0.u_write_cg``
``u_snapshot.upper_open[x]`` clk_dsp  0     ``u_snap_x1.u_write_cg``
``u_fft.snap_read_open[m]``  clk_est  0     ``u_read_cg`` of snapshot macro m
``u_avg.avg_a_open``         clk_est  1     ``u_avg_a.u_cg``
``u_avg.avg_b_open``         clk_est  1     ``u_avg_b.u_cg``
============================ ======== ===== ==================================

Snapshot writes. ``lower_open[x]`` and ``upper_open[x]`` take the same next
value as ``write_lower[x]`` and ``write_upper[x]``, which drive the macros'
``we``: the lower macro is written in the first 64 cycles of a capture and
the upper macro in the last 64. They leave ``feq_snapshot`` as
``snap_a0_open`` (``lower_open[0]``), ``snap_a1_open`` (``upper_open[0]``),
``snap_b0_open`` (``lower_open[1]``) and ``snap_b1_open``
(``upper_open[1]``). ``gate_off`` reaches them from its clk_est register as a
timed path of one clk_dsp period, as the request toggles do.

Snapshot reads. Each snapshot macro holds one input and one half of the
words, and bit 7 of a stage-0 read address is ``cycle[0]``, so the FFT splits
its read enable by the transform's input and that bit: ``snap_re[m]`` is high
on a stage-0 read cycle in which ``{selected, cycle[0]}`` equals m.
``snap_raddr`` stays shared. ``snap_read_open[m]`` is a register of ``u_fft``
on the ungated clk_est. The FFT's state moves only on the edges that its own
gate passes, so while ``fft_clock_enable`` is high the register takes the
value of ``snap_re[m]`` that the FFT's next state gives (``busy_next``,
``stage_next``, ``cycle_next``, ``selected_next``), and while it is low the
present ``snap_re[m]``.

Averager. ``avg_a_open`` is set by the clk_est reset and is then the OR of
the terms below, and ``avg_b_open`` likewise for input B:

- ``clear_start`` and ``clear_busy``, so the gate is open from the reset to
  the end of the clear;
- the next power read of input A, from ``power_valid_next`` and
  ``power_input_next`` of ``u_fft`` while the FFT's gate is open and from the
  present power read while it is closed;
- the present power read, because its update write follows in the next
  cycle;
- the next engine access to A, from ``avg_access_next`` and
  ``avg_input_next`` of ``u_adapt`` while the engine's gate is open and from
  the present access while it is closed;
- ``bin_request_next`` of ``u_est_ctrl`` when the requested window reads this
  macro (``bin_needs_a``), since a bin read can start in any cycle of its
  request.

``power_valid_next``, ``power_input_next`` and ``bin_request_next`` are the D
inputs of ``power_valid``, ``power_input`` and ``bin_request``, brought out
of their units for the enables. ``avg_access_next`` is the engine's access in
its next cycle, formed from the D inputs of its read sequencer
(``read_active``, ``read_count``) and from ``s6_realize``, which sets the
write of the next cycle, and ``avg_input_next`` is the D input of
``avg_input``.

The RTL asserts, outside scan shift, that each macro is never enabled on an
edge that its gate stops: ``g_snap_gate_checks[m].snap_write_clock_open``
(``we`` implies the open bit, on the clk_dsp root, outside the clk_dsp
reset), ``g_snap_gate_checks[m].snap_read_clock_open`` (``re`` implies the
open bit, on clk_est, outside the clk_est reset), and ``avg_a_clock_open``
and ``avg_b_clock_open`` (the clk_est reset held for two edges, ``clear_start``,
``clear_busy`` or ``ce`` implies the open bit).

Registers and the handshake
---------------------------

==================== ============ =========================================================
Signal               Clock        Meaning
==================== ============ =========================================================
reg_request          clk_est      level: an APB access, held until ``reg_done`` or
                                  ``reg_cancel``; ``reg_write``, ``reg_addr`` and
                                  ``reg_wdata`` are stable meanwhile
reg_done             clk_est      pulse, with ``reg_rdata`` and ``reg_error``
reg_cancel           clk_est      pulse: the pclk side dropped its request before the
                                  acknowledge, so the access is abandoned
==================== ============ =========================================================

The pclk side raises its request only while its synchronized acknowledge is
low, and holds ``apb_pready`` low meanwhile. The clk_est side captures address,
data and direction in the first cycle it sees the request high. Each side
clears only its own signal on its own reset. After a reset the clk_est side
accepts nothing until it has seen the request low. The clk_est reset level is
synchronized into pclk, and an access that meets it, or is pending when it is
seen, ends at once with ``apb_pslverr``.

The register file in ``feq_est_ctrl`` forms ``reg_rdata``. A read of CTRL
returns ``gate_off`` in bit 19, and a read of STATUS returns the constant
``REVISION`` of ``feq_est_ctrl`` (8'h31 in release 3.1) in bits 31:24.
``feq_cdc`` takes ``reg_rdata`` into its answer register (``answer_rdata``),
and ``feq_apb`` puts that on ``apb_prdata`` from its own register.
