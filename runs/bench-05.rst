bench-05: REVISION 0x31 and the bench's expected REVISION from its design file
==============================================================================

Release 3.1 is a new base layer, so STATUS[31:24] REVISION reads 0x31. The
RTL constant (``feq_est_ctrl``), the model and its tests, the interface, the
specification and the integration notes change with it (commit 10208c4).

The locked bench of release 3.0 held 0x30 in its checks. The expected value
is now one constant of the bench, ``EXPECTED_REVISION``, set by the define
``FEQ_REVISION`` that the bench of each design file passes (8'h31 in
``design.json`` and ``design_fast.json``). The bench gives it no default, so
a design file without it does not build. Against the bench of commit
54efb0f, ``git diff 54efb0f -- tb/ tests/cases/`` shows eight lines added and
six removed in ``tb/feq_tb.sv`` and ``tb/feq_tb_gate.svh``, all of them
REVISION: the constant and the STATUS value built from it, the check of
every STATUS read, its failure message and three progress lines that print
it. No case file changed. ``tb/feq_tb_control.svh`` stays locked, so its
message "expected 0x30000001 or 0x30000000" still names 0x30, although its
check compares with the constant.

Sign-off's function checks on the sources of commit 10208c4, each with its
own ``--out``, on a machine loaded by a layout run beside them:

.. code-block:: text

   signoff run signoff/feq_fast.toml --only lock,design,bench --out build/rev-check/feq_fast -j 3
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        17 of 17 items passed, 464 s
   figures: bench_spectrum_cycles=1591 rtl_simulation_s=39.0

   signoff run signoff/feq.toml --only lock,design,bench --out build/rev-check/feq -j 3
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        17 of 17 items passed, 581 s
   figures: bench_spectrum_cycles=1591 rtl_simulation_s=35.7

The simulation times of 39.0 and 35.7 s against the bench's 40 s came from a
machine with a load of about 8 to 15. On a quiet machine the same bench took
20.4 s (signoff-20). The margin stays the open item that bench-04 named.

``make bench-revision-bad`` builds the bench in the four-state simulator with
8'h30 expected, and the registers run fails on the 0x31 RTL::

  BENCH FAIL [registers] 140562.354 ns, clk_dsp edge 175703, pclk edge 14055: STATUS read 0x31000001: expected REVISION 0x30 in bits 31:24 and 0 in bits 23:5

Without the define the bench does not build: the simulator stops at the
line of the constant in ``tb/feq_tb.sv``. The same run with the design file's own define passes and prints
``96 STATUS reads carried REVISION 0x31``.
