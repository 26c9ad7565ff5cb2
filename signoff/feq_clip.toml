include = ["signoff/feq.limits.toml", "signoff/feq_feed.toml", "signoff/feq_design.toml"]
name = "feq_clip"
design = "$build/clip/design.json"

# Build folder of the flow; a run of another folder sets it with -D build=FOLDER
[vars]
build = "build/feq"

# The patched RTL's netlist from the same synthesis script, and the ECO database
[files]
synth = "$build/clip/synth/feq.v"
def = "$build/clip/eco/results/6_final.def"
gds = "$build/clip/eco/results/6_final.gds"

# Everything of the signed-off 1.0 database stays, apart from the cells that the ECO adds and the fill under them
[frozen]
start = "$build/eco/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_clip_*", "u_fir_a.result_clip*", "u_fir_a.bus_clip*", "u_fir_b.result_clip*", "u_fir_b.bus_clip*",
  "u_est_ctrl.clip_toggle*"]
reason = "release 1.1 adds the clip counters as an ECO: the registers of the patch (u_clip_*, the clip flags of u_fir_a and u_fir_b, u_est_ctrl.clip_toggle) are new sinks on existing leaves of their own trees; their gates, the gates ahead of the answer registers and the timing repair's cells are new cells named eco_clip_*, and only the fill under new cells is taken out"

# Size of the edit, bounded from the patch's synthesis in runs/eco-02.rst
[[goal]]
figure = "cells_added"
max = 807

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1468

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
