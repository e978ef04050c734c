# group mix, two rows and an hclk row
set spare_rows {
    {tielo TIELOx1 {} inv0 INVx1 {A} buf0 BUFx2 {A} nand0 NAND2x1 {A B} nor0 NOR2x1 {A B} aoi0 AOI22x1 {A1 A2 B1 B2} xor0 XOR2x2 {A B} flop0 SDFHx1 {D SI}}
    {tiehi TIEHIx1 {} inv1 INVx1 {A} buf1 BUFx2 {A} nand1 NAND2x1 {A B} nor1 NOR2x1 {A B} oai0 OAI22x1 {A1 A2 B1 B2} gate ICGx2_ASAP7_75t_L {ENA} flop1 SDFHx1 {D SI}}
}
set spare_hclk_row {hflop0 SDFHx1 {D SI} hgate ICGx2_ASAP7_75t_L {ENA} hflop1 SDFHx1 {D SI}}

# Groups near an hclk register of a quick placement of this netlist carry the hclk row, so no
# fixed block is given. The quick placement has no timing, and the real one moved the AHB read
# index registers up to 113 um from it and half of the rest more than 15 um, so the row goes to
# every group within 50 um of such a register: 32 groups, and 19.8 um at most from a register
# to an hclk spare on the final layout. With 40 um two registers were 20.5 um away.
set spare_hclk_from_registers 1
set spare_hclk_distance 50.0
set spare_hclk_blocks {}

# rvt spares, so that leakage recovery has no cause to swap them
set spare_flavour R
set spare_narrow {2.2 1.4}

# The spare gates are enabled, because a gate tied off leaves its flops without a clock in the
# timer and every chain input behind them unconstrained.
set spare_gate_enable high

# lattice and reach, in um
set spare_pitch 15.0
set spare_reach 20.0
set spare_margin 1.0
set spare_sample 0.54
