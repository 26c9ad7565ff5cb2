eco-02: the clip counters as an ECO on the routed 1.0 database
===============================================================

Release 1.1 adds CLIP_CNT (``doc/interface.rst``) without rebuilding the
signed-off layout. The patched RTL (``eco/clip.patch``) is synthesized from a
copy with the same script. Against the 1.0 netlist it has 75 new registers,
and their fan-in cones hold 506 gates (``scripts/eco_cones.py``). The edit
(``flow/eco_clip.tcl``) copies those into the routed database of the 1.0 ECO
stage, adds 69 gates ahead of the answer registers of the register port, hangs
the new flops on existing clock leaves and chains, and routes the changed nets
again. The repair (``flow/eco_clip_repair.tcl``) then works on extracted
parasitics with every existing cell locked and kept from sizing.

.. image:: eco-02.png
   :width: 480

The picture shows the 652 cells of the ECO over the macros: the counter of A
beside the output registers of filter A (north), that of B beside filter B
(south), and the register port's gates at the answer registers in the middle.

Counter loop
------------

The first counter took the toggle and the value straight from clk_est and
added count + clip - V in one expression, which synthesis built as a ripple of
full adders. In the free sites of the routed layout its gates spread between
the output registers and the register port, and the loop missed by 700 ps::

    edit     setup    -700.2 ps at u_clip_a.count[13]$_DFF_P_/D
    round 3  setup    -585.0 ps at u_clip_a.count[13]$_DFF_P_/D

Three causes were read from the path. The gates were placed at the mean of
all their pins, so the register port's write data pulled the adder 50 um away
from its flops. The toggle crossed from a clk_est leaf 60 ps later than the
counter's clk_dsp leaf. The adder rippled through 16 carries. The fixes, in
that order: each gate is now placed beside the registers it feeds
(``scripts/eco_cones.py`` names the unit), the toggle and the negated value
are registered on clk_dsp before the count uses them, one cycle later, and the
sum is a parallel-prefix adder in the RTL. The specification of the write
moved with it: the subtraction is taken on the second clk_dsp edge after the
write, not the first.

======================================= ============ ============ ===========
Counter                                 After edit   After repair Flow check
======================================= ============ ============ ===========
Ripple, toggle from clk_est              -700.2       -585.0      fail
Ripple, toggle registered on clk_dsp     -410.4       -410.4      fail
Prefix adder, gates beside their unit    -207.8        +11.0      pass
======================================= ============ ============ ===========

Setup in ps at SS, in the ECO's merged session of both corners and modes.

Edit and repair
---------------

From the ECO's report of the last layout::

    Frozen cells: 72894; fill cells taken out for the edit: 69663
    Added from the patch's netlist: 75 registers, 506 gates
    Added on the register port: 69 gates
    Placed 650 new cells, the farthest 14.6 um from its target
    Fill: 66866 cells put back, 2797 taken out under new cells, 65 added in the gaps beside them
    Nets routed again for the edit: 816
    Round 1: 44 new or resized cells, 139 nets routed again; fill 9 taken out, 4 added
    round 1  setup      11.0 ps at u_clip_b.count[2]$_DFF_P_/D
    round 1  hold        2.8 ps at u_clip_b.count[13]$_DFF_P_/SI

The repair needed no hold buffer. Its 44 cells are two slew buffers and 42
sizes of new gates. Detailed routing ended with 0 violations each time.

Size of the edit
----------------

The goals of ``signoff/feq_clip.toml`` bound the edit from the patch's own
synthesis. The patched netlist has 41,949 cells against 41,215 of the frozen
one, so the patch is 734 cells. Cells added may reach that size plus 10% for
the timing repair (807). Each added cell drives at most one new net and joins
at most one existing one, so nets routed again may reach twice the patch
(1,468). No signed-off cell may be removed, resized or moved (0 each).

=================== ======== ======= ================================
Figure              Measured Bound   Derivation
=================== ======== ======= ================================
cells_added         652      807     patch size, plus 10%
cells_removed       0        0       additive edit
cells_resized       0        0       signed-off cells locked
cells_moved         0        0       signed-off cells locked
nets_rerouted       839      1,468   twice the patch size
=================== ======== ======= ================================

The first sign-off of the frozen table found one signed-off buffer
(``rebuffer2021``) moved by one site, because setup repair may move cells and
the signed-off ones were locked only around legalization. They are now locked
for the whole round.

Hold buffers by domain
----------------------

The ECO adds no hold buffer, so the figures of the project's hold check
change only by the larger cell area (1.0 in signoff-08, 1.1 in the flow's
check of this layout):

=============== ============== ==============
Domain          Release 1.0    Release 1.1
=============== ============== ==============
clk_dsp         55.01 (0.81%)  55.01 (0.80%)
clk_est         6.65 (0.10%)   6.65 (0.10%)
pclk            3.37 (0.05%)   3.37 (0.05%)
scan_clk hops   27.02 (0.40%)  27.02 (0.39%)
Total           92.04 (1.36%)  92.04 (1.34%)
=============== ============== ==============

Areas in um2. The new paths between clk_dsp and clk_est meet hold without
buffers: the count to the answer registers and the write data to the counters
both run tens of microns.
