signoff-10: releases 1.0 and 1.1 from a clean checkout
======================================================

``make signoff THREADS=12`` ran on a clean clone of commit d6a8c23 with an
empty HOME and the locked limits beside the checkout. It rebuilt release 1.0,
signed it off, built the clip counter ECO on its database and signed release
1.1 off, in 88 min 7 s::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check of the project's own passed on both databases, and each failed
its bad input as it must, with one exception. On the 1.1 database
``check-handoff-sdc`` failed its item ``sign-off layout``: the release 1.1
sign-off reads two files named ``6_final.def`` (the ECO database and the
frozen start), and the check found the signed-off layout by that name alone,
so it matched both and could not tell. Its other 37 items passed. Commit
4c64064 finds the layout by its whole path. ``make clip-checks`` then ran
again in the same clone at 4c64064, on the same build, and passed in 18 min:
``handoff_sdc: PASS, 38 items``, the abstract, timing view, scan shift,
hold-buffer, clock, SLVT, utilization, latency and power-on checks, each with
its bad input failing.

Release 1.1 figures (sign-off's and the project's checks on the ECO
database):

============================== ============== ============== ===============
Figure                         Release 1.0    Release 1.1    Limit
============================== ============== ============== ===============
Setup, worst (func SS)         +101.0 ps      +22.8 ps       met
Hold, worst (FF)               +8.1 ps        +2.7 ps        met
Hold at TT, own script         +12.4 ps       +12.0 ps       met
Insertion clk_dsp (SS)         236.7 ps       243.6 ps       350 ps
Skew clk_dsp (SS)              36.3 ps        41.8 ps        80 ps
Hold buffers                   1.36%          1.34%          8%
SLVT share                     6.5%           6.5%           35%
IR drop                        2.66%          2.66%          3%
Placed cells                   44,871         45,523
Coverage, lines and branches   100%, 100%     100%, 100%     90%
Mutants, all and control       86.7%, 85%     90%, 90%       85%, 70%
Cells added, removed, resized,                652, 0, 0, 0,  807, 0, 0, 0,
moved, nets routed again                      839            1,468
============================== ============== ============== ===============

The worst setup path of release 1.1 is the clip counter's own loop, and the
worst hold a scan hop between two new counter flops. Both meet. The release
1.0 figures equal those of signoff-07 and signoff-08.
