source eco/leakage/settings.tcl

# The band of release 2.0, held against this layout. Its first sign-off read the worst path
# 4.1 ps above the layout's figure (release 2.0: 6.2 ps), still more than the 2.7 ps by which
# register paths near the wall gained less than the worst one in release 2.0, and the stage
# routes no net again.
set setup_guard 4.0

# the lookup stems keep their hold cells, and fill is placed by the final stage
set lookup_stems 0
set place_fill 0

# The lookup inputs' worst hold paths run through two buffers on one input net, each a side
# load of the other's paths, so neither helps alone. They are swapped together where that
# raises the group's hold and keeps their setup floors.
set hold_joint_swaps 1
