cts-01: clock trees from the head
=================================

The trees were built on the placement of place-03 with ``make final
BUILD=build/layout/main5 THREADS=8`` at commit 763689f, in the order of
``flow/clock_head.tcl`` and ``flow/clock_tree.tcl``. The clock muxes and the
divider gate, found by their masters, stand at the clock pins. The clk_dsp and
pclk registers hang behind root buffers, the first beside the divider gate,
and the FFT and adaptation gates stand beside it too. Clock wires are
estimated on M5, each register net gets a tree of BUFx12f, BUFx16f and BUFx24
(LVT) within 40 ps of skew, the trunks take a rule of double width and
spacing, the trees are balanced at the head, and the macro clock pins go back
on once the trees stand. Arrivals below are the mean, least and greatest of
the register clock pins (a sample of 400), in ps, macros aside.

Results
-------

============ ======= ================= ================= ==========================
Tree         Sinks   Slow              Fast              After clk_dsp (slow, fast)
============ ======= ================= ================= ==========================
clk_dsp      3,904   239.2 (235-242)   144.5 (143-148)
clk_est      507     254.5 (246-257)   150.9 (146-153)   +15.3, +6.4
FFT gate     1,068   272.5 (271-274)   166.5 (165-168)   +33.3, +22.0
adapt gate   1,001   257.1 (256-259)   149.3 (148-151)   +17.9, +4.8
pclk         85      253.2 (247-254)   152.4 (149-153)   +14.0, +7.9
============ ======= ================= ================= ==========================

Insertion delay is at most 274 ps at the slow corner, against 350 ps on
clk_dsp and 420 ps on clk_est, and every clk_est tree comes 4 to 34 ps after
clk_dsp at both corners. The pclk tree is held in the same window, since
scan_clk drives every tree in scan shift (route-01 tells why). The twelve
macro clock pins come 31 to 46 ps ahead of their tree's mean at the slow
corner and 19 to 29 ps ahead at the fast one.

After the trees, with the constraints read again, the repair found no setup
miss and padded hold with 631 delay cells (47.8 um2, 0.71% of the cell area).

=============== ========= ======== ========
Clock           Setup     Hold SS  Hold FF
=============== ========= ======== ========
clk_dsp         +55.9     +27.1    +10.0
clk_est         +112.6    +26.2    +10.0
pclk            +4,269.8  +33.2    +10.1
scan_clk        +4,572.4  +27.1    +10.0
=============== ========= ======== ========

How the trees took their form
-----------------------------

A first trial with the tree builder's own choices from the clock sources put
the divider gate 127 ps deep into the clk_dsp tree, which is not the planned
head, so the trunks are split at the head and each net gets its own tree.

With each macro clock pin wired straight onto a trunk net of its tree, the
registers below those nets came up to 40 ps late (clk_dsp 231 to 280 ps
against a mean of 239) and the snapshot read clocks 93 to 147 ps late. Each
macro pin then got a buffer of its own at a tree net; the far macros, 60 to
130 um from any early net of their tree, still came 80 ps early to 40 ps
late, since their long wires took 50 to 155 ps. The last form taps each
buffer on an early net near the pin, builds the wire to the pin as a tree of
its own, and adds delay cells in front until the pin comes 40 ps ahead of the
mean.

The balance first ran before the trunk rule, which sped the long trunk of the
FFT tree by about 20 ps afterwards and left that tree 0.3 ps after clk_dsp at
global routing. The rule now comes first, and the balance runs again once the
macros hang on the trees.

Open
----

- Skew and insertion here are the flow's estimate on placement parasitics; the
  project's clock script and sign-off measure them on the routed layout.
