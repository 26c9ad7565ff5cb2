output-01 and output-02: output registers at the east edge, and the macro clock taps
====================================================================================

Release 2.0 moves the 98 output registers (``chan_data`` and ``chan_swap`` of
both filters) from beside the filters to the east edge, within 5 um of their
pins, so that the run of the output bus lies on the ``bus_data`` stage and the
last hop is short. The layout was built with ``make place cts grt
LAYOUT_THREADS=6 THREADS=4`` on the release 2.0 RTL, in which the snapshot
takes the bus stage and the output registers drive only the pins.

Placement (output-01)
---------------------

The first try held each input's registers, inverters and new output buffers
in an exclusive region of the free column east of ``u_fft_ram0`` (x 161.136
to 165.240 um), derived from the macro boxes, and let the placer set them
there, with the pin spans matching the regions. The placer kept every
register at the west edge of its region, drawn by its data input, and in no
order along the pins, so the pin placer could not put the pins across from
them. At least 28 registers lay more than 5 um from their pins, the worst
11.83 um (``chan_b_data[16]``, register at y 41.98 um, pin at y 49.84 um).

In the layout kept, ``flow/output_stage.tcl`` runs after the taps and sets
each stage in a row of its own, in bit order: the register at the west edge
of the column, the inverter and the output buffer beside the end cap. These
cells are fixed, and the pin placer then put each pin across from its buffer.

========================================= =============== ===============
Figure                                    Placer in the   Rows set by the
                                          regions         script
========================================= =============== ===============
Registers over 5 um from their pin        28 or more      0 of 98
Farthest register (um, Manhattan)         11.83           4.51
clk_dsp setup WNS, placement (ps)         +50.9           +86.5
clk_est setup WNS, placement (ps)         +66.7           +172.4
========================================= =============== ===============

The floorplan check also reported 924 of 6,634 scan flops off the scan enable
tree, because placement repair had buffered that tree with a CKINVDCx20 and
the trace stopped at clock inverters. The trace now passes them, and finds
every scan flop.

Clock trees and global routing (output-02)
------------------------------------------

With the output registers at the east edge, the first build of the trees
missed the clock targets at global routing (project's clock check, placement
estimate):

::

  PASS  insertion clk_dsp SS        318.5 ps    <= 350 ps
  FAIL  skew clk_est SS             127.7 ps    <= 80 ps
  FAIL  skew clk_est TT             94.4 ps     <= 80 ps

The cause was in the macro clock taps. Each macro buffer taps the nearest
tree net that comes well ahead of its target, and with a margin of 60 ps no
buffered net of the FFT gate's tree qualified, so the buffers of six macros
hung on the output of the FFT gate itself (an ICGx2), at the head. Its load
grew from 2.3 to 15.8 fF, its output came 34 ps later, and the whole FFT tree
ran 89.6 ps behind clk_dsp. The balance then delayed clk_dsp four times and
every other tree after it, which left the average macros 78 to 98 ps ahead
of their registers and raised every insertion delay by about 50 ps.

The tap now takes the nearest net that comes 40 ps ahead of the target, since
a macro buffer tapped near its pin adds about 35 ps with its small tree, and
nets driven by tree buffers come first. The second balance then ended after
four rounds, against ten.

================================ ============ ============
Figure, global routing           Tap at 60 ps Tap at 40 ps
================================ ============ ============
clk_dsp register mean, SS (ps)   284.0        236.6
FFT tree after clk_dsp, SS (ps)  25.6         22.9
Macro leads, SS, at CTS (ps)     33 to 93     32 to 46
Insertion clk_dsp, SS (ps)       318.5        268.7
Skew clk_est, SS (ps)            127.7        75.9
clk_dsp setup WNS (ps)           +47.8        +58.3
================================ ============ ============

The register means, leads and setup are the flow's own stage
reports, the insertion and skew the project's clock check on the placement
estimate at global routing. Both layouts had the output registers in place.
