place-04: FFT products by a compressor tree and a prefix adder, a trial not taken
==================================================================================

grade-01 found the FFT's products 128.3 ps short at 0.800 ns, with 36 to 41
stages and 1,450 to 1,540 ps of cells, on a netlist synthesized for 0.889 ns.
The plan's first fix is less depth inside the cycle: a compressor tree and a
parallel-prefix final adder in place of the carry chains. The trial wrote the
six 16 x 16 products of ``feq_fft_butterfly`` and ``feq_fft_power`` as a
radix-4 partial-product selection, a tree of 3:2 counters and a Sklansky adder
written as generate and propagate logic, in a module of its own. Synthesis
folds an unprotected prefix adder back into OR chains, so its nodes were kept.

The product registers hold the same values, so the change is combinational
only. The equivalence check proved the trial's synthesized netlist equal to a
reference of the unchanged RTL (exit 0, scan_en at 0). A unit test of the multiplier
checked 2,458,948 products (every 8 x 8 and 9 x 9 pair, every 17-bit square,
196 corner pairs and 2,000,000 random pairs at 16 x 16) and failed a copy
that drops the carry into bit 20. The locked bench passed at 0.800 ns, with
coverage 100% and mutants 90% (control 85%).

Both builds were synthesized at 800 ps and placed (``make synth place
DSP_PERIOD_PS=800``), and each product was timed at SS with ideal clocks and
placement parasitics:

======================== ============================== ==============================
Product                  RTL unchanged                  Trial tree
======================== ============================== ==============================
first rank, a            30 stages, 1,222.5 ps, +199.0  24 stages, 1,280.1 ps, +183.3
first rank, b            38 stages, 1,220.1 ps, +199.0  19 stages, 1,279.3 ps, +194.6
second rank, a           37 stages, 1,268.6 ps, +145.3  20 stages, 1,320.5 ps, +136.3
second rank, b           40 stages, 1,187.9 ps, +231.3  23 stages, 1,278.1 ps, +176.2
power, a                 34 stages, 1,292.0 ps, +157.4  22 stages, 1,179.1 ps, +265.6
power, b                 31 stages, 1,241.7 ps, +179.1  20 stages, 1,265.4 ps, +198.8
power, square            24 stages, 1,106.5 ps, +336.1  34 stages, 1,270.9 ps, +159.6
Cells, area in synthesis 41,839, 9,064.5 um2            43,269, 9,226.0 um2 (+161.5)
======================== ============================== ==============================

The tree halves the stage count, but each stage is slower (the wide fan-out
of the radix-4 selection and the full adders' sum paths), so the cell delay
stays where it was, and the worst product loses 9 ps. It also spends the whole
area budget of the grade. Synthesized for 800 ps, the unchanged product is
already 300 ps faster than in grade-01, because synthesis builds it for the
clock it is given: the -128.3 ps of grade-01 came from a netlist built for
0.889 ns. Without kept prefix nodes the tree took 131.4 um2 and was slower.

Decision: the FFT's RTL stays as it is. The routed database of the unchanged
RTL at 800 ps keeps +41.6 ps at the FFT (route-04). The fault copies of the
FFT (``fault_fft_*.patch``) still apply to the unchanged RTL and each fails
its run at 0.800 ns, so none was rewritten.
