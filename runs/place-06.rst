place-06: FIR multiplier levels moved toward the sum stage, pre-add split
=========================================================================

Built at 800 ps, the FIRs are the tightest group at placement: -22.2 ps from
the first multiplier stage to the second (grade-02), +24.6 ps from the second
stage to ``sum`` in a later placement, and grade-01 found the taps to the
first stage 29.0 ps short and FIR B's pre-add 22.9 ps short once the clock
trees stood. Per-phase copies of the active taps would cost 540 to 756 flops,
which the area budget does not hold, so levels were moved instead.

The change (commit dd98409, ``rtl/feq_fir.sv``, ``rtl/feq_compressor_stage.sv``
and the new ``rtl/feq_tree_pkg.sv``):

- The compressor groups rows by bit span, so its adders are nearly all full
  adders and the rows left hold fewer bits.
- Stage 1 does the partial-product select and two adder levels (three
  before) and registers 16 rows. Stage 2 adds the two rows of negative-digit
  counts and does four levels (five before). The last three levels and the
  final add move into the ``sum`` stage, which had +345 ps.
- The six negative-digit counts are registered in place of the 14-bit
  correction sum, whose constant joins the ``sum`` stage.
- The pre-add is split above bit 7: ``pair`` holds the low byte, its carry and
  the 3-bit high part, and stage 1 adds the carry back on the operand side.
  Its carry chain drops from 10 stages to 7.

The FIR keeps its eight stages, latency and every output. The registers of
the partial products, the products, the pairs and the correction change
contents (per FIR 856 to 800 partial-product, 184 to 256 product and 220 to
240 pair bits, 14 correction bits to 18 count bits), so the equivalence check of the old RTL
against the new netlist ended undecided (1,872 registers without a partner).
The new RTL against its placed netlist is equivalent (exit 0). The locked
bench passes at 0.800 and 0.889 ns (17 of 17 items, every run), the model tests, the case
check, the four-state runs and the probe bench pass.

Synthesis at 800 ps: 40,136 cells and 8,938.2 um2 against 41,839 and
9,064.5, so 126.3 um2 less with 80 more registers.

Slack at SS, placement, ideal clocks, 800 ps (FIR A, FIR B):

============================= ================ ================
Stage                         Before           After
============================= ================ ================
taps to stage 1               +71.9, +55.5     +107.0, +133.1
pair to stage 1               +81.9, +87.9     +142.1, +145.3
centre tap to stage 1         +52.1, +77.5     +146.5, +163.4
taps to counts (correction)   +95.9, +58.5     +205.6, +180.4
sample to pair                +90.7, +86.7     +146.0, +135.1
history to pair               +113.2, +27.0    +135.9, +128.2
stage 1 to stage 2            +39.2, +71.6     +147.0, +155.3
counts to stage 2             +117.6, +106.6   +104.2, +106.4
stage 2 to ``sum``            +24.6, +30.7     +74.4, +77.3
``sum`` to ``result``         +288.1, +391.8   +272.7, +287.1
============================= ================ ================

At placement the design had 42,923 cells and 6,653.2 um2 (44,352 and 6,758.7
before) with 10.0% SLVT. The taps reach stage 1 with +107 ps, against the 21
ps by which the tap bank's leaves came late of the FIR's after CRPR in
grade-01. The fault copies of the taps and the pre-add were written again
against the new lines, and all 26 copies fail their runs at 0.800 ns.
Mutants and coverage pass (100%, 90%, control 85%, survivor 91 as in
place-05). Four product registers per phase can never carry into kept bits
and are removed by synthesis.
