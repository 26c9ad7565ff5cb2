gate-01: GATE_OFF and REVISION on the spare cells of release 2.0
=================================================================

Release 2.1 is built as a metal-only change of the routed 2.0 database
(``make gate-eco``). The 2.0 database of the work tree is the one of
signoff-12 (its final DEF is byte-identical). The run made the edit twice:
first with every changed net ripped up and routed anew, then with each
changed net keeping its own wires and the free M7 stretches closed. The
second is the release.

.. image:: gate-01.png
   :width: 480

The picture shows the twelve spare cells used and the 32 nets routed again,
over the macros: the register file's edit in the middle, where groups c3r0 to
c3r2 stand, and the two long enable nets west to the FFT and adaptation clock
gates.

Nets and spare cells
--------------------

``scripts/eco_gate_nets.py`` simulated the routed 2.0 netlist (46,303
instances) on 4,096 random register states and found each net by function::

    ctrl_select: 1 nets true, 2 complement: _09003_ / _09004_ net1950
    page0_open: 1 nets true, 1 complement: _08352_ / _08353_
    word1: 2 nets true, 1 complement: _08413_ net1628 / _08470_
    word2: 0 nets true, 1 complement:  / _08392_
    ctrl reset: 18 CTRL registers, inverted reset nets in their D logic: net2322 net2327 net2659
    answer_rdata[19]: D cell _50095_ (AO32x1_ASAP7_75t_R), data on A1 (_08874_), enable on A2 (_47847_)

The mapping took one flop and eleven gates from five groups, as the
specification lists. The farthest pins are those of the two clock gate
enables, whose OR gates stand in groups c0r1 and c0r2 beside the gates,
103 and 120 um (summed over their pins) from the GATE_OFF flop. The flop went
into the hop ``u_est_ctrl.swap_total[0][0]`` to ``[0][1]`` of chain 1, whose
ends see the flop's clock within 0.7 ps and which carries no delay cell.

Equivalence with the patched synthesis holds although the flop keeps its
spare name (``spare_c3r1_flop1`` for ``u_est_ctrl.gate_off``): sign-off's
``equiv`` passed in 360 s on the first edit and in 974 s in signoff-14.

First edit: every changed net routed anew
-----------------------------------------

With the old wires of the 32 nets destroyed, the router laid 805 um of new
wire with no violation, and ``signoff --only frozen,slack,electrical,routing``
passed: no cell added, removed, resized or moved, 32 nets rerouted, every
slack met. Two things moved that the edit did not touch:

- Setup at SS rose from +65.4 to +65.9 ps at ``conv_b_data[29]``. The data
  path was unchanged, but the capture clock came 0.55 ps later: the rerouted
  2.0 enable net of the FFT gate (``_08243_``) ran beside the clk_dsp root
  net ``clknet_0_clk_dsp_trunk3062`` and added 0.7 fF to it, which delays
  every clk_dsp sink.
- The 2.1 abstract differed from 2.0's. Two rerouted nets (``_08243_`` and
  ``_08392_``) lost their M7 segments and three new nets took M7, so three
  obstructions left the abstract and three came in.

Release edit: changed nets keep their own wires
-----------------------------------------------

The routing session now leaves each changed net's 2.0 wires in place, and
the router keeps what still serves the net's pins. Every free stretch of M7
is obstructed, so only a changed net's own M7 wire can stand there. The
router laid 847 um with no violation. Most of each tapped net stayed as it
was, for example 264 of 272 wire lines of the reset net ``net2659`` and 156
of 160 of the scan enable net ``net2210``.

The abstract of the 2.1 database equals that of 2.0 (``make gate-abstract``),
and the routed timing of the flow is that of release 2.0 at every mode and
corner, to 0.1 ps:

========= ======== ================ ================
Mode      Corner   2.0 (ps)         2.1 (ps)        
========= ======== ================ ================
func      SS       +61.2, +31.3     +61.2, +31.3
func      TT       +222.8, +17.8    +222.8, +17.8
func      FF       +306.9, +9.3     +306.9, +9.3
shift     SS       +4558.1, +31.3   +4558.0, +31.3
shift     FF       +4631.8, +9.3    +4631.9, +9.3
========= ======== ================ ================

Each cell gives setup, then hold, from the flow's own extraction. The worst
paths are those of release 2.0, none through a changed net.

New paths
---------

``make gate-new-paths`` times every path through an output of a used spare
cell, each mode and corner in a session of its own. The worst of each:

============================== ========== ========== ====================================
Figure                         SS         FF         Where
============================== ========== ========== ====================================
Setup                          +265.7 ps  +513.6 ps  FFT gate enable, from ``est_rst``
Hold                           +46.8 ps   +18.4 ps   GATE_OFF flop to the next scan flop
Clock gating setup             +265.7 ps  +513.6 ps  ``u_fft_cg``
Clock gating hold              +339.5 ps  +185.0 ps  ``u_adapt_cg``
Slew                           115.2 ps   52.4 ps    the GATE_OFF inverter, which drives
                                                     both long enable nets
============================== ========== ========== ====================================

Every new path meets hold at FF with more than the +8.1 ps that release 1.0
held, so no spare buffer was needed as a delay, and the slew is well within
the 320 ps limit.

What was not checked here
-------------------------

The sign-off of the release edit is signoff-15. This run read timing from the
flow's extraction only, and the figures of signoff-14 are of the first edit.
