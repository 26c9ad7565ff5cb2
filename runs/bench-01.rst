bench-01: the probe top in the bench of design.json
===================================================

The clock gate and macro probes of ``tb/feq_gate_tb.sv`` were added to the
files of the bench of ``design.json``, so that sign-off would run them on the
RTL, on its mutants and on both netlists, and catch survivors 20 (FFT clock
gate enable stuck at 1) and 21 (``we_in`` of ``u_fft_ram0`` stuck at 1),
which no port sequence shows.

``signoff run signoff/feq.toml --only lock,design,bench`` refused the bench
in its design check::

    FAIL  design       13 of 14 items passed, 9 s
            fail bench/inside: 4 places where the bench reaches inside the design:
            tb/feq_gate_tb.sv:423 bind ICGx2_ASAP7_75t_L, tb/feq_gate_tb.sv:425 bind
            fakeram7_256x32, tb/feq_gate_tb.sv:428 bind fakeram_256x64,
            tb/feq_gate_tb.sv:431 bind fakeregfile_64x64

The command counts a bind as a reach inside the design, and a release run
leaves an extra bench out, so no bench that the command runs at a release can
hold the probes. The probe top therefore stays a separate top that runs the
same twelve runs, and ``make probe-bench`` runs it on the RTL in the
four-state simulator. ``make probe-bench-bad`` runs ``registers`` on a copy
with survivor 20 and ``workload`` on a copy with survivor 21, each without
the RTL assertions, and both must fail. Both targets are part of ``make ci``
and ``make signoff``:

::

    BENCH FAIL [registers] 43.561 ns, clk_dsp edge 49, pclk edge 5: probe: at clk_est
      edge R+12 after the release of rst_dsp_n, clk_fft rose and clk_adapt did not rise
    BENCH FAIL [workload] 2235.835 ns, clk_dsp edge 2515, pclk edge 224: probe: u_fft_ram0
      and u_fft_ram1 both written at clk_dsp edge 2515, addresses 0x32 and 0x00

Not checked: the probe top does not run on the netlists. Its probes find one
instance of each clock gate and macro by name in the synthesized and routed
netlists, which was read from the files, not simulated.
