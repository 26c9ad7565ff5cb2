include = "signoff/feq.limits.toml"
design = "design.json"

[files]
synth = "build/feq/synth/feq.v"
def = "build/feq/flow/results/6_final.def"
gds = "build/feq/flow/results/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/feq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_shift.sdc"]
