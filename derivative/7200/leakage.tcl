source eco/leakage/settings.tcl

# Release 2.1's band. Sign-off read this layout's worst path 5.2 ps above the layout's figure
# after recovery (6.6 ps on the first layout at 0.9 ns), more than the 4 ps by which a swap may
# bring a path toward the worst, and the stage routes no net again.
set setup_guard 4.0

# the lookup stems keep their hold cells, and fill is placed by the final stage
set lookup_stems 0
set place_fill 0

# paired hold side loads at the lookup inputs are swapped together
set hold_joint_swaps 1
