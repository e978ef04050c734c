include = ["signoff/bracer_ecc.limits.toml", "signoff/bracer_ecc.common.toml", "signoff/bracer_ecc.modes.toml"]
design = "eco/lost-irq/design.json"

# release 1.1: the ECO's database, and synthesis of the patched rtl for the equivalence check
[files]
synth = "build/eco/lost-irq/flow/synth.v"
def = "build/eco/lost-irq/flow/6_final.def"
gds = "build/eco/lost-irq/flow/6_final.gds"

# Release 1.0's routed layout is the start. The netlist and its logic change by the ECO, the
# clock tree gains the four new registers as sinks and the router reroutes the changed nets, so
# only ports, pins, outline and placement are held.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO: the lost-entries count widened to two bits, with eleven cells added beside the old bit"

[[rebuilt]]
committed = "views/eco1/bracer_ecc.lef"
built = "build/eco/lost-irq/views/bracer_ecc.lef"

[[rebuilt]]
committed = "views/eco1/bracer_ecc_ss.lib"
built = "build/eco/lost-irq/views/bracer_ecc_ss.lib"

[[rebuilt]]
committed = "views/eco1/bracer_ecc_ff.lib"
built = "build/eco/lost-irq/views/bracer_ecc_ff.lib"

[[rebuilt]]
committed = "views/eco1/bracer_ecc_shift_ss.lib"
built = "build/eco/lost-irq/views/bracer_ecc_shift_ss.lib"

[[rebuilt]]
committed = "views/eco1/bracer_ecc_shift_ff.lib"
built = "build/eco/lost-irq/views/bracer_ecc_shift_ff.lib"

# the ECO's own targets: eleven cells added, no start cell moved, removed or resized
[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
