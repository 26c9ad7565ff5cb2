signoff-08: release 1.0 rebuilt before the clip ECO
===================================================

Release 1.1 is an ECO on the routed database of release 1.0, so that database
was rebuilt first by ``make signoff THREADS=8`` in the work tree at commit
9dad134, with the build folder empty. It took 45 min 29 s. Sign-off gave::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the project's own passed (``checks: 5 passed, 0 failed``), each
failed its bad input as it must, and every hand-off view was built and checked.
The figures equal those of signoff-07: setup +101.0 ps (func SS), hold +8.1 ps
(FF), hold buffers 1.36% (92.04 um2), IR drop 2.66%. This database is the
start of the ECO in eco-02.
