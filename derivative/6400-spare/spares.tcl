# spare-cell groups of release 2.1

# Types of a group, in two rows, each with its master and the pins that are tied. A group of the
# register column adds a third row of hclk flops and their gate.
set spare_rows {
    {tielo TIELOx1 {} inv0 INVx1 {A} buf0 BUFx2 {A} nand0 NAND2x1 {A B} nor0 NOR2x1 {A B} aoi0 AOI22x1 {A1 A2 B1 B2} xor0 XOR2x2 {A B} flop0 SDFHx1 {D SI}}
    {tiehi TIEHIx1 {} inv1 INVx1 {A} buf1 BUFx2 {A} nand1 NAND2x1 {A B} nor1 NOR2x1 {A B} oai0 OAI22x1 {A1 A2 B1 B2} gate ICGx2_ASAP7_75t_L {ENA} flop1 SDFHx1 {D SI}}
}
set spare_hclk_row {hflop0 SDFHx1 {D SI} hgate ICGx2_ASAP7_75t_L {ENA} hflop1 SDFHx1 {D SI}}

# Groups near the register column, and near the register block where release 2.0's placement
# put its hclk registers (x 112 to 134 um, y 50 to 109 um), carry the hclk row. Corners in um.
set spare_hclk_blocks {{110.0 48.0 136.0 110.0}}
# The spares take the flavour that most cells end in after leakage recovery, so that no later
# stage swaps them. The clock gates are the design's own master, which every model covers.
set spare_flavour R

# narrower stacks of a group's cells, in um, for the gaps between the history macros
set spare_narrow {2.2 1.4}

# The functional enable of each spare clock gate. Tied low, the timer reads a constant clock
# on the spare flops in the functional mode and reports them unclocked, so it is tied high
# and the flops take their tied-low D on every edge.
set spare_gate_enable high

# Lattice of group centres: rows spare_pitch apart, each shifted by half the spacing within a
# row, 2 x spare_pitch. Its Manhattan reach is spare_pitch, and a type sits at most about
# 2.2 um from its group's centre.
set spare_pitch 15.0
set spare_reach 20.0
set spare_margin 1.0
set spare_sample 0.54
