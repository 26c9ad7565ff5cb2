gate-02: the ten macro clock gates on the tree, before and after
===============================================================

Release 3.1 puts a clock gate in front of ten macro clock pins. The clock head
now finds the divider and the unit gates by instance name and takes each macro
gate off its root, and the tree stage taps each gate where its macro's buffer
would be tapped, with a target 25 ps earlier, places it at the tap and keeps
the macro's buffer and delay cells behind it. Three layouts were built with
``make eco`` on 8 threads:

- g1, commit db639f4 (gates, no pclk spare flop);
- g2, commit 04a5eab without 6b9cbfa (the pclk spare flops);
- g3, commit 04a5eab, which is the release layout.

The before column is the release 3.0 database rebuilt from 54efb0f, whose
final DEF has the sha256 of signoff-20 (7525d2ac). Every figure comes from
``make gate-report`` on the routed database with the ECO's parasitics, one
corner a session.

Cause and fix
-------------

In g2 the six clk_est gates were tapped at 73.1 ps, on the divider gate's own
output, because no buffered net came 65 ps before their target::

    Macro gate u_avg_a.u_cg.u_icg tapped at 73.1 ps for u_avg_a.u_ram/clk
    Tree balance round 0: clk_est_trunk3103 51.6 ps after clk_dsp
    Tree balance round 0: _07192_ 68.4 ps after clk_dsp

Six gate inputs and their wires on the weak divider output slowed every
clk_est tree by about 30 ps. The balance then delayed clk_dsp three times to
follow, and ran seven rounds. ``make check-clocks`` gave insertion of 281.3 and
317.0 ps and a clk_est skew of 76.2 ps at SS, against the 80 ps limit. The tree
stage now taps a macro gate only on a net that a tree buffer drives and, where
none comes early enough, on the earliest of those. In g3 the gates sit at
128.7 ps on the clk_est root and 101.9 ps on a clk_dsp tree net, and the
balance settled in three rounds.

Results
-------

======================================== ============ ============ ============
Figure (ps)                              3.0          g2           g3
======================================== ============ ============ ============
Setup func SS, hold func FF (routed)     +67.2, +8.4  +59.7, +8.7  +65.6, +8.8
Insertion clk_dsp, clk_est SS            250.8, 298.8              252.6, 279.8
Skew clk_dsp, clk_est SS                 48.4, 69.0   35.2, 76.2   38.3, 48.3
Crossing skew SS, FF                     41.4, 30.1   32.9, 18.4   28.8, 20.0
clk_est after clk_dsp SS                 +28.7                     +18.6
======================================== ============ ============ ============

The g2 clock figures are those of ``make check-clocks``, which extracts its own
parasitics and reads 1 to 5 ps below the gate report.

============================ ======================= ======================= =====================
Macro pin                    Lead SS, 3.0 and g3     Lead FF, 3.0 and g3     Input hold FF, 3.0
                                                                             and g3
============================ ======================= ======================= =====================
u_snap_a0 write              +43.4, +32.5            +24.7, +23.5            +12.1, +20.8
u_snap_a1 write              +43.2, +30.2            +24.6, +21.9            +12.9, +19.6
u_snap_b0 write              +28.9, +33.8            +16.2, +24.2            +24.6, +21.3
u_snap_b1 write              +44.4, +29.1            +25.5, +21.3            +23.1, +18.7
u_snap_a0 read               +39.0, +26.9            +23.7, +20.3            +59.3, +43.1
u_snap_a1 read               +41.3, +24.3            +25.4, +18.8            +60.1, +39.8
u_snap_b0 read               +38.5, +31.8            +23.4, +23.5            +62.0, +35.3
u_snap_b1 read               +38.4, +30.2            +23.4, +22.5            +61.6, +44.9
u_avg_a                      +43.0, +22.1            +28.2, +17.0            +22.6, +23.0
u_avg_b                      +41.8, +27.0            +27.2, +20.4            +25.7, +23.8
u_fft_ram0 (FFT gate)        +33.9, +45.2            +21.9, +28.0            +18.6, +23.7
u_fft_ram1 (FFT gate)        +35.0, +46.7            +22.7, +29.0            +20.7, +12.9
============================ ======================= ======================= =====================

Each gate's enable meets its clock gating check with +462 to +473 ps of setup
at SS on clk_dsp and +1,214 to +1,242 ps on clk_est, and +115 to +128 ps of
hold at FF. The enables come straight from their registers
(``u_snapshot.lower_open``, ``upper_open``, ``u_fft.snap_read_open``,
``u_avg.avg_a_open``, ``avg_b_open``).

The gated-pin check passes all twelve pins on g3, the ten gated ones through
two cells behind their gates, and fails the copy with the ``u_snap_a0`` write
clock re-tapped on the gate's own clock net, on that pin alone::

    PASS u_avg_a.u_ram/clk       behind u_avg_a.u_cg.u_icg through 2 cells, gate on clk_est through 2 cells, test enable scan_en
    FAIL u_snap_a0.u_ram/wclk    pin driven by u_clocks.u_dsp_mux.u_mux/Y, not its gate; gate drives 0 loads

What is not met
---------------

The gated macros do not keep the 40 ps lead of the plan. At SS their leads are
+22.1 to +33.8 ps, against +28.9 to +44.4 ps in release 3.0. The clk_est gates
stand on the earliest buffered net, at the head on the west edge, and the
gate, the macro buffer and the long wire east to the macros take about 90 ps,
so the tap cannot come early enough. The lead matters for the hold at the
macro inputs, which the hold repair meets: it is at least +18.7 ps at FF on the
gated pins, against at least +12.1 ps in release 3.0, and the ECO's hold at
FF is +8.8 ps on the whole block. A buffered net at the head ahead of the
clk_est trunk buffer, kept for the macro gates alone, would bring the lead
back. It was not tried.
