signoff-11: release 2.0 integrated in the work tree
===================================================

The output stage (runs output-01 to output-04) and the spare cells (spare-01
and spare-02) were built side by side from the release 2.0 RTL and then
joined at commit 30ec28d. Both had added a minimum input delay on the APB
inputs against scan_clk to the flow's constraints, for the same hold miss in
scan shift, and the joined constraints keep one. The output regions take the
rows of the east column from y 35.64 to 62.10 um, and the east spare group
c8r2 falls inside the region of A. The spare cells are placed after the
output stage and take free sites only, so that group stands between each
row's register and its inverter, delay cell and buffer (x 162.5 to 163.4 um).
The floorplan check found every output register in its region and within
5 um of its pin, and the spare list check found every spare cell in place.

``make eco`` rebuilt the joined design from synthesis on the pinned 8 layout
threads. The flow's routed report after the ECO read:

.. code-block:: text

   Worst of all clocks
     func   FF     hold        9.3
     func   SS     setup      61.2
     shift  FF     hold        9.3

``signoff run signoff/feq.toml --record`` on that database gave
``SIGNOFF PASS feq: 27 passed`` (lock and record not applicable in the work
tree's copy, frozen, antenna, rebuilt, levels and faults not applicable) and
wrote the figures into ``runs/signoff.csv``: setup +65.4 ps, hold +8.8 ps at
FF, 66.3 mW, 6,982.6 um2 of cells with the spare cells.

Every project check then ran on the same build and passed, with its bad input
failing, except the two bad cases of the scan chain description:

.. code-block:: text

   Error: write_scan_chains.tcl, 195 scan chains: scan enable of
   u_adapt.coefficient_load$_DFF_P_ passes through rebuffer2252

Placement repair had buffered the scan enable tree with a clock inverter
(CKINVDCx16), which the chain trace did not accept, so the description of
the placed layout could not be written and both bad cases failed for that
reason instead of their own. The floorplan check had met the same inverters
on the output stage's branch and already followed them. Commit ecc7834 lets
the chain trace count clock inverters as inverters. Both bad cases and the
shift of all 16 chains of the placed netlist then passed, and the release
build (signoff-12) started from commit 42cc996.
