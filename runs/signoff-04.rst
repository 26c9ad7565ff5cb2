signoff-04: make signoff with the hand-off views and twelve bench runs
======================================================================

A clean clone of commit 52f9318 was built with ``make signoff THREADS=8`` in
an empty build folder, as in signoff-03. Since then the testbench gained the
run ``aimed_bypass``, coverage got five exclusions with their reasons, the
scan shift moved to the routed netlist, and ``make signoff`` builds the
hand-off views and checks the abstract. No input of the layout changed. The
run took 18 minutes. Verdict::

    SIGNOFF PASS feq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEF is identical to that of signoff-03, and every figure of the
command equals signoff-03's. The GDS differs only in its time stamp.

Changes against signoff-03
--------------------------

=========================== ===================== =====================
Figure                      signoff-03 (a084816)  signoff-04 (52f9318)
=========================== ===================== =====================
Bench runs                  11                    12
Gate simulation             22 of 22 pass         24 of 24 pass
Line coverage               99.17% (1,079/1,088)  100% (1,074/1,074)
Branch coverage             98.59% (491/498)      100% (489/489)
Mutants, all / control      86.7% / 85%           86.7% / 85%
Scan shift                  placed netlist        routed netlist
Hand-off views              not built             built, abstract
                                                  check passed
=========================== ===================== =====================

Every own check passed with the figures of signoff-03, and each failed its
bad input. The abstract check passed on the new LEF::

    PASS size: abstract 166.32 by 105.84 um, die 166.320 by 105.840 um from (0 0)
    PASS pins: 300 pins in the layout, 300 in the abstract, 0 differ
    PASS reserved tracks: 867 of 867 reserved M7 tracks free of obstructions and pins
    PASS reserved spacing: 0 reserved tracks with an obstruction or pin closer than 0.032 um
    PASS own M7 routing: 3943 of 3943 M7 shapes of the block's own routing obstructed or a pin

and failed the router's unprocessed abstract (0 of 867 reserved tracks
free), an abstract without M7 obstructions (1,240 of 3,943 shapes covered,
the supply pins alone) and one with a wrong size, a moved pin and a widened
obstruction.

The views are the GDS, the netlist, the LEF, the SDC of both modes, and
Liberty and SPEF at the slow, typical and fast corners. The clock-to-output
arc of ``chan_a_data[0]`` at the smallest load is 432.4 ps in the slow view,
307.9 ps in the typical and 237.9 ps in the fast, so each view carries its
own corner's delays.

Release bars
------------

On the same build, ``signoff run signoff/feq.toml --release -D build=build/feq
--out build/signoff-release -j 8``, which allows nothing open, gave the same
verdict and figures::

    SIGNOFF PASS feq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff`` runs the command with ``--release`` from now on.

Repeat at the release bars (signoff-05)
---------------------------------------

A clean clone of commit b10ad03, whose ``make signoff`` runs the command with
``--release``, was built the same way in 21 minutes. The command gave SIGNOFF
PASS at the release bars with the figures above, every own check passed and
failed its bad input, the scan shift of the routed netlist passed, and the
hand-off views were built with the abstract check passing. The final DEF is
identical to that of signoff-03 and signoff-04.
