synth-01: first synthesis of the full RTL
=========================================

The run synthesized every unit at ``TAPS`` = 7 against the layout constraints
(``constraints/feq_flow.sdc``) at the slow corner, with ``make synth TAPS=7
THREADS=6``. The RTL is that of commit b7518e7, and the file list that of
commit eaf889d, which adds the two FFT submodules (``feq_fft_butterfly``,
``feq_fft_power``). The list was read just before it was committed, and the
synthesis inputs hash the same since.

Results
-------

=================================== ==================================
Figure                              Value
=================================== ==================================
Cells, macros aside                 32,165
Registers                           5,429 (5,425 plain flops, 4 with set)
Cell area                           4,589.6 um2
Macro area (eight macros)           3,043.0 um2
Cells and macros                    7,632.6 um2
Threshold voltage (cells)           LVT 5,436, RVT 25,641, SLVT 1,088
Slack by the synthesis estimate     +1 ps at 889 ps
Run time                            5 s on 6 threads
=================================== ==================================

The planned size was about 50,000 cells and 5,800 um2 of cells. The netlist is
smaller in both, and its register count is about a sixth of its cells. About
6,200 of the cells are single inverters, since every flop of the kit that can
take a scan twin has only an inverted output and the netlist keeps each
register's polarity.

The estimate's latest path runs inside the adaptation engine, from
``u_adapt.s4_bin[0]`` through an AND gate with 151 loads into a 40-bit sum
(``u_adapt.sum[0][39]``), at 1,724 ps of the 1,778 ps clk_est period.

Core size
---------

At 54% utilization the cells and macros need 7,632.6 / 0.54 = 14,134 um2. The
1.6:1 core nearest to that on the site grid is 2784 sites by 348 rows, which is
150.336 x 93.96 um (14,125.6 um2, 54.0% full). The die adds 1.08 um on each
side for the pins, so it is 152.496 x 96.12 um. ``flow/config.mk`` holds these
figures. The snapshot pairs and the staggered FFT and average macros need at
least 143.8 um of core width, so the core leaves 6.6 um to spare along the
east-west axis.

Not checked
-----------

Equivalence of this netlist was not run on its own; the placed netlist of
place-02 was proved equal to the RTL. The slack figure is the synthesis
estimate under ideal clocks and counts for every clock together.
