Integration notes
=================

These notes are for the owner of the chip's top level. They cover what the
block expects of its neighbours and what the top must leave to it. They
describe release 3.0, the 1.25 GHz grade (clk_dsp 0.800 ns), which takes the
place of release 2.1 without a change to the top's floorplan, grid or
channelizer alignment (`Release 3.0 in place of release 2.1`_), and what
differs in the signed-off releases. Release 3.1 gates the macro clocks and
changes nothing at the pins (`Release 3.1`_). Release 3.2 shortens
the loop of one input and changes nothing at the pins either (`Release
3.2`_). Every
figure names the run that made it. Release 3.0 was signed off in run
signoff-20. Figures of the runs made while it was built name those runs, and
the others are those of the released views of release 2.0 and 2.1 at 0.889 ns.

Release 3.0 in place of release 2.1
-----------------------------------

Release 3.0 keeps the frame of release 2.1: the outline (166.32 x
105.84 um), every signal pin with its layer, place and size, the order of the
pins along each edge, and the M7 supply pins. Sign-off feeds its grid at the
same points (``signoff/feq_feed.toml``), so the top lands its supply exactly
as before. The floorplan places every signal pin from a table taken from the
routed layout of release 2.0, whose pins release 2.1 kept
(``doc/specification.rst``, Pins). The function is that of release 2.1 cycle
for cycle, the latency of 37 samples included, so the channelizer's gain
steps stay aligned.

``make check-dropin`` reads the abstract of the build (``feq.lef``) with
``scripts/abstract_frame.py`` and compares its outline, every pin with its
direction, use and shapes, and the pin order on each edge, supply pins
included, line by line with ``tests/reference/feq_2_1_frame.txt``. That file
is written by the same script (``--out``) from the abstract of release 2.1.
``make check-dropin-bad`` moves the first signal pin of a copy of the
abstract by one M4 track, and the check must fail on that pin. ``make
signoff`` runs both, and both passed in signoff-20. The check does not
compare the M7 obstructions, which follow the block's own routing, but
``make handoff`` still holds every reserved M7 track open (`Hand-off
views`_).

What changes for the top:

========================== ============================ ============================
Item                       Release 2.1                  Release 3.0
========================== ============================ ============================
clk_dsp                    0.889 ns (1.125 GHz)         0.800 ns (1.25 GHz)
clk_est, inside the block  1.778 ns                     1.600 ns
Converter rate             4.5 GS/s                     5.0 GS/s
Workload power at TT       66.31 mW (signoff-17)        about 73.7 mW (route-04)
Macro powers for IR        4 and 3 mW                   4.45 and 3.34 mW
Functional SDC and         written at 0.889 ns          written at 0.800 ns
Liberty views
Grid inside the block      M5 straps at 5.4 um          M5 straps at 2.7 um over
                                                        every macro as well
REVISION (STATUS[31:24])   0x21                         0x30
========================== ============================ ============================

The M7 supply pins, their feed points and the reserved M7 tracks are those of
release 2.1, so the top's M7 and M8 grid over the block does not change. The
stronger grid lies inside the block, below M6. Every view of release 3.0
comes from its own layout and replaces that of release 2.1: the netlist, the
parasitics, the timing views, the GDS, the scan chain description and the
spare cell list. Only the frame of the abstract is held equal. The power with
GATE_OFF held at 1 was estimated for release 2.1 alone (73.86 mW at
0.889 ns, signoff-16), not for release 3.0.

Release 3.2
-----------

Release 3.2 requests the loop's swap with the engine's last coefficient
write, so that one loop adapting alone gets a spectrum every 2,240 clk_est
cycles (runs bench-07 and interval-01). The outline, every signal and supply
pin with its place and order, the feed points, the clocks, the port budgets,
the latency of 37 samples and the macro clock gates stay those of release
3.1, and the abstract frame equals release 2.1's (signoff-22). The views come
from a new layout. Software sees REVISION at 0x32, ADAPT_BUSY up to the swap
request of a step, and bin reads that wait for the engine's step on their
macro (``doc/interface.rst``). The workload power at TT is 55.32 mW
(signoff-22). Release 3.2 was signed off in run signoff-24 at commit
9950b2b, and you take it in place of release 3.1 without a change to the
floorplan, the grid or the channelizer's alignment.

Release 3.1
-----------

Release 3.1 is the power revision of the 1.25 GHz grade. It puts a clock
gate in front of ten of the twelve macro clock pins: the write clocks of the
four snapshot macros on clk_dsp, and their read clocks and the clocks of the
two average macros on clk_est (``doc/specification.rst``, Macro clock gates).
It was signed off in run signoff-21.

Nothing changes at the pins. The outline, every signal and supply pin with
its place and order, the feed points, the clocks, the port budgets and the
function cycle for cycle, the latency of 37 samples included, stay those of
release 3.0, so you take release 3.1 in place of 3.0 without a change to the
floorplan, the grid or the channelizer's alignment. Software sees only
REVISION, which reads 0x31. ``make signoff`` compares the frame of its
abstract with that of release 2.1, as for release 3.0, and the frame of
release 3.1 equals it (signoff-21).

Power. Sign-off adds the specification's macro powers to each macro whatever
its activity, so the workload power is given in two parts (mW, TT, runs
power-01 and power-02):

=============================== ============== ==============
Part                            Release 3.0    Release 3.1
=============================== ============== ==============
Fixed macro powers              31.16          31.16
Part that the design moves      42.76          24.16
Workload total                  73.92          55.32
=============================== ============== ==============

The goal of release 3.1 is a workload power of at most 57.5 mW. The saving
rests on the kit's placeholder clock-pin energy (1.345 pJ a transition on
every edge, whatever the enables), so it is an estimate. Memories that charge
little for a clock edge without an access would save less. The macro powers
of the IR analysis stay 4.45 and 3.34 mW. Glitch power is not counted.

GATE_OFF. With GATE_OFF at 1 every clock gate of the block but the divider
stays open. The twelve macro clock pins then see every edge of their clocks,
the snapshot read clocks every clk_est edge rather than only the FFT's, and
the FFT and the engine run on every clk_est edge too. The saving of release
3.1 is lost, and the block takes more than the 73.92 mW of release 3.0 with
GATE_OFF at 0. The power with GATE_OFF at 1 has not been measured for release
3.0 or 3.1, so a top that sets GATE_OFF budgets more than 73.92 mW.

Clock trees. The insertion delay and skew limits are unchanged. The clock
tree stage taps each macro gate on its domain's register tree where the
macro's own buffer was tapped in release 3.0, on a net that a tree buffer
drives and with the tap 25 ps earlier for the gate's delay at SS, places the
gate at the tap and keeps the macro's buffer and delay cells behind it. The
gated-pin check holds every gated macro pin of the final layout behind its
own gate, since a pin re-tapped on the ungated tree would lose the gating
without any other error. In run gate-02 the insertion at SS is 246.3 ps
(clk_dsp) and 276.9 ps (clk_est), the skew 34.5 and 45.3 ps and the crossing
skew 31.9 ps (``make check-clocks``), each below release 3.0. The gated macros
come only 22 to 34 ps ahead of their registers at SS, against about 40 ps in
release 3.0, and the hold at their inputs is met at FF with at least
+12.9 ps.

Views. Every view of release 3.1 comes from its own layout and replaces that
of release 3.0. The netlist gains the ten gates and their ten enable
registers, which join the scan chains of their domains. In scan shift
``scan_en`` opens the macro gates, so the macros see ``scan_clk`` as in
release 3.0.

Channelizer timing
------------------

Latency from the converter pins to the channelizer pins, counted to the centre
tap, is 32 + (TAPS-1)/2 samples. At eleven taps that is 37 samples, or 9.25
clk_dsp cycles. Bypass has exactly the same delay. The channelizer can step its
gains on the output cycle in which ``chan_x_swap`` is high, because every
sample of that cycle, and none before it, was filtered with the new response.
The marker also comes when bypass is switched on or off, and never for a swap
made while the input is bypassed.

Clock insertion delay
---------------------

The block's registers see each clock edge some time after it reaches the
clock pin. You need these delays to balance the block against the converter
and the channelizer. The table gives the mean nominal arrival (midway between
the early and the late arrival under the 5% derates) over the registers of
each domain, and the latest late arrival at any of its clock pins, macros
and spare flops included. The figures come from the project's clock check on
the routed layout of release 3.0 (signoff-20), in the functional mode (ps).

=============== ================== ================ ================ ================
From pin        Domain (pins)      SS mean, latest  TT mean, latest  FF mean, latest
=============== ================== ================ ================ ================
``clk_dsp``     clk_dsp (4,116)    220.4, 246.8     164.7, 186.9     133.7, 154.4
``clk_dsp``     clk_est (2,652)    250.7, 293.9     188.7, 225.3     154.2, 187.6
``pclk``        pclk (84)          247.1, 265.8     183.8, 197.3     148.1, 158.7
=============== ================== ================ ================ ================

The port budgets of sign-off count from its own mean arrival, which was
227.0, 171.2 and 140.4 ps on clk_dsp and 250.0, 186.7 and 151.3 ps on pclk at
SS, TT and FF (signoff-20). The port registers lie within 8.8 ps of that
mean on clk_dsp, the output registers at the east edge included.

Converter inputs
----------------

The converter data is timed at the pins against ``clk_dsp`` at the block's
own ``clk_dsp`` pin, with a clock-to-output of 50 ps minimum and 420 ps
maximum. Each word is therefore stable at the pins from 420 ps after one
clk_dsp edge to 50 ps after the next. At 0.800 ns that is a window of 430 ps
that opens 380 ps before the capturing edge and closes 50 ps after it (519 ps
and 469 ps at 0.889 ns). Your wire delays from
the converter and the skew between the converter's clock and the block's
``clk_dsp`` pin must fit inside those two figures.

The block samples inside that window with the margins below, the clock
uncertainties included. Setup is the time the data must be stable before the
edge at the pin, and hold the time after it, where a negative hold means that
the data may change before the edge. The setup slack is sign-off's of
signoff-12, whose worst path at every corner starts at ``conv_b_data[29]``.
The hold slack comes from a timing session of the router on the same
database, with the flow's extraction and one corner in each session, which
reads the setup slack 4 ps below sign-off's.

======== ========== ========== ================= ================
Corner   Setup (ps) Hold (ps)  Setup slack (ps)  Hold slack (ps)
======== ========== ========== ================= ================
SS       403.6      -115.4     65.4              165.4
TT       243.0      -54.2      226.0             104.2
FF       159.6      -20.7      309.4             70.7
======== ========== ========== ================= ================

The input paths carry delay cells for hold, because the registers see the
clock 142 to 230 ps after the pin (the mean clk_dsp arrival at FF and SS)
while the data may change 50 ps after it. In release 2.0 these cells made the
converter inputs the block's tightest setup paths at every corner.

At 0.800 ns each input has a chain of delay cells of its own, which meets a
15 ps hold margin at FF and SS and then grows while setup at SS keeps its
margin (``doc/specification.rst``). On the routed build of run route-04,
timed by the router with the flow's extraction, the inputs gave these
figures. Setup at TT and FF was not reported.

======== ========== ========== ================= ================
Corner   Setup (ps) Hold (ps)  Setup slack (ps)  Hold slack (ps)
======== ========== ========== ================= ================
SS       327.4      -66.7      52.6              116.7
TT                  -21.0                        71.0
FF                  3.7                          46.3
======== ========== ========== ================= ================

The data must therefore stay stable up to 3.7 ps after the edge at FF, well
inside the 50 ps that the converter guarantees.

Channelizer outputs
-------------------

Every output comes from a register at the east edge, 4.5 um or less from its
pin, through one delay cell, an inverter and one output buffer, which alone
drives the pin. The delay cell is sized at FF for the channelizer's hold.
Sign-off holds the outputs to the channelizer's budget counted from the mean
clk_dsp arrival at the block's registers: they must
settle within 380 ps of the next edge and must not change until 40 ps after
the edge, which is the hold that the channelizer needs. In signoff-12 they met
it with 222.2 ps of setup slack at SS (``chan_a_data[39]``) and 36.8 ps of hold
slack at FF (``chan_b_data[39]``).

Measured from the clk_dsp edge at the block's ``clk_dsp`` pin, the outputs
change inside these windows (ps). The arrival times were read from the routed
database of signoff-12, its extracted parasitics and the functional
constraints, one corner in each timing session of the router.

======== ================ =================
Corner   Earliest change  Latest settling
======== ================ =================
SS       381.5            489.3
TT       276.0            350.9
FF       216.2            270.3
======== ================ =================

A channelizer register therefore keeps its 40 ps hold at FF as long as its
clock edge comes no later than 176.2 ps after the edge at the block's
``clk_dsp`` pin, plus the wire delay from the block's output pin to it. These
figures are for the 4 fF load of the constraints. The functional timing views
(``feq_func_CORNER.lib``) give the output arcs of each corner over a range of
loads and clock slews. The outputs change later and settle earlier than in
release 1.x (361.0 to 552.6 ps at SS, 212.6 to 290.7 ps at FF in signoff-07),
so a top balanced to release 1.x keeps both margins.

These windows are those of release 2.0 at 0.889 ns. At 0.800 ns the same
budget leaves the outputs 420 ps from the mean register arrival, and each still
carries exactly one delay cell sized at FF. In a build of commit 16b7553 at
0.800 ns sign-off gave the outputs 151.7 ps of setup slack at SS and 32.1 ps
of hold slack at FF (``doc/specification.rst``, Output stage). The windows
of release 3.0 seen from the ``clk_dsp`` pin follow from the clock table
above and its functional timing views. In signoff-20 the outputs kept 34.1
ps of hold at FF and 142.5 ps of setup at SS.

Pins that moved in release 2.0
------------------------------

Release 2.0 keeps every pin on its edge, but its output registers stand at the
east edge, and the channelizer pins take two new spans there, across from
them. Within each span the pins run in bit order, ``chan_x_data[0]`` at the
bottom and ``chan_x_swap`` at the top, about one row (0.27 um) apart. Every other group
keeps the span of release 1.0, but the pin placer ordered those pins again on
the new placement. The table gives the placed extent of each group (pin
centres, um):

================================== ===================== =====================
Pins                               Release 1.0           Release 2.0
                                   (signoff-07)          (signoff-12)
================================== ===================== =====================
``chan_a_data``, ``chan_a_swap``   y 53.96 to 84.59      y 48.97 to 61.93
``chan_b_data``, ``chan_b_swap``   y 21.23 to 32.46      y 35.82 to 48.78
``conv_a_data``                    y 76.72 to 101.77     y 79.60 to 101.77
``conv_b_data``                    y 4.04 to 28.33       y 4.04 to 32.65
``rst_dsp_n``                      y 49.93               y 55.79
``clk_dsp``                        y 55.88               y 55.88
``scan_*``                         x 6.73 to 39.85       x 6.73 to 39.85
``apb_*``, ``pclk``, ``presetn``   x 43.31 to 79.79      x 43.31 to 79.79
================================== ===================== =====================

The extents of the test and APB groups are unchanged, but the places of
single pins inside a group were not compared with release 1.0, so take every
pin's place from the release's abstract (``feq.lef``).

Resets and clocks
-----------------

================ ==================================== ================================
Reset            Minimum width                        Clocks that must run
================ ==================================== ================================
``rst_dsp_n``    16 clk_dsp cycles                    clk_dsp
``presetn``      4 pclk cycles                        pclk
================ ==================================== ================================

The two resets are independent. Either can be asserted alone in mid-traffic,
and the block answers as ``doc/specification.rst`` states. clk_est is made inside
the block, so nothing outside needs it. ``scan_mode`` must be static in each
mode and is 0 in functional operation.

Supply pins and IR drop
-----------------------

The supply pins are minimum-width M7 straps, 31 for VDD and 31 for VSS, one
of each every 5.376 um (28 pitches of the reserved tracks), on the block's own
M7 tracks and joined to the M6 straps below. The top must land its supply on
these pins between its bus wires.

The top must also cross every M7 pin with a strap of the pin's net and
contact it there, at least above every second M6 strap of that net. These
crossings lie every 10.8 um along each pin, at the rows that
``signoff/feq_feed.toml`` lists: from y = 3.057 um on VDD and from
y = 2.673 um on VSS. Sign-off fed the block at exactly these points, 310 a
net, so a top grid with fewer crossings gives a larger drop inside the block
than the figures below. With straps above only every fourth M6 strap of each
net, the same solver gave 4.09% on VDD, over the limit.

The block's static drop may be at most 3% of the supply on each rail, and
that 3% is the block's own share, measured from its supply pins. The drop in
the top's grid, from the chip's supply to these pins, adds to it, so the top
must budget its own grid for what remains of the chip's limit. In signoff-12
the block dropped 18.6 mV (2.66%) on VDD and 18.1 mV (2.59%) on VSS at the
typical corner, at ``u_snap_a0``, with 66.3 mW of workload power.

At 0.800 ns the workload takes about 73.7 mW, and on the grid of release 2.0
the drop rose to 2.95% on VDD (run grade-02). Release 3.0 therefore adds M5
straps at 2.7 um over every macro, joined to the M6 straps, inside the block
and below its M7 pins. With them the block dropped 12.8 mV (1.835%) on VDD
and 12.5 mV on VSS at 73.70 mW (run route-04), with the macro powers scaled
to the clock (4.45 mW for each snapshot macro, 3.34 mW for each other). The
pins, the feed points and the requirement on the top's straps are unchanged.
These figures rest on typical macro views and are estimates.

Reserved M7 tracks
------------------

The top routes the restacker's output bus over the block on every third M7
track (M7 runs north-south, pitch 0.064 um, so the reserved tracks are
0.192 um apart). In the block's layout these tracks carry routing
obstructions, so the block's router leaves them free. In the abstract for the
top (LEF) the rule is the opposite: the reserved tracks are left open and the
M7 tracks that the block uses are obstructed, except at the supply pins. An
obstruction on a reserved track in the LEF would stop the top's router from
using it.

Hand-off views
--------------

``make handoff`` builds the views in ``build/feq/handoff`` from the routed
database of the ECO stage (``build/feq/eco/results/6_final.odb``), which is
the database that sign-off reads. It never reruns the ECO, so run ``make
eco`` first. The corners are named ``slow``, ``typical`` and ``fast`` for the
kit's SS, TT and FF.

============================= ==================================================
File                          Content
============================= ==================================================
``feq.gds``                   layout
``feq.lef``                   abstract, with the reserved M7 tracks open
``feq.v``                     flat netlist, without the cells that have no
                              signal pins (fill, decap, taps)
``feq_func.sdc``              constraints of the functional mode, every corner
``feq_shift.sdc``             constraints of the scan shift mode, every corner
``feq_MODE_CORNER.lib``       timing view of one mode at one corner (six files)
``feq_CORNER.spef``           parasitics of the routed layout (three files)
``feq_scan_chains.txt``       scan chain description
``feq_spares.txt``            spare cells for metal-only changes
============================= ==================================================

Each SPEF file is extracted from the routed layout in a session of its own,
with the kit's extraction rules and its via resistances, as sign-off extracts
the layout. The kit has a single set of rules, so the three files hold the
same parasitics.

``make handoff`` then checks the abstract against the routed layout
(``scripts/check_abstract.py``): the size and every pin must match, each
reserved M7 track must be free of obstructions and pins, no obstruction may
come within one spacing of a reserved track, and every M7 shape of the
block's own routing must lie under an obstruction or a supply pin.
``make check-abstract-bad`` shows that the check fails the router's
unprocessed abstract, an abstract without its M7 obstructions, and one with a
wrong size, a moved pin and an obstruction widened towards a reserved track.

Spare cells
-----------

The block holds 52 groups of spare cells for later metal-only changes, on a
grid of 18.24 x 17.10 um over the standard-cell area, with the grid points
that fall on a macro or a pin channel moved beside it
(``doc/specification.rst``). Every register lies within 20 um of a group (x
and y distances added). A change that takes a spare cell into use needs new
wiring only. Every input of a spare cell is tied low to its group's tie cell,
so a change must cut the pins it uses from that net. The spare flops already
hang on a leaf of their domain's clock tree, so a change that uses one adds
no clock sink. Groups c3r0 and c4r0, beside the APB logic, clock their second
flop from pclk. They are on no scan chain.

Each group also holds a delay cell (HB4xp67), for a hold miss on a new path
that the group's buffer cannot close: at FF it gives about 40 ps, against
14 ps for the buffer (1 fF load, 10 ps input slew). Both in series give
about 55 ps.

The picture ``runs/signoff-12-plan.png`` shows the 37 groups of release 2.0,
on their older grid, over the macros and the output regions. ``feq_spares.txt`` lists the spare
cells of the routed layout. Lines that begin with ``#`` are comments, and the
others hold tab-separated fields:

=============== ===============================================================
Record          Fields
=============== ===============================================================
``group``       name, centre x and y (um) of the box around its cells, and
                its cell count
``cell``        instance, master, lower-left corner x and y (um),
                orientation, and the clock of a flop (``-`` for a gate or tie)
``farthest``    the register farthest from its nearest group, that distance
                (um, \|dx\| + \|dy\| between centres) and the group
``total``       groups, cells and their area (um2)
=============== ===============================================================

Constraints and timing views
----------------------------

The block is timed in two modes. Each has one constraints file for every
corner and one timing view per corner. The functional constraints and views
are written at the clk_dsp period of the build (``DSP_PERIOD_PS``, 800 ps by
default, ``doc/specification.rst``), with clk_est at twice that period.
Check the ``create_clock`` period of clk_dsp in ``feq_func.sdc`` against the
grade that you integrate.

=========== ============= ============= ============ ================= ==========================
Mode        ``scan_mode`` ``scan_en``   Clocks       Constraints       Timing views
=========== ============= ============= ============ ================= ==========================
functional  0             0             clk_dsp,     ``feq_func.sdc``  ``feq_func_slow.lib``,
                                        clk_est,                       ``feq_func_typical.lib``,
                                        pclk                           ``feq_func_fast.lib``
scan shift  1             timed on      scan_clk     ``feq_shift.sdc`` ``feq_shift_slow.lib``,
                          scan_clk                                     ``feq_shift_typical.lib``,
                                                                       ``feq_shift_fast.lib``
=========== ============= ============= ============ ================= ==========================

The constraints files load in a plain timer session and need none of the
helpers of the sign-off command. They keep the drivers (BUFx2_ASAP7_75t_R) and
the 4 fF loads that sign-off puts on the ports, so replace them with your own
when you time the block in place.

The converter inputs are timed at the pin. Every other port budget counts from
the mean clock arrival at the block's registers, which a timer cannot compute,
so each of these budgets names one register clock pin of its clock as the
reference pin (``-reference_pin``). For each clock it is the pin whose arrival
is nearest the mean at all three corners together. The header of the file
names it beside the pin that sign-off chose at each corner alone.

The macros have typical views only and are derated at each corner by the kit's
own spread between corners, as ``doc/specification.rst`` derives. The file
chooses these derates from the corner of the kit's Liberty that it finds
loaded, so load the kit's Liberty of one corner per session. With none or
several loaded it stops with an error.

In shift mode the test enable of the divider's clock gate is held at 1, and
the kit's model of the gate would make a timer stop the clock there although
the gate is open. The file therefore declares that enable unknown
(``set_logic_dc``), so the clk_est registers stay timed on scan_clk. Expect
this warning and one unconstrained endpoint, the enable pin itself::

   Warning 1521: propagated logic value 1 differs from constraint value of X on pin u_clocks.u_est_cg.u_icg/SE.

The timing views hold one cell, ``feq``, in a library named like the file.
Read each with the SPEF of its corner. They are written from the hand-off
constraints without the input drivers, because you add your own and a driver
in the view would be counted twice. The setup and hold arcs of a view include
the block's 5% OCV, but its delay arcs do not, so apply your 5% cell and net
derate to the block as to any cell. The view writer leaves out exceptions that
use ``-through`` or ``-to`` and warns of it. In the functional mode these are
the bounds and hold exceptions of the pclk and clk_est crossing, so a
functional view may be tighter than the block. Any figure on a macro path is
an estimate, because the macros have typical views only.

Two checks of the project, which ``make signoff`` runs, hold these files to
sign-off:

- ``make check-handoff-sdc`` times each mode at each corner in a plain timer
  session that reads only the hand-off netlist, the corner's SPEF, the kit's
  and the macros' Liberty and the hand-off constraints. Its worst setup and
  hold slack must be within 5 ps of sign-off's for the same mode and corner,
  and the clock arrival at each reference pin must be within 5 ps of
  sign-off's mean arrival. It also requires that sign-off read the same
  layout and constraints, that no helper command is left in the files and
  that every command finds its objects. The 5 ps covers the single reference
  pin that serves every corner. The router's own extraction, which the flow's
  routed timing uses, reads about 2% more wire capacitance on the long nets
  and put the worst setup of signoff-07 5.6 ps below sign-off's, so the
  hand-off parasitics are extracted as sign-off extracts them.
- ``make check-views`` loads each timing view as one instance and compares it
  with the flat netlist and the corner's SPEF on named arcs: a converter
  input (``conv_a_data[0]``), a channelizer output (``chan_a_data[0]``) and
  an APB output (``apb_prdata[0]``) in the functional views, and a scan input
  (``scan_in[0]``) and output (``scan_out[0]``) in the shift views. Each port
  is timed at 0 ps from its clock, and the setup and hold slack of the view
  must be within 3 ps of the flat netlist's.

``doc/verification.rst`` describes the bad inputs on which each check is shown
to fail.

Scan test
---------

The block is fully scanned in 16 chains. In release 1.0 they held 390 to 511
flops, 6,559 in all, and release 3.0 adds 89 registers to the sources before
its changes for speed (runs place-05 and place-06).
Take the length of each chain from the description that comes with the
layout. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The eight SRAM
macros and the four flops of the two reset synchronizers are on no chain.

Hold ``scan_mode`` at 1 for the whole test. It selects ``scan_clk`` in both
clock muxes and holds the divider's clock gate open, so every register runs on
``scan_clk``, those of clk_est included, and ``scan_clk`` is the only clock.
Drive ``scan_en`` high to shift. It also holds the FFT and adaptation clock
gates open, and in release 3.1 the ten macro clock gates too. A load takes as
many cycles of ``scan_clk`` as the longest chain has flops, 511 in release
1.0, which is 5.11 us at the 100 MHz that the shift constraints time.

================================== =========================================
Input                              During shift
================================== =========================================
``scan_mode``                      1
``scan_en``                        1
``scan_clk``                       shift clock, chains move on its rising edge
``scan_in[15:0]``                  chain data
``clk_dsp``, ``pclk``              free
``rst_dsp_n``, ``presetn``         free
converter and APB inputs           free
================================== =========================================

The clock muxes pass only ``scan_clk``, and no register on a chain has an
asynchronous reset, so ``clk_dsp``, ``pclk`` and the two resets cannot disturb
the shift. The shift simulation drives all four unknown.

Chain 1 passes from clk_est into pclk and back through two lockup latches.
They are open while ``scan_clk`` is low and add no cycle. In the description
of the present layout, chains 0 to 4, 10 and 15 deliver the complement of
what was shifted in, because of the inverting outputs and inverters on their
paths. A later layout can change this, so take the inversion of each chain
from the description that comes with the layout.

For capture, hold ``rst_dsp_n`` and ``presetn`` high. While either is low, its
reset synchronizer, which is on no chain and has an asynchronous set, holds
the synchronous resets of its domains asserted. ``scan_mode`` reaches only the
clock head, so nothing holds the macros still during a shift, and you must
treat their contents as lost after one.

The description ``feq_scan_chains.txt`` is traced from the routed database
after the ECO, so the delay cells that the ECO adds to a chain are in it. Its
header states the format. It holds these records, in this order:

=================== =============================================================
Record              Fields
=================== =============================================================
``setup``           a control input and its state during shift (0, 1, clock or
                    free)
``unchained``       a register or macro on no chain, with its master
``chain``           index, input and output ports, length in flops, lockup
                    latch count, output inversion and the functional clocks of
                    its segments
element             position, kind (flop or lockup), instance name as in the
                    netlist, data and output pins, inversion and functional
                    clock, one line per element after its ``chain`` record
=================== =============================================================

Scan capture is not simulated, and no test pattern set exists.

Main line and releases
----------------------

The main line holds release 3.1, the power revision of the 1.25 GHz grade,
signed off in run signoff-21 (`Release 3.1`_). Its views come from its own build:
``make handoff`` writes them in ``build/feq/handoff`` from its routed
database, at the period that ``DSP_PERIOD_PS`` sets (800 ps unless set). The
views of an earlier release come from a build of that release's own commit,
and a top that integrates it takes those. The views of release 3.0 come from
commit 54efb0f and were built and checked in signoff-20. ``make check-dropin``
compares the frame of its abstract with that of release 2.1 (`Release 3.0 in
place of release 2.1`_).

Software tells them apart by STATUS[31:24] REVISION, a constant that it
reads without a write (``doc/interface.rst``):

=============================== ======== ==================================
Block                           REVISION CTRL[19]
=============================== ======== ==================================
Releases 1.0, 1.1 and 2.0       0x00     reads 0 and ignores writes
Release 2.1                     0x21     GATE_OFF
Release 3.0                     0x30     GATE_OFF
Release 3.1                     0x31     GATE_OFF
Release 3.2                     0x32     GATE_OFF
=============================== ======== ==================================

Software that must run on every release reads REVISION before it writes
CTRL[19]. GATE_OFF behaves alike in releases 2.1, 3.0, 3.1 and 3.2. The power with
GATE_OFF held at 1 is recorded for release 2.1 alone (see `Release 2.1`_).

Release 2.1
-----------

Release 2.1 is a metal-only change of release 2.0, rebuilt from commit
908876c. Its views are those of that commit's build
(``build/feq/gate/handoff``). Every cell, every pin and the abstract stay
those of release 2.0: ``make gate-abstract`` at 908876c compares the 2.1 LEF
with the 2.0 LEF pin by pin, obstructions included, and the PINS section of
the two DEF files line by line, and both are equal (it fails on a pin moved
by one track). The changed nets are routed below the top's
reserved M7 tracks and add no M7 wire, so the obstructions that the top
routes around are unchanged. The top takes again only what the new wiring
changes:

======================= ===================================================
View                    Why it changes
======================= ===================================================
``feq.v``               the spare cells that release 2.1 wires, and the
                        GATE_OFF flop in scan chain 1
``feq_*.lib``           the same ports, with arcs timed on the new wiring
``feq_*.spef``          the 32 rerouted nets
``feq.gds``             wires and vias on M1 to M6
``feq_scan_chains.txt`` chain 1 holds one more flop
``feq_spares.txt``      the used cells and what is left
======================= ===================================================

The register map gains CTRL[19] GATE_OFF and STATUS[31:24] REVISION, which
reads 0x21 in release 2.1 (see `Main line and releases`_).

Power. On the workload run the block takes 66.31 mW at TT with GATE_OFF at 0,
as in release 2.0 (signoff-17). With GATE_OFF held at 1 the same workload
takes 73.86 mW, an estimate from ``make gate-power-open`` at 908876c
(signoff-16): the FFT, the adaptation engine and the macros on their clocks
then see every clk_est edge. A top that sets GATE_OFF budgets the larger
figure.

In the spare cell list of release 2.1 a line ``used NAME NET`` marks each
of the twelve cells that release 2.1 wired, with the net that its output
drives. Lines ``left MASTER N`` and ``left GROUP N`` count the free cells
that are left by master and by group, tie cells not counted. A later metal
change draws on these.

Earlier releases
----------------

Release 2.0 replaces every view of release 1.x, and every pin of the
channelizer outputs has moved (see `Pins that moved in release 2.0`_). Its
register map equals that of release 1.1, including CLIP_CNT at 0x024.
Software that reads CLIP_CNT writes back the value it read, so that no clip
between the read and the write is lost, and reads again after a ``rst_dsp_n``
reset or after reading 0xFFFF (``doc/interface.rst``). Every release is
rebuilt from its own commit (1.0 from ad93858, 1.1 from d6a8c23, 2.0 from
42cc996 and 2.1 from 908876c), as the README's release table gives.
