signoff-07: release 1.0 from a clean checkout
=============================================

A clean clone of commit ad93858 ran ``make signoff`` exactly as the README
gives it, with an empty home folder and no overrides, from 17:51 to 18:12
(21 minutes): synthesis, the layout to GDS, the routed timing, the ECO stage,
``signoff run --release`` in both modes at every corner, every check of the
project's own with its bad inputs, and the hand-off views with their checks.
``make handoff`` afterwards found every view built and the abstract check
passing. ::

    SIGNOFF PASS feq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.10104 hold_slack_ns=0.0081 ... power_mw=65.936 ...
    drop/VDD: 2.656 % (at most 3), 18.6 mV at u_snap_a0.u_ram (87.34, 90.84)
    handoff_sdc: PASS, 38 items
    views: PASS, 30 items
    check_abstract: every item passed
    exit 0

The lock check reads N/A in a clone outside the work area, which has no locked
limits beside it. The same layout passed it in the work tree, where the same
sign-off gave SIGNOFF PASS with 29 checks.

Repeatable build
----------------

The final DEF of this run, that of a second clean clone at commit ea2791c
(``make eco``, which changed only the feed points and documents since), and
that of the work tree are byte for byte the same (SHA-256 2a2153dba028...).
The GDS streams differ only in their time stamps: KLayout's layout comparison
finds the two equal.

Results
-------

============================== ================ ================
Figure                         signoff-05       signoff-07
============================== ================ ================
Setup, worst of all clocks     +59.0 ps         +101.0 ps
Hold SS / TT / FF              +29.7 / +15.7 /  +30.5 / +15.8 /
                               +7.5 ps          +8.1 ps
Hold at TT, own script         +11.9 ps         +12.4 ps
Hold buffers                   1.52%            1.36%
Insertion clk_dsp / clk_est SS 258.3 / 301.6 ps 236.7 / 288.8 ps
Skew clk_dsp / clk_est SS      50.6 / 72.7 ps   36.3 / 60.2 ps
clk_est after clk_dsp, SS      26.1 ps          31.7 ps
Crossing skew, SS              39.3 ps          46.5 ps
SLVT share                     6.2%             6.5%
Static drop, worst rail        2.24%, along     2.66%, at 310
                               the whole pins   points a net
Power, workload at TT          66.1 mW          65.9 mW
Cells routed                   44,751           44,871
Utilization start / final      53.6% / 58.4%    53.6% / 58.3%
Decap                          none             120 pF, 3,365 um2
============================== ================ ================

Setup gained 42 ps because hold is no longer padded with ideal clocks ahead of
the trees. The worst path is now the synchronized reset's fan-out to the
converter input registers (``u_fir_a.sample[21]``). The drop rose because
sign-off now feeds the grid only where the top's straps are assumed to cross
the pins.

Not checked: scan capture, the macros at any corner but typical (every macro
figure is an estimate), and the seven surviving mutants beyond the arguments
in ``doc/verification.rst``.
