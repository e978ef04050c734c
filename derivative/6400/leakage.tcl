source eco/leakage/settings.tcl

# The four-lane layout's own band. Sign-off gives register paths near its wall up to 2.7 ps less
# over the layout's figure than it gives the worst path, the views miss the database by up to
# 1.25 ps, and the stage routes no net again.
set setup_guard 4.0

# the lookup stems keep their hold cells, and fill is placed by the final stage
set lookup_stems 0
set place_fill 0

# The lookup inputs' worst hold paths run through two buffers on one input net, each a side
# load of the other's paths, so neither helps alone. They are swapped together where that
# raises the group's hold and keeps their setup floors.
set hold_joint_swaps 1
