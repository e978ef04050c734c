include = ["signoff/bracer_ecc_7200.limits.toml", "signoff/bracer_ecc.common.toml"]
design = "derivative/7200/design.json"

# release 3.0, the four-lane block with mclk at 0.9 ns, laid out in a folder of its own. Its
# synthesis netlist is the one with the spare groups in it.
[files]
synth = "build/7200/flow/2_3_spares.v"
def = "build/7200/flow/6_final.def"
gds = "build/7200/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/7200/bracer_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/7200/bracer_ecc_shift.sdc"]

# leakage at the typical corner, macros included
[[goal]]
figure = "leakage_power_mw"
max = 2.45

# Netlists and SPEF are never committed, so the LEF and the Liberty views are compared. The SDC
# views are left out too, since their first line names the tool that wrote them.
[[rebuilt]]
committed = "views/7200/bracer_ecc.lef"
built = "build/7200/views/bracer_ecc.lef"

[[rebuilt]]
committed = "views/7200/bracer_ecc_ss.lib"
built = "build/7200/views/bracer_ecc_ss.lib"

[[rebuilt]]
committed = "views/7200/bracer_ecc_ff.lib"
built = "build/7200/views/bracer_ecc_ff.lib"

[[rebuilt]]
committed = "views/7200/bracer_ecc_shift_ss.lib"
built = "build/7200/views/bracer_ecc_shift_ss.lib"

[[rebuilt]]
committed = "views/7200/bracer_ecc_shift_ff.lib"
built = "build/7200/views/bracer_ecc_shift_ff.lib"
