grade-03: the grade report's shift hold agrees with the flow's
==============================================================

Since route-05 the grade timing report (``make grade``) gave a shift hold at
FF of -16.3 ps at ``scan_out[10]``, where the flow's routed report gave +8.4 ps
and sign-off +7.6 ps on the same database, so its shift figures were not
used. Run route-05 put this down to the report's ``set_logic_dc`` on clock
gate enables held at 1. That diagnosis was wrong.

Cause. Three sessions of shift mode at FF on the signoff-20 database (DEF
sha256 7525d2ac, rebuilt from commit 54efb0f) separated the two candidates:

=========================================== ===================== ================
Session                                     Worst shift hold, FF  Endpoint
=========================================== ===================== ================
report as it was                            -16.33 ps             ``scan_out[10]``
without ``set_logic_dc`` in shift           -16.33 ps             ``scan_out[10]``
parasitics read before the constraints      +8.43 ps              a scan hop in FIR A
=========================================== ===================== ================

The constraints take the reference register of every port budget from the
clock arrivals at the moment they are read (``at_mean_arrival``). The report
read the SPEF after the constraints, so the register nearest the mean was
chosen without wire delay, and its arrival with the wires was about 25 ps
from the true mean. Sign-off and the flow's report read the parasitics first.
In shift mode every port is timed against scan_clk, so the outputs showed it.

Fix. ``flow/grade_timing.tcl`` reads the SPEF ahead of the constraints for a
routed database, with a comment that gives the reason. The placed database
keeps its order, since its clocks are ideal. ``scripts/grade_report.py``
compares the flow's report with the sessions at the database's own period
(``--reference-period``, ``DSP_PERIOD_PS`` in ``make grade``), since
release 3.0 the database is built at 800 ps and not at 889 ps. Two bad cases
of ``make grade-bad`` no longer failed for the reason they name on a database
that meets timing, and are now built to fail: the endpoint that no group
takes is also made to fail by the copy, and the flow's report is a copy with
a shift hold of 999.9 ps.

Result on the main line's build of the release 3.1 sources (``make eco``, 5
min 13 s, then ``make grade``, 55 s):

.. code-block:: text

   Against the flow's routed report at 800 ps (build/feq/eco/reports/routed/routed_timing.txt)
     mode  check      flow     here
     func  setup      61.2     61.2
     func  hold        8.1      8.1
     shift setup    4563.9   4563.9
     shift hold        8.1      8.1

   FAIL 1 failing setup endpoints of func in no group, first u_unknown.u_second_rank.product_a[29]$_DFF_P_/D
   FAIL worst hold of shift at 800 ps is 8.05 ps here and 999.9 ps in the flow's report
   the grade report failed every bad case, as it must

The report now agrees with the flow's report in both modes. Against
sign-off it differs by the same 0.8 ps in both modes (+8.4 and +7.6 ps on the
signoff-20 database), because sign-off extracts its own parasitics. The
report prints its shift figures again. This build of the 3.1 sources differs
from release 3.0 only in REVISION, and it gave setup +61.2 ps and hold +8.1
ps at FF in the flow's report. It was not signed off.
