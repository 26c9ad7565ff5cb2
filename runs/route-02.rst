route-02: closure layout with measured macro derates, hold on built trees and decap
===================================================================================

The layout was rebuilt from synthesis with ``make eco`` in the work tree at
commit 4a711c2, on 8 layout threads, after four changes at their causes:

- the constraints derate the macros by the kit's corner spread (1.63 late at
  SS, 0.66 early at FF, setup and hold times scaled alike) in place of a flat
  10%, so synthesis ran again (41,207 cells);
- placement repairs setup alone (``flow/place_repair.tcl``), so no buffer
  answers ideal-clock skew and hold is first repaired on the built trees;
- decap cells are placed by the drop map before detailed routing
  (``flow/decap.tcl``);
- global routing no longer puts a fixed delay cell at the first flop of each
  scan input, since the ECO stage now sees extracted parasitics (eco-01).

The stage reports are the flow's own, on estimated and global-route
parasitics. The routed figures are in eco-01 and signoff-07.

Results
-------

===================== ================ ================ ================ ================
Figure                Before           place-04         cts-02           Global route
===================== ================ ================ ================ ================
clk_dsp setup WNS     +71.6, +55.9,    +49.6            +33.2            +69.6
                      +54.4
clk_est setup WNS     +127.5, +112.6,  +31.7            +144.0           +146.6
                      +127.8
Hold WNS, SS and FF   +26.2, +10       not repaired     +19.6, +10.0     +31.9, +10.1
                                       (-17.8 ideal)
Cells                 44,751 routed    43,389           44,372           44,844
Cell area (um2)       6,795.8          6,623.3          6,749.9          6,782.9
Delay cells           1,070, and 325   0                738 (0.78%)      1,226 (1.25%)
                      plain buffers
Overflow              0                                                  0
===================== ================ ================ ================ ================

The column Before gives place-03, cts-01 and route-01 in that order.

The placement WNS of clk_est fell from +127.5 to +31.7 ps because the
averager's read-modify-write, macro output to macro input in one clk_est
cycle, now carries the macro's late derate of 1.63 on its 218 ps clock to
output. It recovers once the trees stand and the routes replace the
placement estimate.

Detailed routing ended with 0 violations after 5 iterations (62, 27, then 0).
Before it, ``flow/decap.tcl`` placed 18,638 decap cells of 3,365.4 um2 with
120.0 pF, guided by the drop map of the typical activity. The target is the
capacitance that the workload switches in one clk_dsp cycle (66 mW at 0.7 V
and 1.125 GHz is about 120 pF). Each DECAPxN cell is counted at 2N gate
fingers of 0.62 fF, the input capacitance of an INVx1 finger at TT, so the
figure is an estimate. The decap takes about half of the room left after
global routing (7,017 um2 of 16,842.8 um2 of core), and fill takes the rest.
The stage reports and the project's checks count decap apart from the logic,
like fill: the cell count, the hold-buffer share, the SLVT share and the
utilization are those of the logic cells alone.

Not checked here: the decap capacitance is not measured by any tool, and the
drop map that placed it runs on the default activity, not the workload's.
