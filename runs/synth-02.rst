synth-02: tap count and outline
================================

The RTL of commit b7518e7 was synthesized at each accepted tap count with
``make synth BUILD=build/layout/tapsN TAPS=N THREADS=8``, against the layout
constraints at the slow corner. The count sets the number of multipliers in
the two filters, 4 x (TAPS+1), and with it most of the area.

Results
-------

====== ======== ========== ============ ============ =========================
TAPS   Cells    Registers  Cells (um2)  With macros  Latency (clk_dsp cycles)
====== ======== ========== ============ ============ =========================
5      27,495   4,905      3,928.3      6,971.3      8.50
7      32,173   5,429      4,589.6      7,632.6      8.75
9      36,495   6,037      5,249.6      8,292.6      9.00
11     41,091   6,563      5,922.7      8,965.7      9.25
====== ======== ========== ============ ============ =========================

The macro area is 3,043.0 um2 at every count. Latency is counted to the centre
tap, 32 + (TAPS-1)/2 samples, against the limit of 10 cycles. The synthesis
estimate meets 889 ps at every count, by 0 to 2 ps. The count at seven taps is
8 cells above that of synth-01 (32,165), since the file list has grown since.

Decision
--------

The design is built at eleven taps. It comes nearest the planned size of about
50,000 cells, it gives the adaptation loop the finest response for the band
errors it must correct, and its latency of 9.25 cycles stays within the limit.
The flow's default is ``TAPS ?= 11`` in ``tools/flow.mk``. The RTL default in
``rtl/feq.sv`` still reads 7 at this run, so every build passes the count from
the make variable.

Outline
-------

At 54% starting utilization the 8,965.7 um2 of cells and macros need
16,603 um2. The first 1.6:1 core for that, 3016 sites by 377 rows, left every
macro pin off the M4 tracks: the pins lie 0.012 um above a multiple of 0.048 um
from the macro origin, and the router found no access to 1,164 of them
(DRT-0073). Pins land on tracks only where the core bottom is a multiple of
2.16 um (the row and M4 pitches together), the north macros are flipped (MX or
R180) and the row count is 4 more than a multiple of 8. The 1.6:1 core nearest
54% under that rule is 3040 sites by 380 rows, 164.16 x 102.6 um
(16,842.8 um2), which starts at 53.2%. ``flow/config.mk`` holds the figures.

Not checked
-----------

The netlists at 5, 7 and 9 taps were not placed or proved equal to the RTL.
