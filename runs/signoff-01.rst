signoff-01: first full sign-off
===============================

The routed layout of commit 521d117 (route-01 before its pclk fix) was judged
with ``signoff run signoff/feq.toml -D build=build/layout/main --out
build/signoff-full -j 8``, both modes (func, shift) at SS, TT and FF. The run
took 19 minutes. Verdict: ``SIGNOFF FAIL``, 22 checks passed; failed
gatesim, rtl, structure, power, ir, slack and record.

Passed checks
-------------

lock, placement, size, grid, design, crossings, equiv, lvs, parasitics,
electrical, corners, routing (no router violation), bench, coverage, macros,
drc (38 of 187 windows, 13,151 markers in rules that stock blocks break too),
clocks, constrained, exceptions, sdc, mutants and goals
(``bench_spectrum_cycles`` 1,591).

Failed items
------------

.. code-block:: text

   FAIL  slack
     fail hold/func/FF: -0.03361 ns (at least 0), scan_in[4] to
          u_fft.u_power.e_delayed_re[8]$_DFFE_PP_/SI; 5 of 13626 endpoints miss
     fail hold/shift/SS: -0.1214 ns (at least 0), u_apb.u_cdc.request$_DFFE_PP_/QN
          to u_apb.u_cdc.u_request_sync.stage1$_DFF_P_/D; 49 of 20192 endpoints miss
     fail output_hold/shift/FF: -0.03929 ns (at least 0), u_apb.apb_pslverr$_DFF_P_/QN
          to apb_pslverr; 34 of 148 endpoints miss
   FAIL  structure
     fail unread_input: 3 unread inputs not listed under [[allow]]:
          apb_paddr[0], apb_paddr[1], apb_penable
   FAIL  rtl
     fail registers: 2084 of 5422 registers' next states differ from the RTL
   FAIL  gatesim
     fail final/test=workload: BENCH FAIL [workload] ... scan_out is 0xa8f5 in
          functional mode, expected 0 (and nine more runs alike)
   ERROR power, ir
     error run: the workload test=workload fails on the final netlist
   ERROR record
     error run: runs/signoff.csv has no row for feq

Setup met at every corner: +80.3 ps at func SS.

Causes and what followed
------------------------

================ ============================================ ====================================
Item             Cause                                        Follow-up
================ ============================================ ====================================
hold, shift      scan_clk drives every tree in shift; the     pclk tree balanced with clk_est
                 pclk tree reached its registers at 126 ps,   (cts-01, route-01)
                 the clk_est tree at 326 ps
output_hold,     the pclk registers launched 150 ps before    same
shift            the mean arrival that the port budget uses
hold, func       scan_in is timed against clk_dsp in func;    flow constraints check that hold
                 the flow timed it against scan_clk alone,    too; each scan input padded at its
                 and its first flops sit on later trees       first flop (signoff-02)
structure        the APB slave reads neither the byte offset  listed under [[allow]] with their
                 nor penable                                  reasons
rtl              the RTL default was still TAPS = 7, the      RTL default set to 11
                 netlist was built at 11
gatesim, power,  the bench expects scan_out at 0 in           open: the bench's rule against
ir               functional mode; the chains stitched in the  stitched chains
                 layout drive it
record           first full run                               recorded in the next run
================ ============================================ ====================================

Not measured
------------

Power and static IR drop did not run, since the workload run fails on the
final netlist, so the 3% limit of each rail is unchecked.
