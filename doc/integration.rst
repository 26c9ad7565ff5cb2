Integration notes
=================

These notes are for the owner of the chip's top level. They cover what the
block expects of its neighbours and what the top must leave to it.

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
and the channelizer. The table gives the nominal arrival (midway between the
early and the late arrival under the 5% derates) at the register clock pins,
as the mean and the range over the registers of each group. The figures come
from the project's clock check on the routed layout of signoff-05, in the
functional mode (ps).

=============== ================== ===================== ===================== =====================
From pin        Registers          SS                    TT                    FF
=============== ================== ===================== ===================== =====================
``clk_dsp``     clk_dsp (3,904)    231.4 (228.3-237.0)   172.9 (168.5-178.5)   140.3 (134.9-146.0)
``clk_dsp``     clk_est (2,575)    257.6 (246.4-272.6)   192.4 (180.6-207.9)   156.2 (143.3-172.7)
``pclk``        pclk (84)          248.7 (248.3-249.3)   185.0 (184.6-185.4)   149.0 (148.6-149.6)
=============== ================== ===================== ===================== =====================

The port budgets of sign-off count from its own mean arrival, which was
237.2, 178.7 and 146.3 ps on clk_dsp and 251.7, 188.0 and 152.3 ps on pclk at
SS, TT and FF (signoff-05). These are 3 to 6 ps later than the check's
figures above. The port registers lie within 6 ps of that mean on clk_dsp.

Converter inputs
----------------

The converter data is timed at the pins against ``clk_dsp`` at the block's
own ``clk_dsp`` pin, with a clock-to-output of 50 ps minimum and 420 ps
maximum. Each word is therefore stable at the pins from 420 ps after one
clk_dsp edge to 50 ps after the next, a window of 519 ps that opens 469 ps
before the capturing edge and closes 50 ps after it. Your wire delays from
the converter and the skew between the converter's clock and the block's
``clk_dsp`` pin must fit inside those two figures.

The block samples inside that window with the margins below (sign-off of
signoff-05, worst input bit, the clock uncertainties included). Setup is the
time the data must be stable before the edge at the pin, and hold the time
after it, where a negative hold means that the data may change before the
edge.

======== ========== ========== ================= ================
Corner   Setup (ps) Hold (ps)  Setup slack (ps)  Hold slack (ps)
======== ========== ========== ================= ================
SS       410.0      -114.3     59.0              164.3
TT       245.1      -54.5      223.9             104.5
FF       159.3      -20.2      309.7             70.2
======== ========== ========== ================= ================

The input paths carry delay cells for hold, because the registers see the
clock 140 to 231 ps after the pin while the data may change 50 ps after it.
These cells make the converter inputs the block's tightest setup paths at SS.

Channelizer outputs
-------------------

Every output comes from a register. Sign-off holds the outputs to the
channelizer's budget counted from the mean clk_dsp arrival at the block's
registers: they must settle within 380 ps of the next edge and must not
change until 40 ps after the edge, which is the hold that the channelizer
needs. In signoff-05 they met it with 216.5 ps of setup slack at SS and
31.3 ps of hold slack at FF.

Measured from the clk_dsp edge at the block's ``clk_dsp`` pin, the outputs
change inside these windows (ps). The arrival times were read from the
sign-off database, parasitics and functional constraints of signoff-05 in a
timing session of their own, whose slacks equal sign-off's.

======== ================ =================
Corner   Earliest change  Latest settling
======== ================ =================
SS       364.3            526.4
TT       268.9            371.6
FF       215.4            287.7
======== ================ =================

A channelizer register therefore keeps its 40 ps hold at FF as long as its
clock edge comes no later than 175.4 ps after the edge at the block's
``clk_dsp`` pin, plus the wire delay from the block's output pin to it. These
figures are for the 4 fF load of the constraints. The block's Liberty views
from ``make handoff`` give the output arcs of each corner over a range of
loads and clock slews.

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

The block's static drop may be at most 3% of the supply on each rail, and
that 3% is the block's own share, measured from its supply pins. The drop in
the top's grid, from the chip's supply to these pins, adds to it, so the top
must budget its own grid for what remains of the chip's limit. In signoff-05
the block dropped 15.6 mV (2.23%) on VDD and 15.7 mV (2.24%) on VSS at the
typical corner, at ``u_snap_a0``, with 66.1 mW of workload power.

Sign-off fed each net along the full length of its 31 M7 pins. If the top
contacts the pins only where its own straps cross them, the drop inside the
block will be larger than these figures, and the block must be run again with
those crossing points as its feed points. That run has not been made.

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

``make handoff`` builds the views from the signed-off routed database: GDS,
LEF abstract, Liberty timing views (one per corner, each written in a session
of its own), the netlist, SPEF and the SDC of both modes.
The timing views are written from the functional constraints without their
input drivers, because the top adds its own and a driver in the view would
be counted twice. The macros have typical views only, so every corner's view
carries their 10% derate and is an estimate where a macro path binds.

``make handoff`` then checks the abstract against the routed layout
(``scripts/check_abstract.py``): the size and every pin must match, each
reserved M7 track must be free of obstructions and pins, no obstruction may
come within one spacing of a reserved track, and every M7 shape of the
block's own routing must lie under an obstruction or a supply pin.
``make check-abstract-bad`` shows that the check fails the router's
unprocessed abstract, an abstract without its M7 obstructions, and one with a
wrong size, a moved pin and an obstruction widened towards a reserved track.
