# floorplan
set core_utilization 0.46
set core_aspect 2.2
set core_margin 2.16
set site_name asap7sc7p5t

# pins
set pin_layer_edge_ns M5
set pin_layer_edge_ew M4
set pin_length 0.24

# macros
set ingress_band 16.2
set history_column 70.0
set regs_column 20.0
set macro_halo 1.0
set macro_pin_keepout 5.0
# Macro origins sit on the m4 track pitch, so that the pins at their edges land on tracks.
set macro_y_grid 0.048

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set supply_pin_layer M9
set strap_pitch 5.4
set mesh_pitch 5.4
set macro_strap_pitch 1.08
# m5 straps of the core grid, at the strap pitch unless a release sets them closer
# (FLOW_M5_STRAP_PITCH)
set m5_strap_pitch $strap_pitch
if {[info exists env(FLOW_M5_STRAP_PITCH)]} {
    set m5_strap_pitch $env(FLOW_M5_STRAP_PITCH)
}

# placement
set place_density 0.60
# rvt stays barred until leakage recovery after the clock tree
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
# a release may bar more, such as a flavour that synthesis alone is to place
if {[info exists env(FLOW_LAYOUT_DONT_USE)]} {
    lappend layout_dont_use {*}$env(FLOW_LAYOUT_DONT_USE)
}

# clock tree: depth below the root of the nets that clock the memories, which a release may
# set deeper (FLOW_MACRO_TAP_DEPTH)
set macro_tap_depth 2
if {[info exists env(FLOW_MACRO_TAP_DEPTH)]} {
    set macro_tap_depth $env(FLOW_MACRO_TAP_DEPTH)
}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
