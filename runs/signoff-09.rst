signoff-09: release 1.1 with the RTL patch alone
================================================

The first sign-off of ``signoff/feq_clip.toml`` ran on the ECO database of
eco-02 while the patch held the RTL change alone, with the bench of release
1.0. It failed, as expected, where that bench meets the new register::

    FAIL  bench        16 of 17 items passed, 825 s
            fail run/test=registers: ... read of unmapped 0x024 (0x024) accepted, expected apb_pslverr
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for feq_clip: run once with --record, and commit it
    SIGNOFF FAIL feq_clip (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

Coverage, mutants and gatesim failed on the same bench run. Everything that
judges the edit itself passed: frozen (7 of 7, with the 75 new clock sinks
listed), equiv of the ECO netlist with the patched synthesis, rtl, slack,
clocks, electrical, routing, drc, lvs, ir and the goals on the size of the
edit. The bench of release 1.1 and the record row came next.

================ ============== ==============
Figure           signoff-08     signoff-09
================ ============== ==============
Setup, func SS   +101.0 ps      +22.8 ps
Hold, FF         +8.1 ps        +2.7 ps
Placed cells     44,871         45,523
Cell area        6,784.4 um2    6,863.5 um2
IR drop          2.66%          2.66%
Power, workload  65.9 mW        66.1 mW
Clock slew       27.8 ps        45.9 ps
================ ============== ==============

The worst setup path is now the counter's own loop, and the worst hold a scan
hop between two new counter flops. The clock slew rose where new flops hang
on existing leaves.
