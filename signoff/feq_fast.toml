include = ["signoff/feq_fast.limits.toml", "signoff/feq_feed.toml", "signoff/feq_design.toml"]
design = "design_fast.json"

# Build folder of the 1.25 GHz grade; a run of another folder sets it with -D build=FOLDER
[vars]
build = "build/feq_fast"

[files]
synth = "$build/synth/feq.v"
def = "$build/eco/results/6_final.def"
gds = "$build/eco/results/6_final.gds"
