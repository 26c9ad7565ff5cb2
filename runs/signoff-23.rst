signoff-23: release 3.2 from a clean checkout, own checks complete
==================================================================

``make signoff THREADS=8`` ran on a clean clone of commit a339e59 with an
empty HOME and the locked limits beside the checkout, in 59 min 33 s on a
machine shared with a CI run. The build repeats that of signoff-22: the
final DEF is byte-identical (sha256 51b89b46...), so every figure of
signoff-22 and its pictures hold for this run::

  SIGNOFF FAIL feq_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
  not applicable: frozen, antenna, rebuilt, levels

The four failures are the locked ``aimed_bypass`` run, as in signoff-22, and
each stands in ``signoff/pending``. The release bars apply no pending row, so
release 3.2 is not signed off. The goals passed, with
``bench_max_spectrum_cycles`` at 2,240 against 2,400, the faults check failed
each of the three gate fault copies, and the record check compared 17
figures with ``runs/signoff.csv``.

Every check of the project's own passed, and 74 bad cases failed as they
must. make ended with status 2, from the sign-off verdict alone. Among them:

- ``gates-open``: every group of forced-open macro gates printed exactly the
  gated run's lines, ``aimed_bypass`` included as a listed miss; the
  comparison refused the same failed run without its row
  (``compare-listed-bad``).
- ``function-standin``: coverage 99.7% of lines and 99.6% of branches, and
  mutants 28 of 30 (93%) and 18 of 20 in control logic (90%), survivors 21,
  25, 91 and 98, on the eleven runs other than ``aimed_bypass``.
- ``interval`` (2,240 with one loop, 1,591 with both, at every tap count and
  both periods) and ``binread``, each with its bad copy failing.
- ``schedule-asserts-bad``, ``bench-listed-bad``, the probe bench with
  ``aimed_bypass`` failing as listed, ``bench-main`` and ``bench-1000``
  open on the same run, the hand-off views, spares, abstract frame, gated-pin
  check and gate report.

Not checked: sign-off's coverage and mutants of the full bench; the
last-cycle case of a bypass set at the start of a step; scan capture; the
probe top on the netlists.
