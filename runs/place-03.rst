place-03: placement at eleven taps
==================================

The netlist of synth-02 went through the floorplan, the scan swap, global
placement, the scan stitch and placement with timing repair on the core of
164.16 x 102.6 um, with ``make place BUILD=build/layout/main THREADS=8`` at
commit 763689f. Slack is at the slow corner with ideal clocks and placement
parasitics.

Results
-------

=============== ============= ========================================
Figure          Value         Worst unit
=============== ============= ========================================
clk_dsp WNS     +71.6 ps      ``u_fir_b`` (tap bank to correction term)
clk_est WNS     +127.5 ps     ``u_fft``
pclk WNS        +4,304.7 ps   ``u_apb``
scan_clk WNS    +4,630.1 ps
TNS, any clock  0
Hold WNS        +2.8 ps       ideal clocks, before the tree
Cells           43,437        6,641.5 um2
Utilization     57.5%         of 16,842.8 um2, macros included
SLVT            6.5% of cells
=============== ============= ========================================

The first placement on the core of 377 rows, before the macro pins were
brought onto their tracks and the scan chains stitched, gave +144.7 ps on clk_dsp and +52.5 ps on clk_est
(58.5% full). The snapshot pairs then stood back to back with their pins
outward, and global routing of that layout left one overflow (route-01).

Estimation logic against the floorplan
--------------------------------------

The mean place of each unit's registers, in um from the die's lower left
corner:

============== ============== ==========================================
Unit           Mean (x, y)    Beside
============== ============== ==========================================
``u_fft``      (138.6, 53.2)  between the FFT and average macros
``u_avg``      (125.5, 47.2)  between ``u_avg_a`` and ``u_avg_b``
``u_adapt``    (84.2, 56.0)   middle band, between the snapshot pairs
``u_est_ctrl`` (75.0, 33.6)   ``u_apb`` (75.2, 16.4), west of ``u_snap_b0``
============== ============== ==========================================

The FFT and the averager sit between the east macros, as planned.
``u_est_ctrl`` holds the register file and the shadow tap banks, whose outputs
go west to the tap banks of the filters and whose inputs come from the APB
slave at the south edge, so the placer's spot between those follows its data.
``u_adapt`` reads and writes the average macros, about 40 um to its east, and
its worst path (+142.7 ps) is inside the engine, not to the macros. Neither
unit has a path or a congested area that a region would relieve (the tightest
global-route cell is 88% full, far from both), so no region guide was added.
