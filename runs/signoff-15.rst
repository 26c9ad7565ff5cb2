signoff-15: release 2.1 candidate from a clean checkout
=======================================================

``make signoff THREADS=8`` ran on a clean clone of commit 7cb401e with an
empty HOME and the locked limits beside the checkout. It built release 2.0
from the RTL, signed it off, made the release 2.1 edit on the 2.0 database
(``make gate-eco``), signed that off and ran every check of the project's
own and the hand-off views on the 2.1 database, in 99 min 30 s::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_gate: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check of ``feq_gate`` compared the run with the rows of
``runs/signoff.csv`` that signoff-14 wrote, and passed.

Release 2.0 in this run has the figures of signoff-12. Every own check on
the 2.1 database passed, and every bad input failed as it must, with one
exception: ``make gate-abstract-bad`` did not fail the DEF half of the
abstract comparison. Its bad input moved the first placed component of the
DEF, which the comparison does not read, so the bad case lacked the
``FAIL pins`` line. Commit e24e145 moves a pin of the PINS section instead,
and the bad case then failed its DEF half as it must in the same clone.

Figures of release 2.1 against 2.0, both from this run:

================================ ============== ==============
Figure                           2.0            2.1
================================ ============== ==============
Setup, worst (func SS)           +65.4 ps       +65.4 ps
Hold SS, TT, FF                  +31.1, +17.2,  +31.1, +17.2,
                                 +8.8 ps        +8.8 ps
Power, workload at TT            66.309 mW      66.310 mW
Cells in synthesis               41,925         41,698
Cells placed (sign-off's count,  46,295         46,295
with the 481 spares)
Cell area (sign-off's count)     6,982.6 um2    6,982.6 um2
Utilization (sign-off's count)   60.1%          60.1%
IR drop (VDD)                    2.66%          2.66%
Wire length                      252,017 um     252,337 um
Cells added, removed, resized,   none           0, 0, 0, 0
moved
Nets rerouted                    none           32 (goal at most 32)
Mutants, all and control         90%, 85%       90%, 90%
Coverage, lines and branches     100%, 100%     100%, 100%
================================ ============== ==============

The synthesis cell count of 2.1 is that of the patched copy, which the
synthesis script maps afresh (41,698 cells), while the 2.1 database holds
the 2.0 cells and twelve spare cells put to use. Wire length rose by the
new wires of the edit (run gate-01).

This run is not the release run: the patch changed after 7cb401e (the
workload run takes ``+gate_off`` for the power estimate at GATE_OFF 1,
commit dc31f5c), and the abstract bad case was fixed after it. The release
run is signoff-16.
