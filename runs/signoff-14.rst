signoff-14: release 2.1 signed off in the work tree, first edit
================================================================

``signoff run signoff/feq_gate.toml --record`` ran in the work tree on the
database of the first edit of run gate-01, in which every changed net was
routed anew, with the patch of commit 53789ca (the 2.1 RTL and its
assertions, the twelve runs of the 2.0 bench). It gave SIGNOFF PASS, 29
checks passed in 31 minutes, and wrote the ``feq_gate`` rows of
``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1840 s
    SIGNOFF PASS feq_gate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ============ ============
Figure                           2.0          2.1, first
                                 (signoff-12) edit
================================ ============ ============
Setup, worst (func SS)           +65.4 ps     +65.9 ps
Hold SS, TT, FF                  +31.1,       same
                                 +17.2, +8.8
                                 ps
cells added, removed, resized,   none         0, 0, 0, 0
moved
Nets rerouted                    none         32
Power, workload at TT            66.309 mW    66.311 mW
Wire length                      252,017 um   252,295 um
Mutants, all and control         90%, 85%     90%, 90%
================================ ============ ============

The setup figure moved because a rerouted net coupled to the clk_dsp root
net (run gate-01). The release edit keeps each changed net's own wires, and
its sign-off is signoff-15. The hand-off checks of this run compared the
views with the sign-off report of an older run, since the checks' sub-make
did not yet name the 2.1 report, and the abstract comparison failed on the
M7 obstructions that the first edit changed. Both were fixed before
signoff-15.
