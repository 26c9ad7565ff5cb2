spare-03: pclk spare flops on the release 3.1 layout
====================================================

No spare flop of the 3.0 layout hung on pclk, because the 84 pclk registers
never hold a majority of a group's 24 nearest registers. A metal change on
the APB side would have had to move a clk_dsp or clk_est spare flop to a pclk
leaf and add a clock sink. ``flow/spare_clocks.tcl`` now gives the group
nearest each pclk register a pclk ``flop1``, after the scan stitch has placed
its new cells, and ``scripts/check_spares.tcl`` fails when a pclk register
lies more than 20 um from a pclk spare flop.

Both layouts were built from commit db639f4 (the macro clock gates) with
``make eco``, the second with the change on top, on 3 layout threads. Their
synthesis and floorplan are byte-identical.

A first try took the pclk groups in the same step as the vote, before the
stitch's incremental placement. The changed clock nets moved that placement,
and ``u_snapshot.snap_a_wdata[62]``, in the pin channel between
``u_snap_a0`` and ``u_snap_a1``, ended 20.17 um from its nearest group, so
check-spares failed the reach. Taking the pclk groups after that placement
left the register at 19.04 um.

======================================== ================ ================
Figure                                   db639f4          spare-03
======================================== ================ ================
Spare flops clk_dsp, clk_est, pclk       54, 50, 0        52, 50, 2
Groups with a pclk flop                  none             c3r0, c4r0
Farthest pclk register from a pclk flop  none             15.28 um
Farthest register from a group           18.98 um         19.04 um
Setup func SS, hold func FF (routed)     +26.3, +8.6 ps   +59.7, +8.7 ps
Insertion clk_dsp, clk_est SS            245.1, 284.4 ps  281.3, 317.0 ps
Skew clk_dsp, clk_est SS                 38.9, 52.4 ps    35.2, 76.2 ps
Crossing skew SS, FF                     39.6, 33.0 ps    32.9, 18.4 ps
======================================== ================ ================

The clock figures are those of ``make check-clocks``. The trees came out
about 35 ps later on every domain. The balance at the head ran seven rounds in
place of two, delaying clk_dsp each time the FFT tree ran past the 35 ps
window and then the other trees after it, and the clk_est skew at SS rose to
76.2 ps against the 80 ps limit. The cause was in the tree stage, not in the spare flops: with the new
placement no buffered tree net came early enough for the six clk_est macro
gates, which were then tapped on the divider gate's own output and slowed
every clk_est tree. Commit 6b9cbfa taps a macro gate only on a buffered net
(run gate-02). The release layout, commit 04a5eab built on 8 threads, keeps
the spare figures of this record and gives 246.3 and 276.9 ps of insertion and
34.5 and 45.3 ps of skew at SS in ``make check-clocks``.

``make check-spares``, ``make check-spares-bad`` (with the new case
``tests/cases/bad_spare_pclk.tcl``, which must fail the pclk reach alone),
``make check-spare-stages-bad``, ``make check-dropin`` and ``make
check-dropin-bad`` passed on spare-03. The same check-spares fails the
db639f4 layout on the pclk reach alone. Sign-off was not run on spare-03.
