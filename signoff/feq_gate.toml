include = ["signoff/feq.limits.toml", "signoff/feq_feed.toml", "signoff/feq_design.toml"]
name = "feq_gate"
design = "$build/gate/design.json"

# Build folder of the flow; a run of another folder sets it with -D build=FOLDER
[vars]
build = "build/feq"

# The patched RTL's netlist from the same synthesis script, and the ECO database
[files]
synth = "$build/gate/synth/feq.v"
def = "$build/gate/eco/results/6_final.def"
gds = "$build/gate/eco/results/6_final.gds"

# Every cell of the signed-off 2.0 database keeps its master, place and orientation
[frozen]
start = "$build/eco/results/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is a metal-only change on the spare cells of release 2.0: only connections, wires and vias change, so every cell (fill included), the clock tree, the ports, the pins and their order and the outline stay as signed off"

# Size of the edit: no cell added, removed, resized or moved
# The ceiling on rerouted nets is the count of the ECO's change list: 12 new nets, 15 nets of release 2.0 that gain
# or lose a pin and the tie nets of the 5 spare groups used (build/feq/gate/eco/changed_nets.txt, 32 lines).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

# The release 2.1 runs with probes at the pins of the clock gate cells and the working store macros
# The bench of design.json keeps its twelve runs, so these run as a second bench of the same top. Sign-off counts
# them outside a release; make gate-signoff runs them after the release sign-off, in make gate-checks (gate-function).
[[extra_bench]]
top = "feq_gate_tb"
files = ["$build/gate/source/tb/feq_tb.sv", "$build/gate/source/tb/feq_gate_tb.sv"]
inc = ["$build/gate/source/tb"]
defines = { FEQ_CASES = "\"$build/gate/source/tests/cases\"" }
timescale = "1ns/1ps"
plusargs = ["+test=gate_registers", "+test=gate_edges", "+test=gate_compare", "+test=gate_resets"]
