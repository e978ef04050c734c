include = ["signoff/bracer_ecc_6400.limits.toml", "signoff/bracer_ecc.common.toml", "signoff/bracer_ecc.modes.toml"]
design = "derivative/6400-spare/design.json"

# release 2.1, the four-lane derivative with spare-cell groups and decap fill, laid out in a
# folder of its own. Its synthesis netlist is the one with the spare groups in it.
[files]
synth = "build/6400-spare/flow/2_3_spares.v"
def = "build/6400-spare/flow/6_final.def"
gds = "build/6400-spare/flow/6_final.gds"

# leakage at the typical corner, macros included
[[goal]]
figure = "leakage_power_mw"
max = 2.40

# Netlists and SPEF are never committed, so the LEF and the Liberty views are compared. The SDC
# views are left out too, since their first line names the tool that wrote them.
[[rebuilt]]
committed = "views/6400-spare/bracer_ecc.lef"
built = "build/6400-spare/views/bracer_ecc.lef"

[[rebuilt]]
committed = "views/6400-spare/bracer_ecc_ss.lib"
built = "build/6400-spare/views/bracer_ecc_ss.lib"

[[rebuilt]]
committed = "views/6400-spare/bracer_ecc_ff.lib"
built = "build/6400-spare/views/bracer_ecc_ff.lib"

[[rebuilt]]
committed = "views/6400-spare/bracer_ecc_shift_ss.lib"
built = "build/6400-spare/views/bracer_ecc_shift_ss.lib"

[[rebuilt]]
committed = "views/6400-spare/bracer_ecc_shift_ff.lib"
built = "build/6400-spare/views/bracer_ecc_shift_ff.lib"
