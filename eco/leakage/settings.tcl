# Leakage recovery of release 1.3 on release 1.2's routed layout. Slacks are the layout
# constraints' at SS with OCV and uncertainty, as the layout stages time them.

# A swap must leave every path through the cell this far above release 1.2's worst setup slack.
# The band is derived in doc/plan.rst (Clock gating and power).
set setup_guard 6.0

# Port groups keep at least their release 1.2 margin or this, whichever is smaller. Their
# setup paths are judged without the clock reconvergence credit, searched up to the largest
# such credit, with an allowance for the arrival of the register that the budgets count from.
set port_floor 30.0
set port_credit_bound 45.0
set port_reference_allowance 1.0

# Cells whose every path keeps this much setup slack are swapped together, then checked.
# Above it even a path of nothing but swapped cells keeps the band.
set bulk_slack 400.0
set bulk_watch_margin 20.0

# Hold cells on the lookup stems must leave each path through them this far above the lookup
# inputs' release 1.2 hold margin at FF.
set hold_guard 2.0

# Rerouted nets move slacks by a few thousandths of a ps, below what any report shows.
set slack_resolution 0.01

# kept as they are: clock gates, the synchronizers' flops and fill
set keep_masters {ICG* FILLER* TAPCELL* DECAP*}
set keep_instances {*sync.stage1* *sync.stage2*}

# port groups of the margin table
set port_groups {
    dfi_in     in  {dfi_rddata[*] dfi_rddata_valid}
    lookup_in  in  {lk_valid lk_data[*]}
    lookup_out out {lk_ready}
    return_out out {rr_valid rr_data[*] rr_id[*] rr_status[*]}
    return_in  in  {rr_ready}
    ahb_in     in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
    ahb_out    out {ahb_hreadyout ahb_hrdata[*]}
    irq_out    out {irq}
    mreset_in  in  {mrst_n}
    hreset_in  in  {hrst_n}
    scan_in    in  {scan_in[*]}
    scan_out   out {scan_out[*]}
    scan_en    in  {scan_en}
}
