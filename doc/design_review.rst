Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. Each finding below is a
concrete failing case. Every fix is part of ``doc/specification.rst``. The last
column names the bench run (``+test=NAME``) or the layout run that shows the
fault is gone.

First review
------------

===== ========================================= ======== ============================================== ==========================================
ID    Failing case                              Severity Fix                                            Covered by
===== ========================================= ======== ============================================== ==========================================
DR-01 A reset of one side of the APB handshake  High     Four-phase level handshake, each side clears   bench ``resets``
      replays the last write or returns stale            its own signal, clk_est reset state
      data, or makes a phantom access                    synchronized into pclk, error on a pending
                                                         access, clk_est side waits for request low
DR-02 FFT and adaptation clock gates closed in  High     Gate enables ORed with the clk_est reset       bench ``reset_gated``, four-state power-on run
      reset, so their resets never act
DR-03 clk_est behind a divider flop and a mux   High     clk_est made by one clock gate on the clk_dsp  ``make check-clocks`` on the routed
      arrives 100 to 150 ps after clk_dsp                root, target 0 to 40 ps after clk_dsp          database, every corner and both modes
                                                                                                        (signoff-07)
DR-04 Divider cleared at reset entry never      High     One synchronizer on clk_dsp, toggle cleared    four-state power-on run; bench ``resets``
      leaves X; a short reset reaches only one           at reset exit, clk_est reset from a clk_dsp    (short pulse)
      domain                                             register for four clk_est cycles
DR-05 Average and gain macros read before       High     Both macros cleared after every clk_est reset  bench ``reset_taps``; gate simulation
      written; gains survive a reset that                (average 0, gain 1.0)                          from random and all-ones starts
      resets the taps
DR-06 Bypass delay differs from the filter's    High     Eight stages, latency counted to the centre    bench ``bypass``; latency at the pins in
      and 11 taps exceed the latency limit               tap, bypass at the centre-tap offset           every run
DR-07 Snapshot before or across a swap          Medium   Next snapshot only after the swap reached the  bench ``swap_order``, ``workload``
                                                         snapshot point; average restarts
DR-08 Gains wind up on errors seven taps        Medium   Gains clamped to 0.5 .. 2.0                    bench ``clamp``
      cannot form
DR-09 Hold-buffer budget left out scan hops and High     HB1xp67 to HB4xp67 for hold repair only,       ``make check-hold-buffers`` on the routed
      output hold and used barred cells                  macros clocked ahead of their registers        database, per domain and at TT (signoff-07)
DR-10 M6 supply pins unreachable from the top   High     Minimum-width M7 supply straps every           ``signoff`` ir fed at the assumed
                                                         5.376 um, sign-off fed at the assumed          crossings, 2.66% on VDD (signoff-07);
                                                         crossings of the top's straps, 310 points a    ``make check-feed``; floorplan check of
                                                         net                                            the reserved tracks
DR-11 Pin channels missing from the area budget Medium   Channels sized from their hold buffers,        placement density map and utilization
                                                         snapshot macros outside the filter quarters    check at the first placed run
===== ========================================= ======== ============================================== ==========================================

Second review
-------------

===== ========================================= ======== ============================================== ==========================================
ID    Failing case                              Severity Fix                                            Covered by
===== ========================================= ======== ============================================== ==========================================
SR-1  Per-bin gains wind up to the clamps on    High     After each synthesis every bin's gain is       model case ``tilt_ripple``; bench
      ripple that the taps cannot form, and the          replaced by the gain the new taps give there   ``clamp``
      corrected tilt returns
SR-2  After ``presetn`` alone, a new access is  High     The clk_est side cancels a waiting access      bench ``resets``
      completed by the acknowledge of the old            when it sees the request low before
      one                                                acknowledging
SR-3  The abstract obstructs the reserved M7    High     Obstructions on reserved tracks in the layout  abstract check in ``make handoff``;
      tracks that the top needs                          only; the LEF obstructs the block's own tracks ``make check-abstract-bad``
SR-4  Adaptation and the swap marker are        Medium   Loop held while bypassed, no loop swap,        bench ``loop_hold``, ``bypass``,
      undefined while an input is bypassed               marker at both bypass transitions, spanning    ``aimed_bypass``
                                                         snapshot discarded, average restarted
===== ========================================= ======== ============================================== ==========================================

Release 1.1 review
------------------

The plan of the clip counters, made as a functional ECO on the routed 1.0
database, was reviewed in one pass from the requirements, the plan and the 1.0
interface, specification and RTL, by reading alone.

The sign-off configuration named in this table is that of commit d6a8c23,
from which release 1.1 is rebuilt.

====== ========================================= ======== ============================================== ==========================================
ID     Failing case                              Severity Fix                                            Covered by
====== ========================================= ======== ============================================== ==========================================
ECO-01 With a clearing write, software reads 3,  Medium   A write of V subtracts V from each count,      bench ``saturation`` (read, burst,
       a clip burst comes before the clear                stopping at 0, and software writes back what   write-back, read equal to the burst; a
       commits, and the clear sets the count to           it read. V is held until clk_dsp has taken     write meeting a clip in the same clk_dsp
       0, so the burst is never reported                  it, and a clip in the cycle of the             cycle) and ``registers`` (bursts
                                                          subtraction still counts                       written back); assertion ``value_held``
ECO-02 Copying the changed answer registers'     Medium   Additive edit: a new gate on each answer       sign-off ``frozen`` and ``goals`` of
       cones leaves the 1.0 read multiplexers             register input, no existing cell removed,      ``signoff/feq_clip.toml`` (run eco-02)
       dead, sweeping them fails the frozen               repair with new cells only and existing cells
       placement, and the timing ECO resizes and          locked, fill taken out only under new cells,
       moves existing cells                               goals on cells removed, resized and moved
====== ========================================= ======== ============================================== ==========================================

Release 2.0 review
------------------

The plan of release 2.0, a base-layer revision that folds the clip counters
into the RTL, moves the output registers to the east edge and adds spare
cells, was reviewed in one pass from the requirements and the whole plan, by
reading alone.

====== ========================================= ======== ============================================== ==========================================
ID     Failing case                              Severity Fix                                            Covered by
====== ========================================= ======== ============================================== ==========================================
BL-01  A middle band between ``u_fft_ram0`` and  Medium   The region is the free area east of the last   floorplan check of the output region on
       ``u_fft_ram1`` does not exist, because             macros, derived by query from the placed       the placed database; the output report
       the east macros are staggered, and typed           macro boxes and the pin spans                  (register-to-pin distance of every
       coordinates run into ``u_fft_ram0`` if                                                            channelizer pin) on the routed database
       the core moves by a row
BL-02  A 15 um reach needs about 60 groups and   Medium   A grid of about 20 um with extra groups in the spare-cell list of ``make handoff``,
       a register beside ``u_fft_ram0`` is still          east column, the farthest register reported;   checked against the layout; sign-off
       30 um from the grid; spare flops with              spare flops on their area's clock from the     ``structure``, ``constrained`` and
       their clock tied low are unclocked, and a          nearest leaf, inputs tied, in no chain; the    ``clocks`` with the listed spare cells
       metal-only change that uses one adds a             spares are counted apart and listed in the
       clock sink; the spares have no stated              sign-off configuration with their purpose
       purpose
BL-03  A write-back keeps every clip except      Medium   The interface states both cases: clips at      bench ``registers`` (write-back after
       when a count stands at 0xFFFF (its                 0xFFFF are not counted, so a write-back of     saturation with clips during it; read,
       write-back leaves 0) and when a value              0xFFFF restarts from 0; software reads again   ``rst_dsp_n`` alone, clips, stale
       read before a ``rst_dsp_n`` reset is               after a ``rst_dsp_n`` reset                    write-back, read)
       subtracted from the counts after it
====== ========================================= ======== ============================================== ==========================================

Not taken: the outline was reported as 1.571:1 from the die. The 1.6:1 rule
is held on the core (164.16 x 102.6 um), and the die adds the margins for the
pins, so the outline stays.

Release 2.1
-----------

The plan of release 2.1, a metal-only change that adds GATE_OFF and REVISION
on the spare cells of release 2.0, was reviewed in one pass from the
requirements and the whole plan, by reading alone.

The make targets and configurations named in this table are those of commit
908876c, from which release 2.1 is rebuilt. The main line holds the same
function in its own sources, with no patch or ECO stage.

====== ========================================= ======== ============================================== ==========================================
ID     Failing case                              Severity Fix                                            Covered by
====== ========================================= ======== ============================================== ==========================================
MO-01  An incremental route also moves           High     The changed nets are routed in a session of    sign-off ``frozen`` (no cell added,
       neighbouring nets and clock trunks, so             their own from the 2.0 DEF with every other    removed, resized or moved; base layers,
       the clock arrival at the FFT moves, the            net held as special wiring, and their wiring   clock tree, pins kept) and the goal of
       rerouted-net count grows and the                   is spliced into the 2.0 DEF; a figure that     32 rerouted nets; the routed timing
       unchanged paths leave the 2.0 figures              moves is explained from the change list        against signoff-12 in run gate-01
MO-02  The nearest clk_est spare flop may hang   Medium   The flop is taken among the spares on the      sign-off ``equiv`` and ``clocks`` on the
       behind the FFT or adaptation gate, so a            ungated clk_est that clocks CTRL, by query     2.1 database; the gate bench's write and
       GATE_OFF write after reset gives it no             of each clock pin's source, then by distance   read-back of GATE_OFF with the FFT idle
       edge and is lost                                                                                  and busy, and its access after each reset
MO-03  Spare cells give little hold delay, a     Medium   The reset comes from the inverted reset at     the new-path report of ``make
       new reset branch from a clk_dsp register           the D cells of the CTRL fields, after its      gate-new-paths`` (slack at SS and FF,
       misses hold, and splitting a scan hop              hold delay; the scan hop is chosen by the      slew, clock gating check); sign-off hold
       leaves one new hop without its delay               clock arrival of its ends, keeping any delay   in both modes
                                                          on the later side; every new path is reported
MO-04  With a gate forced open an idle unit      Medium   The 2.0 bench ran with each gate's enable      run forced-01 (``make forced-open``);
       gets hundreds of edges, and a register             held at 1 before the patch was written; both   the gate bench's run ``gate_compare``
       written on every edge may start the next           runs were identical, so GATE_OFF covers both   (GATE_OFF at 0, at 1 and changed in
       transform or step in another state                 gates                                          mid-transform and mid-step)
====== ========================================= ======== ============================================== ==========================================

Release 3.0
-----------

The plan of release 3.0, the 1.25 GHz grade, was reviewed in one pass from
the requirements, the whole plan, the grade's limits and the records of runs
grade-01 and signoff-18, by reading alone. The release run named below is
signoff-20, the sign-off of release 3.0 from a clean checkout.

====== ========================================= ======== ============================================== ==========================================
ID     Failing case                              Severity Fix                                            Covered by
====== ========================================= ======== ============================================== ==========================================
FG-01  Converter delay cut to the 50 ps budget   High     Each input loses the repair's cells and gets   converter window at SS, TT and FF in runs
       at FF removes 73 ps there and about 2 and          one chain between its buffer and the reset     route-03 and route-04 (hold +46.3 FF,
       3 times as much at TT and SS, so hold at           gate, held to 15 ps of hold at both corners    +71.0 TT, +116.7 SS, setup +52.6 in
       TT and SS fails                                    and then grown while setup at SS keeps 50 ps   route-04); sign-off slack in both modes
                                                          (``flow/converter_hold.tcl``)                  at every corner (signoff-20)
FG-02  The tap fix leaves FIR B's pre-add        High     The pre-add is split above bit 7 on its own;   stage-by-stage slack at placement in run
       (-22.9 ps) and two thin stages; delaying           adder levels move toward the sum stage; no     place-06; grade timing by group on the
       the FIR's leaves costs them up to 44 ps            clock leaf of the FIR or the tap bank is       routed layout (route-05); sign-off slack
                                                          moved by hand                                  (signoff-20)
FG-03  Per-phase tap copies merge in synthesis   High     Not taken: the copies (540 to 756 flops) do    place-06: taps to stage 1 at +107.0 and
       and rebuild the same fan-out tree                  not fit the area budget, and moving the        +133.1 ps at placement without copies
                                                          levels closes the group without them, so no
                                                          copy exists to count
FG-04  ``response`` and ``coefficient`` both     High     The sums and the response are added in two     every reader of a changed register with
       read ``sum``, so a move out of ``sum``             halves with registered carries, the weights    its slack in run place-05 (sum to
       sized to one miss still misses by 35 ps            decoded a stage ahead; sum to response gains   response +353.6 ps); the locked bench and
                                                          about 197 ps                                   the model tests, cycle for cycle
FG-05  Tap copies and carry-save products would  High     Every change was synthesized before it was     cells and area of each change in runs
       start the grade near 55%                           chosen; the FFT tree (+161.5 um2, no gain)     grade-02, place-04, place-05, place-06;
                                                          was left out, the engine took +10.4 um2 and    ``check-floorplan`` on the grade's
                                                          the FIR gave back 126.3 um2                    synthesized netlist in CI (53.5% in
                                                                                                         route-05)
====== ========================================= ======== ============================================== ==========================================

Release 3.1
-----------

The plan of release 3.1, clock gates for the macro clock pins of the 1.25 GHz
grade, was reviewed in one pass from the requirements, the whole plan, the
specification, the RTL, the constraints and clock scripts, the kit's macro
views and the record of signoff-20, by reading alone. The measurement that
the plan asks for first is run power-01. The gates, their enables and
assertions and the clock tree method now stand in the RTL and the flow, and
the last column names what covers each row. Runs gate-02 and power-02 and the
sign-off of release 3.1 (signoff-21) checked them on the release layout.

====== ========================================= ======== ============================================== ==========================================
ID     Failing case                              Severity Fix                                            Covered by
====== ========================================= ======== ============================================== ==========================================
PW-01  A register bank's gate closed in reset    High     A bank gate's enable is its window or its      no bank is gated, because none reaches
       gives the synchronously reset tap banks            domain's reset or GATE_OFF; its assertion      0.5 mW (power-01), so the rule stands for
       no edge, so after ``rst_dsp_n`` the old            covers every edge with load or reset; only     any later bank gate; the locked bench's
       taps stay in the filter                            macro gates may stay closed in reset           reset runs (``resets``, ``reset_taps``)
                                                                                                         pass on the gated RTL
PW-02  The clock head takes every gate on a      Medium   Divider and unit gates found by name; each     the tree method in ``flow/clock_head.tcl``
       root as the divider or a unit gate and             new gate tapped where the macro's buffer is    (divider and unit gates by name, macro
       re-taps macro pins on the ungated tree,            tapped, placed at the tap, its lead raised by  gates off the roots) and
       and a gate at the macro costs 25 ps of             its delay; read gates on clk_est               ``flow/clock_tree.tcl`` (each gate at its
       its 40 ps lead                                                                                    macro's tap, 25 ps earlier, buffer and
                                                                                                         delay cells behind it); the gated-pin
                                                                                                         check and its bypassed-gate bad copy; the
                                                                                                         per-gate report before and after (lead,
                                                                                                         macro input hold at FF, enable setup at
                                                                                                         SS), both in run gate-02; the gated
                                                                                                         macros lead by +22.1 to +33.8 ps at SS,
                                                                                                         short of the 40 ps, with the input hold
                                                                                                         at least +12.9 ps at FF
PW-03  GATE_OFF cannot cover the averager's      Medium   The averager gates open by structure from      the averager enable set by the clk_est
       clear pass, which ends before software             the clk_est reset to the end of the clear      reset and held by ``clear_start`` and
       can write, so a missed word keeps a                                                               ``clear_busy``; assertions
       stale gain                                                                                        ``avg_a_clock_open`` and
                                                                                                         ``avg_b_clock_open``; a fault copy that
                                                                                                         closes the gate of ``u_avg_a`` one cycle
                                                                                                         into the clear, which the locked bench
                                                                                                         must fail (sign-off's faults check and
                                                                                                         ``make fault-copies``); bench
                                                                                                         ``reset_gated`` and ``resets``; a copy
                                                                                                         that misses an adapted word passes
                                                                                                         ``reset_gated`` without assertions
PW-04  One shared ``snap_re`` drives all four    Medium   The read enable is split per macro, by the     the split read enable
       snapshot macros, so a per-macro window             transform's input and the word's half, with    ``u_fft.snap_re[3:0]``; assertions
       breaks the assertion or keeps 16% of               the address shared                             ``snap_read_clock_open``, one per read
       the edges open                                                                                    gate; each macro's own reads in power-01
                                                                                                         (640, 640, 512 and 512 against 2,304 of
                                                                                                         the shared enable); the locked bench
PW-05  The specification's macro powers are      Medium   Power in two parts, fixed (31.16 mW) and       power in two parts in power-01 (31.160 mW
       added whatever the activity, so the                moved by the design; the saving marked as      fixed and 42.757 mW moved in release 3.0,
       saving is placeholder clock-pin energy             resting on the views' clock-pin energy; the    about 18.45 mW saved by ten gates, goal
       and overstates what the design moves               goal set from the measured split               57.5 mW); the power of the 3.1 sign-off in
                                                                                                         the same two parts (power-02: 31.160 mW
                                                                                                         fixed and the rest moved)
====== ========================================= ======== ============================================== ==========================================

