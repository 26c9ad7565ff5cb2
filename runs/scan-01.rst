scan-01: scan chains stitched at eleven taps
============================================

This run took the eleven-tap netlist through the floorplan and placement with
the chains stitched after global placement (``flow/scan_stitch.tcl``), and then
through the rest of ``make ci THREADS=4`` at commit 4c5725d. Slack is at the slow
corner with ideal clocks and placement parasitics, and hold says little before
the clock tree.

Chains
------

The placed design holds 6,559 scan flops: 3,902 on clk_dsp, 2,575 on clk_est
(the FFT and adaptation gates included) and 82 on pclk. Shared by flop count,
clk_dsp takes 10 chains and clk_est 6, and pclk's share (0.2 of a chain) rounds
to none. Each chain runs up the west half of a strip of its domain and back
down the east half, so both its ends lie near the scan pins at the south edge.

====== ========================= ======= =============== =========== =============
Chains Domains                   Flops   Lockup latches  Wire (um)   Longest hop
====== ========================= ======= =============== =========== =============
1      clk_est, pclk, clk_est    511     2               950         36.3 um
5      clk_est                   429-430 0               579-696     41.3 um
10     clk_dsp                   390-391 0               543-772     65.0 um
====== ========================= ======= =============== =========== =============

The two hops between domains (clk_est to pclk and back) each have a DLLx1
lockup latch on the source clock. No chain and no latch takes its input from a
synchronizer first stage. The placer's timing-driven repair had already built
the scan_en tree before stitching: 351 buffers and inverters, fanout 40 at
most.

First attempt
-------------

The first stitch put the pclk flops at the head of a clk_dsp chain, behind one
lockup latch. The placement report then showed one failing endpoint:

.. code-block:: text

   Startpoint: scan_lockup_15_82 (negative level-sensitive latch clocked by pclk)
   Endpoint: u_fir_b.chan_data[33]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_dsp)
   [WARNING STA-1010] clocks clk_dsp and pclk have no common period in reach.
           -91.3   slack (VIOLATED)

The constraints relate pclk to clk_est only (the APB handshake, bounded both
ways), so any scan hop between pclk and clk_dsp is timed on unrelated periods.
The functional constraints also time the scan inputs against clk_dsp, and the
scan enable held at 0 does not stop the timer from checking a scan input pin,
so a pclk flop at the head of a chain would fail there too. The pclk flops now
sit inside a clk_est chain, between two lockup latches, and no constraint was
changed. With the functional constraints, the worst paths through the latches
then had 333.9 ps (into a latch) and 1,699.6 ps (out of one, under the
clk_est to pclk bound) to spare.

Results
-------

=================== ==================== ================= ==================
Figure              Not stitched         First attempt     scan-01
=================== ==================== ================= ==================
clk_dsp WNS         +144.7 ps            -91.3 ps          +81.4 ps
clk_est WNS         +52.5 ps             +116.0 ps         +167.3 ps
pclk WNS            +4,297.5 ps          +4,298.1 ps       +4,294.6 ps
scan_clk WNS        +5,761.3 ps          +4,631.6 ps       +4,634.6 ps
Hold WNS            +12.3 ps             n/a               +2.5 ps
Cells               43,566               n/a               43,476
Cell area           6,654.4 um2          n/a               6,642.9 um2
Utilization         58.5%                n/a               58.4%
=================== ==================== ================= ==================

The clk_dsp slack moved with the placement that stitching redoes, not along a
scan path. The scan_clk slack is set by the scan outputs against their 3.0 ns
budget.

Checks
------

=============================== ========================================================
Check                           Result
=============================== ========================================================
``make place``                  placement gate clean
Equivalence check               EQUIVALENT (scan_en held at 0, scan_out taken off)
``make early``                  SIGNOFF PARTIAL, all 5 of its checks passed
``make check-floorplan``        every item passed, the six chain items among them
``make check-chains-bad``       the six chain items failed on the bad chains, as they must
``make scan-shift``             16 chains shifted, 1 s a run; the wrong length and the
                                bypassed flop both failed, as they must
``make cts``, then the shift     16 chains shifted through the netlist with clock
simulation                      trees, at commit ca9115b
=============================== ========================================================

``make ci`` passed in 3 min 8 s with synthesis already built. The shift
simulation took about 1 s of simulation for each of its three runs. A sign-off
crossings run on this placed layout passed in both modes, and its structure
check listed the two lockup latches as allowed.

Open
----

- The shift simulation is functional, with zero wire delay, so it says nothing
  of shift hold. Shift hold across the lockup latches and within each domain
  is not known until the routed database is timed.
- The structure check on this layout failed on three unread inputs
  (``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_penable``), which the scan work does not touch.
