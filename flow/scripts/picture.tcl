read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(FLOW_INPUT)

# the grid's straps would hide the cells, and this session is never saved
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
set resolution 0.1
if {[info exists env(FLOW_PICTURE_RESOLUTION)]} {
    set resolution $env(FLOW_PICTURE_RESOLUTION)
}
save_image -resolution $resolution $env(FLOW_PICTURE)
