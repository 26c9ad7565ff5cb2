# The bench at clk_dsp 0.889 ns, the period of release 2.1's grade, which rebuilds and signs off from commit 908876c
include = ["signoff/feq.limits.toml", "signoff/feq_feed.toml", "signoff/feq_design.toml"]
design = "design.json"

# Build folder of the flow; a run of another folder sets it with -D build=FOLDER
[vars]
build = "build/feq"

[files]
synth = "$build/synth/feq.v"
def = "$build/eco/results/6_final.def"
gds = "$build/eco/results/6_final.gds"
