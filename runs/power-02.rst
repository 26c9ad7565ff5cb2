power-02: workload power of release 3.1 in two parts
====================================================

Sign-off's power check ran on the release 3.1 layout (commit 04a5eab, the
record run of commit f34e9d0 on build g3) and ``make power-report`` split its
instance table with the workload counts of ``make power-activity``. The
workload and window are those of power-01 (71,791.5 ns, 89,739 clk_dsp and
44,840 clk_est cycles), and the release run signoff-21 gave the same total.

Power by class (mW), against release 3.0 (power-01):

================================ ========= ========= =========
Class                            3.0       3.1       Change
================================ ========= ========= =========
Clock network                    3.656     3.438     -0.218
Sequential                       10.686    10.714    +0.028
Combinational                    7.336     7.252     -0.084
Macro views                      21.079    2.756     -18.323
Moved by the design              42.757    24.160    -18.597
Fixed macro powers               31.160    31.160    0
Workload total                   73.917    55.320    -18.597
================================ ========= ========= =========

The saving of each gate group on its macro clock pins, at the kit's 1.345 pJ
a transition:

=============================== ================= ================= ========
Pins                            Edges, 3.0        Edges, 3.1        Saving
=============================== ================= ================= ========
4 snapshot write clocks         89,739 each       320 each          13.40
4 snapshot read clocks          14,314 each       640, 640, 512,    2.06
                                                  512
2 average macro clocks          44,840 each       6,942 and 6,430   2.86
=============================== ================= ================= ========

Every gated pin sees exactly its enabled cycles on the snapshot macros. The
average macros see 530 edges each beyond their accesses: one after each
APB bin read, while the request stays high, and five in the clk_est reset
and clear. The FFT working stores keep the FFT gate (9,216 and 11,520 of
14,314 edges used). The gates, their enable registers and the split read
enable cost about 0.05 mW, inside the changes of the other classes, which also
hold the new layout's clock tree and hold repair. The saving was estimated at
18.45 mW in power-01, and 18.60 mW was measured.

The saving rests on the kit's placeholder clock-pin energy and on typical
macro views. The activity comes from a run without cell delays, so glitch
power is not counted. The fixed part is the specification's full-activity
macro power, which sign-off adds to each macro whatever its activity.
