# Macros, modes, scan, crossings and coverage of feq, shared by every release's configuration

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/feq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_shift.sdc"]

# Scan is swapped in and stitched in the layout; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement, so scan_in and scan_out are wired only in the layout"

# The spare cells (spare_*) need no entry: their outputs drive no net, so structure, equiv, rtl and crossings pass with them

# Lockup latches where a scan chain passes from one clock domain to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while its source clock is low, stands at each hop between clock domains in a scan chain, so the next domain takes the old bit whatever the skew between the trees; in func mode it feeds only scan inputs"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop reset synchronizer (u_clocks.u_dsp_rst_sync, u_clocks.u_p_rst_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "presetn"]
modes = ["shift"]
reason = "the same reset synchronizers, clocked by scan_clk in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cdc.request$*", "u_apb.u_cdc.acknowledge$*", "u_apb.u_cdc.est_closed$*"]
reason = "levels of the four-phase APB handshake between pclk and clk_est, each into a two-flop feq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.held_write$*", "u_apb.u_cdc.held_addr*", "u_apb.u_cdc.held_wdata*", "u_apb.u_cdc.answer_error$*", "u_apb.u_cdc.answer_rdata*"]
reason = "access fields held while the request is high, taken on clk_est only after the synchronized request; the answer held with the acknowledge, taken on pclk only after the synchronized acknowledge"

# Inputs that the logic leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte offset of the APB address is ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "every access has at least one wait state, because it crosses to clk_est, so apb_pready can only rise in the access phase and the slave needs no phase input; an assertion in feq_apb checks that apb_pready comes only with apb_psel and apb_penable"

# Coverage points that no input sequence reaches
[[coverage.exclude]]
module = "feq_adapt"
text = ["rounded < -41'sd2048"]
reason = "the stepped gains are clamped to 8192..32767 before the cosine sum, so c[0] lies between 512 and 2048 and every other coefficient between -489 and 489 (the bound of gains that follow the sign of each cosine); no coefficient reaches the negative clip"

[[coverage.exclude]]
module = "feq_cos_rom"
text = ["default: magnitude = 16'd0;"]
reason = "the quarter-wave index is either the 7-bit offset or 128 minus it, so it never exceeds 128 and every value has its own case item"

[[coverage.exclude]]
module = "feq_est_ctrl"
text = ["else if (adapt_grant[x])"]
reason = "the engine is always free when an input reaches LOOP_WAIT: a step starts in the cycle its input enters LOOP_WAIT and keeps the engine busy for about 780 clk_est cycles, its realized-gain pass after the swap request included, while the other input can enter LOOP_WAIT only at the end of a transform of 1,588 cycles that starts after it, and the same input only at the end of its next transform, so both inputs never wait together and the grant never fails"

[[coverage.exclude]]
module = "feq_est_ctrl"
text = ["default: begin"]
reason = "loop_state is reset to LOOP_IDLE and only ever assigned one of the seven enumerated states, so the eighth code never occurs; the same text in the register decode is reached by the registers run, which reads unmapped addresses"

[[coverage.exclude]]
module = "feq_fft_power"
text = ["else if (real_products)"]
reason = "second is the inverted low bit of the FFT cycle count, which advances on every clocked cycle while the FFT is busy, and the count holds while the FFT is idle with an even count (0 after reset, 520 after a transform), whether its clock is gated off or, with GATE_OFF set in release 2.1, held open, so second is never low in two clocked cycles in a row"

# Macro clock gates of release 3.1, each closed one cycle early in a copy, which the bench must fail
[[fault]]
patch = "tests/cases/fault_snap_write_gate_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_snap_read_gate_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_avg_clear_gate.patch"
fails = "bench"
