# Repair on extracted wires is the layout tool's own command. Each round is routed and
# extracted again, and a round that loses slack is taken back.
repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules]
