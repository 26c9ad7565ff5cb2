signoff-02: full sign-off of the routed layout
==============================================

The layout of route-01 (commit 763689f) was judged with ``signoff run
signoff/feq.toml -D build=build/layout/main5 --out build/signoff-full -j 8
--record``, both modes (func, shift) at SS, TT and FF. The run took 11
minutes. Verdict::

    SIGNOFF PASS feq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record:
``runs/signoff.csv`` holds the fifteen figures that this run wrote, and the
command compares every later run with them.

Results
-------

=============================== ============================================
Figure                          Value
=============================== ============================================
Setup, func SS / TT / FF        +59.0 / +223.9 / +309.7 ps
Hold, func SS / TT / FF         +29.7 / +15.7 / +7.5 ps
Setup, shift SS                 +4,563 ps
Hold, shift SS / TT / FF        +29.7 / +15.7 / +7.5 ps
Clock latency (shift SS)        302 ps
Clock skew                      45 ps
Port skew                       31 ps (clk_dsp ports within 6 ps of the mean)
Clock slew at TT                28.8 ps (limit 60)
Mean arrival, func SS           clk_dsp 237.2, clk_est 262.5, pclk 251.7 ps
Static IR drop                  2.24% on VSS, 2.23% on VDD (limit 3%)
Power                           66.1 mW, 47.2 of it in the macros
Cells, cell area                44,751, 6,795.8 um2, 59.0% with macros
Wire, vias                      247,014 um, 415,040
Router violations, DRC          0, 0 (13,079 markers in rules that stock
                                blocks break too)
=============================== ============================================

The worst setup path runs from ``conv_b_data[27]`` to ``u_fir_b.sample[27]``
at func SS, and the worst hold from ``u_avg.update_power[30]`` to the scan
input of ``u_fft.u_power.e_im[9]`` at FF. The largest drop sits at
``u_snap_a0``, 15.7 mV.

Runs between the first and this one
-----------------------------------

================ ========= ================================================================ =======
Run              Commit    Misses                                                           Verdict
================ ========= ================================================================ =======
signoff-01       521d117   shift hold -121.4 ps, shift output hold -39.3 ps, func hold      FAIL
                           -33.6 ps on scan_in, workload on the final netlist, unread
                           inputs, RTL at seven taps, no record
second run       2312993   func hold -11.5 ps and shift hold -9.8 ps, from ``scan_in[5]``   FAIL
                           at FF; workload on the final netlist (bench rule on scan_out)
third run        00fa6bf   shift hold -5.9 ps at FF, ``u_apb.u_cdc.request`` to its         FAIL
                           synchronizer
fourth run       14c95d6   none                                                             PASS
this run         763689f   none                                                             PASS
================ ========= ================================================================ =======

route-01 gives the cause and fix of each layout miss. The unread APB inputs
were listed under ``[[allow]]``, the RTL default became eleven taps, and the
bench now asks for a known ``scan_out`` in the functional mode, not 0, each in
its own commits. The fourth run passed with the testbench changes still
uncommitted; this run used only committed files.

Not checked here
----------------

The project's own scripts (hold-buffer area per domain, hold at TT, insertion
and skew per tree, SLVT share, pin sides, reserved tracks, scan shift through
every chain) did not run in this sign-off.
