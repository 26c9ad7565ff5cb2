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

The supply pins are minimum-width M7 straps, one VDD and one VSS every
5.376 um (28 pitches of the reserved tracks), on the block's own M7 tracks and
joined to the M6 straps below. The top must land its supply on these pins
between its bus wires. Sign-off feeds the block at the points where the top's
supply straps are assumed to cross the pins, so the block's static drop (at
most 3% per rail) is measured from those points. If the top's straps cross at
other places, the block's figure must be rerun with those points. The block is
one flat level, so the 3% is its own limit at its pins. Any drop in the top's
grid comes on top of it.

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
