source flow/scripts/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails on m1 and m2, straps on m5 to m7, mesh on m8 and m9
# M7 runs at the m6 pitch because the m6 straps cannot carry a macro pair's current sideways
# to a sparser m7. The mesh is as dense as the m8 and m9 spacing rules allow at 1.6 um, since
# it alone spreads the current from the bumps.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the deck's cut spacing on V6 and between m8 and m9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: dense m5 straps over each macro
# A macro's m4 supply pins meet the core m5 straps only once or twice across its 8.36 um, and
# those single vias carried most of the drop, so the macro grid replaces m5 over the macros.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram7_256x32} -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
