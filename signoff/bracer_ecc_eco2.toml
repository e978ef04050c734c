include = ["signoff/bracer_ecc.limits.toml", "signoff/bracer_ecc.common.toml", "signoff/bracer_ecc.modes.toml"]
design = "eco/lost-irq/design.json"

# release 1.3 on the rtl of release 1.2, so the lost-irq synthesis stays the equivalence reference
[files]
synth = "build/eco/lost-irq/flow/synth.v"
def = "build/eco/leakage/flow/6_final.def"
gds = "build/eco/leakage/flow/6_final.gds"

# Release 1.2's routed layout is the start. Cells change Vt or size in their own footprint and
# some hold cells are taken out, which logic allows. The clock tree is left alone. Placement
# counts a removed cell as a change, so the hold cells are excepted from it, and the goals
# below bound how many go.
[frozen]
start = "build/eco/lost-irq/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["hold*"]
reason = "a leakage ECO: lvt and slvt cells swapped to a higher Vt, and hold cells removed or made smaller where the hold margin allows, which takes them out of the placement held from the start"

# Netlists and SPEF are never committed, so the LEF and the Liberty views are compared. The SDC
# views are left out too, since their first line names the tool that wrote them.
[[rebuilt]]
committed = "views/eco2/bracer_ecc.lef"
built = "build/eco/leakage/views/bracer_ecc.lef"

[[rebuilt]]
committed = "views/eco2/bracer_ecc_ss.lib"
built = "build/eco/leakage/views/bracer_ecc_ss.lib"

[[rebuilt]]
committed = "views/eco2/bracer_ecc_ff.lib"
built = "build/eco/leakage/views/bracer_ecc_ff.lib"

[[rebuilt]]
committed = "views/eco2/bracer_ecc_shift_ss.lib"
built = "build/eco/leakage/views/bracer_ecc_shift_ss.lib"

[[rebuilt]]
committed = "views/eco2/bracer_ecc_shift_ff.lib"
built = "build/eco/leakage/views/bracer_ecc_shift_ff.lib"

# The ECO's own targets: nothing added or moved, at most the 8 hold cells that it removes, the
# 59,831 Vt swaps and 8 smaller hold cells that it makes, and less leakage than release 1.2's
# 2.4146 mW at the typical corner. A change of Vt counts as a resize.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 59839

[[goal]]
figure = "leakage_power_mw"
max = 2.4146
