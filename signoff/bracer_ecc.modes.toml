# the two modes at the 1.0 ns mclk of releases 1.0 to 2.1
[[mode]]
name = "func"
sdc = ["flow/sdc/bracer_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bracer_ecc_shift.sdc"]
