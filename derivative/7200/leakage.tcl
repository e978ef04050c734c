source eco/leakage/settings.tcl

# Release 2.1's band, until this layout's first sign-off gives its own gap between the layout's
# figure and sign-off's
set setup_guard 4.0

# the lookup stems keep their hold cells, and fill is placed by the final stage
set lookup_stems 0
set place_fill 0

# paired hold side loads at the lookup inputs are swapped together
set hold_joint_swaps 1
