place-05: adaptation engine sums and response in two halves
============================================================

grade-01 found the tap synthesis sums of the adaptation engine 35.5 ps short
at 0.800 ns (``s4_bin`` to ``sum``) and the response 35.3 ps short (``sum``
to ``response``). Both registers read ``sum``, so a move out of ``sum`` to
``response`` must cover both misses (design review FG-04).

The change (commit 187ec9c, ``rtl/feq_adapt.sv``):

- The trapezoid weights ``sum_keep`` and ``sum_double`` are registers decoded
  one stage ahead from ``s3_bin``, so the decode leaves the path into the sums.
  ``s4_bin[8]`` remains as ``s4_last``.
- Each 40-bit ``sum[d]`` is added in two 20-bit halves. The two carries out of
  the lower half wait in ``sum_carry[d]`` and enter the upper half one cycle
  later, so the true sum is ``sum + (sum_carry << 20)``. The coefficient
  reader adds the carries back in, in the slack of ``sum`` to
  ``coefficient``.
- ``response`` is split at bit 16, with its carries in ``response_carry``
  (3 bits) folded in on the way to ``realized_gain``.

Every port result stays cycle for cycle: the locked bench passes at 0.800 and
0.889 ns (17 of 17 items, every run, spectrum interval 1,591), the model tests 25 of 25, the
four-state runs 12 of 12 at both grades. The registers ``sum``, ``response``,
``sum_carry``, ``response_carry``, ``sum_keep`` and ``sum_double`` hold other
contents than before, so no equivalence with the old RTL applies: the equivalence check of
the old RTL against the new netlist and a sequential proof of the unit from
reset both ended undecided (exit 2). The new RTL against its placed netlist
is equivalent (exit 0).

A carry-save accumulate with a prefix adder and no new register was tried
first and took 58.4 um2 in synthesis, so the split was taken: 41,908 cells and
9,074.9 um2, +69 cells and +10.4 um2, 9 registers more.

Slack at SS, placement, ideal clocks, 800/1,600 ps:

=================================== ========== =================================================
Path                                Before     After
=================================== ========== =================================================
``s4_bin`` to ``sum``               +237.5     gone; ``sum_double`` +221.1, ``sum_keep`` +256.6
into ``sum_carry`` (new)            none       +187.8 (from ``sum_double``)
products to ``sum``                 +378.7     +353.7
``sum`` to ``response``             +156.3     +353.6 (``sum_carry`` +351.7)
``sum`` to ``response_carry`` (new) none       +312.8
``sum`` to ``coefficient``          +703.9     +413.1 (``sum_carry`` +413.6)
``response`` to ``realized_gain``   +376.2     +261.2 (``response_carry`` +453.0)
whole unit, worst                   +125.5     +151.9 (``s2_bin`` to ``cosine``, untouched)
=================================== ========== =================================================

The figures before the change come from a placement of the unchanged RTL of
its own, whose engine kept +125.5 ps (grade-02's placement gave +4.0 ps at a
band limit accumulator, which shows how much one placement differs from
another). These are the readers of every changed register. The paths into the sums
lose about 50 ps at placement, because synthesis builds each 20-bit half as a
ripple chain of RVT cells where the 40-bit sum had SLVT cells; they keep
+187.8 ps. The sign-off figures of the engine are in the release run.

The five fault copies of the engine were written again against the new lines
and each fails its run at 0.800 ns. Mutants and coverage of feq_fast pass
(coverage 100%, mutants 90%, control 85%). Mutant 91 (``adapt_select``
stuck at 0 in ``feq_est_ctrl``, a unit this change does not touch) survives
now: on the old RTL its proof showed that it changes no output, and on this
one the proof ran out of time. The design holds at most 7 carries in
``response_carry``, so the split needs TAPS of 13 or fewer (11 is built).
