signoff-19: release 2.1 rebuilt from commit 908876c beside the 3.0 work
=========================================================================

Release 2.1 stays the 1.125 GHz grade, so it was rebuilt once from its commit
while release 3.0 was made, in a clone of its own outside this work's build,
with an empty HOME::

  git clone ... rel21 && git checkout 908876c
  env -i PATH=... HOME=(empty) make signoff THREADS=4

The run built release 2.0 from the RTL to the ECO stage, signed it off, made
the 2.1 edit on its spare cells and signed that off, then ran every check of
the project's own, the hand-off views and the power estimate with GATE_OFF
at 1, in 104 min 13 s on a machine shared with the 3.0 builds. make ended
with status 2.

::

  SIGNOFF FAIL feq (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL feq_gate (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults
  fail files: 13 of 31 locked files are missing or changed: signoff/feq_fast.limits.toml, tb/feq_gate_tb.sv, tb/feq_tb.sv, ...

The lock check compares the checkout with the lock of today, which gained
the 1.25 GHz grade's limits and, from release 3.0 on, the locked bench. At
908876c those files are the 2.1 bench and no grade limits, so this item
cannot pass at that commit. Every other check of both configurations passed,
``frozen``, ``goals`` (0 cells changed, 32 rerouted nets) and ``record``
(17 of 17 figures within 2% of 908876c's ``runs/signoff.csv``) included. The
only own check that failed is ``gate-function``, which runs sign-off's lock,
design and bench and stops on the same lock item; all other own checks, the
hand-off views and every bad case behaved as at signoff-17.

With the lock of 908876c beside a copy of that commit (``signoff/feq.limits.toml``
alone, the file that the commit holds), the lock item passes for both
configurations::

  LOCK PASS
  PASS  lock         2 of 2 items passed        (feq)
  PASS  lock         1 of 1 items passed        (feq_gate)

Figures against signoff-17:

================================ ================== ==================
Figure                           signoff-17         signoff-19
================================ ================== ==================
Setup, worst (func SS), 2.0      +65.383 ps         +65.383 ps
Setup, worst (func SS), 2.1      +65.403 ps         +65.403 ps
Hold, worst (FF), both           +8.795 ps          +8.795 ps
Power, workload at TT, 2.1       66.310 mW          66.31 mW
Power with GATE_OFF at 1         73.859 mW          73.859 mW
Cells in synthesis, 2.0, 2.1     41,925, 41,698     41,925, 41,698
Wire length, 2.1                 252,336.7 um       252,340 um
Spectrum interval                1,591              1,591
================================ ================== ==================

Release 2.1 rebuilds from its commit with its figures. The 2.0 routed DEF of
this run (sha256 a873ba56...) gave ``flow/feq_pins.tsv``, and the 2.1
abstract of this run gave ``tests/reference/feq_2_1_frame.txt``, the pins
and frame that release 3.0 keeps.
