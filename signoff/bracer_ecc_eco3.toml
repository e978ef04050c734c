include = ["signoff/bracer_ecc.limits.toml", "signoff/bracer_ecc.common.toml", "signoff/bracer_ecc.modes.toml"]
design = "eco/later-change/design.json"

# release 1.4: the ECO's database, and synthesis of the patched rtl for the equivalence check
[files]
synth = "build/eco/later-change/flow/synth.v"
def = "build/eco/later-change/flow/6_final.def"
gds = "build/eco/later-change/flow/6_final.gds"

# Release 1.3's routed layout is the start. The logic of each update-queue entry's own wait bit
# is replaced, so the netlist and its logic change and the router reroutes the changed nets. No
# register is added, so the clock tree is held with ports, pins, outline and placement.
# Placement counts a removed cell as a change, so the 16 cells of the old bits' logic, which the
# ECO removes, are excepted by name.
[frozen]
start = "build/eco/leakage/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_097904_", "_066273_", "_097924_", "_066282_", "_097934_", "_066286_", "_097918_", "_097917_", "remap7379", "remap7378", "_097892_", "_097891_", "_097964_", "_097963_", "_097948_", "_065034_"]
reason = "a functional ECO: a change queued after a lookup's acceptance waits until the lookup has read, by new logic at each update-queue entry's own wait bit, whose old logic is removed"

[[rebuilt]]
committed = "views/eco3/bracer_ecc.lef"
built = "build/eco/later-change/views/bracer_ecc.lef"

[[rebuilt]]
committed = "views/eco3/bracer_ecc_ss.lib"
built = "build/eco/later-change/views/bracer_ecc_ss.lib"

[[rebuilt]]
committed = "views/eco3/bracer_ecc_ff.lib"
built = "build/eco/later-change/views/bracer_ecc_ff.lib"

[[rebuilt]]
committed = "views/eco3/bracer_ecc_shift_ss.lib"
built = "build/eco/later-change/views/bracer_ecc_shift_ss.lib"

[[rebuilt]]
committed = "views/eco3/bracer_ecc_shift_ff.lib"
built = "build/eco/later-change/views/bracer_ecc_shift_ff.lib"

# The ECO's own targets: 62 cells added (44 of logic and 18 buffers beside distant registers), no
# start cell moved or resized, the 16 cells of the old logic removed, and leakage below release
# 1.2's 2.4146 mW at the typical corner, as in release 1.3.
[[goal]]
figure = "cells_added"
max = 62

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "leakage_power_mw"
max = 2.4146
