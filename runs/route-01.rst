route-01: global and detailed routing to GDS
============================================

The layout of cts-01 was routed with ``make final BUILD=build/layout/main5
THREADS=8`` at commit 763689f: global routing with repair in
``flow/global_route.tcl`` (slew and load, then setup, then hold with the
delay cells, then a delay cell at the first flop of each scan input),
detailed routing, fill cells in every row gap, the final database and DEF,
and the GDS with the macros' empty layouts allowed. ``runs/route-01.png``
shows the routed layout.

Results
-------

=================== =========== ============ ===================================
Figure              CTS         Global route Detailed route (signoff-02)
=================== =========== ============ ===================================
clk_dsp setup WNS   +55.9 ps    +54.4 ps     see signoff-02
clk_est setup WNS   +112.6 ps   +127.8 ps
TNS, any clock      0           0
Hold WNS, SS / FF   +26.2 / +10 +30.9 / +10
Overflow                        0            router violations 0
Cells               44,315      44,751
Cell area (um2)     6,765.8     6,795.8      58.4% with macros
Delay cells         631         1,070        77.5 um2, 1.14% of the cell area
=================== =========== ============ ===================================

The delay cells are HB1xp67 (549), HB2xp67 (189), HB3xp67 (151) and HB4xp67
(181). Wire length is 247,013 um with 415,040 vias. The tightest global-route
cell, beside the channel of ``u_snap_a1``, is 87% of what detailed routing
can fill. The flow's figures are on estimated and global-route parasitics;
the routed figures are sign-off's, from extracted parasitics.

Run time
--------

============================ =========
Step                         Seconds
============================ =========
global placement             6
placement timing repair      5
clock trees and repair       23
global route and repair      7
detailed route               4
fill cells                   1
final database and report    3
GDS                          6
============================ =========

From the netlist to GDS the flow takes about 80 s on 8 threads.

Decisive runs
-------------

**Macro pins off their tracks.** On the first core (377 rows, core bottom at
1.08 um) global routing stopped with DRT-0073: 1,164 macro pins had no access
point. The M4 pins of every macro lie 0.012 um above a multiple of 0.048 um
from the macro origin, and neither core edge put them on the M4 tracks. The
outline was redrawn as synth-02 describes, with the north macros flipped.

**One overflow at the snapshot pair.** With the snapshot macros of an input
back to back and their pins outward, global routing left one overflow on M6
at (82.65, 94.62) um, beside ``u_snap_a0``::

    violation type: Horizontal congestion
        srcs: net:_08043_ net:_08046_
        comment: capacity:1 usage:2 congestion:1

Both nets carry one write data bit to both macros of the pair, so every shared
write bit had to cross one of the two macros. The pairs now face each other
across one channel of 10 um, which holds both macros' pins: global routing has
no overflow and its tightest cell fell from 94% to under 90%.

**Abutting macros.** The first detailed route ended with three spacing
violations on M1 to M3 along x = 109.88 um, where ``u_avg_b`` abutted
``u_snap_b1``. A micron now stands between them, and the route is clean.

**Short pclk tree in scan shift.** The first sign-off (signoff-01) missed hold
in shift mode by 121 ps from ``u_apb.u_cdc.request`` to its synchronizer: the
pclk tree reached its registers at 126 ps and the clk_est tree at 326 ps,
which one scan_clk drives in that mode. The pclk registers now hang behind a
root buffer, and the balance holds them in the window of the clk_est trees.
The flow did not see the path at all, since clk_est stops scan_clk at the
divider gate. Once the trees stand, the flow constraints now put a second
clock, scan_clk_est, on that gate, and the last miss on this path (-5.9 ps at
FF in signoff-02's third run) went.

**Scan inputs at their first flops.** The scan inputs are timed against
clk_dsp in the functional mode and reach first flops on the latest clk_est
tree over long wires. With that hold checked in the flow too, sign-off still
found -11.5 ps at FF from ``scan_in[5]``, where the flow had +10: the global
routes read that wire 21 ps slower than extraction. A hold margin of 20 ps in
place of 10 took 5,581 delay cells (4.86% of the cell area, against 1,030), so
each scan input instead gets one HB1xp67 at its first flop, 16 cells in all.

Open
----

- The placement step's own repair pads hold with ideal clocks and plain
  buffers (325 in this run), ahead of the trees.
- Timing after detailed routing is taken from sign-off only; the flow's own
  report stops at global routing.
