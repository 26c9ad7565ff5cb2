spare-01, spare-02: spare cells on the release 2.0 layout
==========================================================

Both layouts were built from synthesis with ``make eco`` in the work tree on 4
layout threads (``LAYOUT_THREADS=4``), so they compare with each other and
with a build of the branch point (commit ec938e4, no spare cells) made the
same way, not with the 8-thread runs of release 1.0.

spare-01 (commit 14d6e8e) placed 37 groups of 13 spare cells after the grid,
clocked their 74 flops after global placement and kept every spare cell
through each stage: the flow's own check after placement, the trees, global
routing, decap and the ECO found all 481 in place. The trees were built with
the spare flops as sinks and the tree builder did not stop. Routed timing was
clean except for hold in scan shift at FF:

.. code-block:: text

   shift  FF     scan_clk                   hold       -1.8       14  u_apb.u_cdc.held_wdata[5]$_DFFE_PP_/D

The failing paths run from ``apb_pwdata`` to the pclk registers that hold the
APB access. Scan shift times every input against scan_clk at the mean arrival
of all registers, and the pclk registers come about 35 ps after that mean at
FF, since the balance holds the pclk tree behind clk_dsp. The flow's merged
constraints time the APB inputs against pclk alone, so hold repair never saw
these paths, and the ECO stage, which reads the same constraints, found
nothing to repair. The build of the branch point met the same paths by only
0.9 ps, so the margin was thin before the spare cells and the new trees took
it. spare-02 (commit 21cc5d4) adds a minimum input delay on the APB inputs
against scan_clk at the same mean to the flow's constraints, as it already
does for ``scan_in`` against clk_dsp, and hold repair then buffers them.

===================================== =============== =============== ===============
Figure                                Branch point    spare-01        spare-02
===================================== =============== =============== ===============
Spare cells                           none            481, 65.3 um2   481, 65.3 um2
Setup, func SS (flow's routed timing) +57.6 ps        +75.9 ps        +46.0 ps
Hold, func FF                         +7.9 ps         +4.5 ps         +7.9 ps
Hold, shift FF                        +0.9 ps         -1.8 ps (14)    +7.9 ps
Hold, TT (func, shift)                +15.8, +11.0    +15.4, +7.5     +17.1, +17.1
Cells at global route, without spares 45,898          45,631          45,637
Delay cells at global route           1,326 (1.34%)   1,346 (1.35%)   1,359 (1.38%)
===================================== =============== =============== ===============

On spare-02 the sign-off command ran every timing, layout, decks and logic
check (``--only timing,layout,decks,logic``): 21 passed, frozen and antenna
had nothing to judge. The project's checks passed on the same database:

================================ ================== =========================
Figure                           Limit              spare-02
================================ ================== =========================
Setup, worst of all clocks       met                +41.6 ps (func SS, sign-off)
Hold, every corner and mode      met                +7.2 ps FF, +16.6 ps TT,
                                                    +29.2 ps SS (sign-off)
Hold at TT, own script           met                +16.6 ps
Insertion delay clk_dsp, clk_est 350 ps, 420 ps     253.7 ps, 286.5 ps (SS)
Skew within each domain          80 ps              58.9 ps (clk_est SS)
Skew across clk_dsp, clk_est     80 ps              37.1 ps (SS)
Port register skew               5% or 30 ps        29.2 ps (sign-off)
Hold buffers                     8% of cell area    1.46%
SLVT share                       35% of cells       4.0%
Starting utilization             54%                54.1% (53.8% by the
                                                    floorplan check)
Final utilization, spares apart                     59.0%, spares 0.4%
Static IR drop                   3%                 2.66%
Routing, DRC, LVS                clean              0 violations
Power, workload at TT                               66.2 mW
================================ ================== =========================

On the same database ``make checks``, ``make checks-bad``, ``make handoff``
(with ``check-spares``), ``make check-spares-bad`` and ``make
scan-shift-final`` passed, and the CI targets on the placed layout passed:
equivalence of the placed netlist, the early sign-off, the placement gate and
its broken layout, the floorplan check, the scan shift and every bad chain
description and database, the feed points and the four-state simulation.
Earlier, on the placed layout of spare-01, the sign-off groups structure,
equiv, rtl, crossings and gatesim had passed with the spare cells
(``--only structure,equiv,rtl,crossings,gatesim``). A first try there had
failed every one of them because the tie net and the tie cell of a group had
the same name, which the netlist reader refuses, so the net is now
``spare_GROUP_low``. The floorplan built again at commit ac9dd86 gave the
same database byte for byte.

Not run on spare-02: the bench, coverage and mutants (no RTL changed),
gatesim on the routed netlist, and the lock, goals and record checks.

Sign-off's own size figures (``cell_area_um2`` 6,967.5, ``placed_cells``
46,118, ``utilisation_pct`` 60.0) count the spare cells with the design's,
since the command has no setting that sets named cells apart. No check or goal
of the configuration rests on them, and the project's own figures above count
the spares apart.

The worst hold at FF in sign-off, +7.2 ps on a write address of ``u_snap_a0``
(a macro path, so an estimate), is below the +8.1 ps of release 1.0. Whether
release 2.0 comes back to that margin is left to its closure.
