include = ["signoff/bracer_ecc_6400.limits.toml", "signoff/bracer_ecc.common.toml"]
design = "derivative/6400/design.json"

# release 2.0, the four-lane derivative, laid out in a folder of its own
[files]
synth = "build/6400/flow/synth.v"
def = "build/6400/flow/6_final.def"
gds = "build/6400/flow/6_final.gds"

# leakage at the typical corner, macros included
[[goal]]
figure = "leakage_power_mw"
max = 2.40
