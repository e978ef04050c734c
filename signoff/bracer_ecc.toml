include = ["signoff/bracer_ecc.limits.toml", "signoff/bracer_ecc.common.toml", "signoff/bracer_ecc.modes.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# released views: every run rebuilds them and compares
[[rebuilt]]
committed = "views/bracer_ecc.lef"
built = "build/views/bracer_ecc.lef"

[[rebuilt]]
committed = "views/bracer_ecc_ss.lib"
built = "build/views/bracer_ecc_ss.lib"

[[rebuilt]]
committed = "views/bracer_ecc_ff.lib"
built = "build/views/bracer_ecc_ff.lib"

[[rebuilt]]
committed = "views/bracer_ecc_shift_ss.lib"
built = "build/views/bracer_ecc_shift_ss.lib"

[[rebuilt]]
committed = "views/bracer_ecc_shift_ff.lib"
built = "build/views/bracer_ecc_shift_ff.lib"
