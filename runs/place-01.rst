place-01 and place-02: first floorplan and placement
====================================================

Both runs took the netlist of synth-01 through the floorplan (core from
synth-01, macros, taps, grid, reserved M7 tracks, scan swap) and placement with
timing repair, with ``make place THREADS=6``. Slack is at the slow corner with
ideal clocks and placement parasitics, under 5% derates and the setup
uncertainties. Hold is the worst of both corners, also before the clock tree,
and says little yet.

In place-01 each pin group was placed in order and kept together. The placer
then put the converter groups at the far ends of their west regions and the
channelizer groups at the ends of theirs, so the filters reached 40 pins
bunched within a few microns at the die corners. place-02 lets the pins take
any place within their edge regions, and gained 39 ps on clk_dsp.

Results
-------

=============== ================== ==================
Figure          place-01           place-02
=============== ================== ==================
clk_dsp WNS     +105.7 ps          +144.3 ps
clk_est WNS     +77.1 ps           +111.1 ps
pclk WNS        +4,294.4 ps        +4,289.3 ps
scan_clk WNS    +5,828.4 ps        +5,941.7 ps
TNS, any clock  0                  0
Hold WNS        +13.0 ps           +12.7 ps
Cells           34,338             34,275
Cell area       5,213.2 um2        5,208.6 um2
Utilization     58.4%              58.4%
SLVT            4.4% of cells      5.0% of cells
=============== ================== ==================

Worst paths of place-02, by clock and unit:

=========== ============================================================ ==========
Clock       Path                                                         Slack
=========== ============================================================ ==========
clk_dsp     ``u_fir_b.sample[0]`` to ``u_fir_b.pair[75]`` (pre-add)      +144.3 ps
clk_dsp     ``u_fir_a.sample[10]`` to ``u_fir_a.pair[86]`` (pre-add)     +150.2 ps
clk_dsp     FIR output register to ``chan_*`` pins                       +202.3 ps
clk_est     ``u_adapt.s3_realize`` to ``u_adapt.g_term[3].low_product``   +111.1 ps
clk_est     worst ``u_fft`` endpoint                                      +192.9 ps
clk_est     into the average macros (``u_avg_a``, ``u_avg_b``)           +285.7 ps
pclk        ``apb_psel`` to ``u_apb.apb_prdata``                         +4,289.3 ps
=========== ============================================================ ==========

No unit misses its clock at placement, so no path goes back to the RTL owners
yet. The filters' pre-add stage and the adaptation engine's product after
``s3_realize`` (one register driving 151 loads) are the nearest to their
periods. ``runs/place-02.png`` shows the placed layout.

Run time
--------

=========================== =========
Stage                       Seconds
=========================== =========
synthesis                   5
database from the netlist   1
floorplan and scan swap     2
macros                      1
taps                        1
grid and reserved tracks    1
placement without pins      1
pins                        1
global placement            6
resizing                    3
detailed placement          2
timing repair and report    4
=========================== =========

With the DEF writes, ``make place`` takes about 30 s from the netlist. The
equivalence check of the placed netlist took 39 s (EQUIVALENT) and the early
sign-off run 84 s (SIGNOFF PARTIAL, all five of its checks passed).

Open
----

- The floorplan check fails its chain item, as it must: the chains are not
  stitched yet and every scan flop holds its own output.
- Global routing was not run, so overflow and DRC are not known.
- Hold is timed without a clock tree and is not a result yet.
