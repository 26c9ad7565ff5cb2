signoff-13: release 1.0 rebuilt from its commit
===============================================

To show that release 1.0 still builds as the README's release table says,
``make signoff THREADS=6`` ran on a clean clone of commit ad93858 with an
empty HOME and the locked limits beside the checkout, while release 2.0
stood on the main line::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=41207 ... power_mw=65.936 ... setup_slack_ns=0.10104 hold_slack_ns=0.0081

The figures equal those of signoff-07: setup +101.0 ps, hold +8.1 ps at FF,
41,207 cells in synthesis and 65.9 mW. Every check of the project's own and
every hand-off view of that commit then passed, each failing its bad input
as it must, and the whole run took 59 min 30 s. Release 1.1 (d6a8c23) was
not rebuilt again after signoff-10.
