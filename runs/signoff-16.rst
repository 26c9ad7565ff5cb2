signoff-16: release 2.1 candidate at e24e145
============================================

``make signoff THREADS=10`` ran on a clean clone of commit e24e145 with an
empty HOME and the locked limits beside the checkout, in 93 min 38 s. A
first start of the same run was cut off when its machine shut down, and left
no result. This run gave::

    SIGNOFF PASS feq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_gate: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check and hand-off view passed on the 2.0 and on the 2.1
database, and each failed its bad input as it must, the abstract comparison
of 2.1 against 2.0 in both its LEF and its DEF half included. Release 2.0
has the figures of signoff-12 (setup +65.383 ps, hold at FF +8.795 ps,
power 66.3087 mW, wire 252,016.8 um).

``make gate-power-open`` then ran in the same clone (9 min 34 s) and gave
73.859 mW for the workload with GATE_OFF held at 1, against 66.310 mW at 0:
macro power 53.08 against 47.16 mW, sequential 10.47 against 9.42 mW and
clock 3.69 against 3.11 mW. With the gates held open the FFT, the engine
and the macros on their clocks see every clk_est edge of the workload. Their
reads and writes are those of the run at 0 (the forced-open runs gave the
same accesses), so the rise comes from the clock edges alone, and the macros,
whose views give power per clock edge, take most of it. This is an estimate: the activity comes from a
run without delays, as for the figure at 0.

The run is not the release run, for two faults found in its results:

- The sign-off goal on rerouted nets stood at its first bound, 40, not at
  the 32 nets of the ECO's change list, which the run reported
  (``build/feq/gate/eco/changed_nets.txt``).
- The power estimate with GATE_OFF at 1 was not part of ``make signoff``.

Commit 908876c fixes both, and the release run is signoff-17.
