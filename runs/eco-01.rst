eco-01: extraction in the flow and the ECO stage on the routed database
=======================================================================

The flow's own timing used to end at global routing, so sign-off was the first
step to see extracted parasitics. In route-01 that left a hold miss on the
scan inputs, which global-route parasitics read 21 ps slower than extraction
did (+10 ps in the flow, -11.5 ps at sign-off), and a fixed HB1xp67 at the
first flop of every scan input closed it. The flow now extracts the routed
database with the kit's rules and times both modes at SS, TT and FF, each
mode and corner in a session of its own (``flow/report_routed.tcl``). The ECO
stage (``flow/eco.tcl``, ``make eco``) then reads the routed database and its
extraction with both corners and the flow's constraints, and repairs what
fails: setup, then hold with the delay cells alone, then slew and load limits,
in rounds that each legalize the new cells around the others, route their
nets again and extract again. A database that meets everything passes
unchanged. The fixed scan-input delay cells were taken out of
``flow/global_route.tcl`` in the same change.

First round
-----------

On the layout of route-02 the per-corner report found no miss (worst hold
+0.6 ps func FF, +2.7 ps shift FF), but the ECO's session, with both corners
and both modes in the flow's merged constraints, read -4.0 ps at
``u_fft.u_power.hold_im[15]/SI``, the first flop of a chain behind
``scan_in``. With several corners in one session the divided clock takes the
slow corner's latency up to the divider at the fast corner too, which makes
hold into clk_est look worse than sign-off sees it. The ECO repaired it::

    before  hold       -4.0 ps at u_fft.u_power.hold_im[15]$_DFFE_PP_/SI
    Fill cells removed: 69711
    Round 1: 36 new or resized cells, 72 nets routed again
    round 1 hold        7.1 ps at u_fir_b.g_phase_product[1].u_product.g_out[0].g_held.held[18]$_DFF_P_/SI

Sign-off on that database (signoff-06) failed the slew limit at SS on four
pins, the worst ``hold4406/Y`` at 0.404 ns against 0.32 ns. The ECO session
had no dont-use list of its own, so its hold repair turned existing BUFx2
hold buffers on long wires near the scan pins into HB1xp67, and a new cell
has no wire until it is routed, so the session could not see the slew. The
ECO now sets the flow's dont-use list, repairs slew and load after hold, and
judges each round only after routing and extracting it again (commit
4a711c2). The same round then gave 23 HB1xp67 and 4 BUFx2 (the four long
wires), resized 9 port and scan-input buffers to HB1xp67, routed 72 nets
again with 0 violations, and left no pin over a limit.

Scan-input delay cells
----------------------

Without the fixed delay cells the scan-input paths meet hold on extracted
parasitics at every corner. The worst of them, in shift mode (ps):

=========== ========= ========= =========
Database    SS        TT        FF
=========== ========= ========= =========
route-02    +54.6     +21.8     +2.7
after ECO   +60.4     +30.9     +13.8
=========== ========= ========= =========

The one path that the merged constraints read as failing got its repair from
the ECO, so the scan inputs now get delay cells only where extraction shows a
need, in place of the 16 fixed ones.

Flow against sign-off
---------------------

Worst slack of all clocks, from the flow's routed report after the ECO and
from sign-off on the same database (signoff-07), in ps:

====== ====== =========== =========== ========== ==========
Mode   Corner Setup, flow Setup,      Hold, flow Hold,
                          sign-off               sign-off
====== ====== =========== =========== ========== ==========
func   SS     +95.4       +101.0      +30.1      +30.5
func   TT     +249.6      +251.2      +15.7      +15.8
func   FF     +324.7      +325.8      +8.1       +8.1
shift  SS     +4561.9     +4566.5     +30.1      +30.5
shift  TT     +4610.9     +4610.1     +15.7      +15.8
shift  FF     +4631.2     +4630.1     +7.4       +8.1
====== ====== =========== =========== ========== ==========

One difference exceeds 5 ps: setup in func at SS, 5.6 ps, on the synchronized
reset's fan-out to the converter input registers (``u_fir_a.sample``). The
flow's session gives +101.1 ps on the same database when it reads sign-off's
SPEF in place of its own, so the whole difference is in extraction: sign-off
sets its own via resistances (8.2 to 17.2 ohm a cut) before it extracts, and
the router's extraction reads about 2% more wire capacitance on the long
nets. The flow is the pessimistic side at SS.

Not checked: the ECO's merged constraints and sign-off's per-corner modes
differ on the divided clock at FF, as above, so the ECO can repair a hold miss
that sign-off does not see, never the reverse on the cases seen here.
