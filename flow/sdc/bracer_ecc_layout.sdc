source [file join [file dirname [info script]] bracer_ecc_func.sdc]

# Layout leaves scan_en free, so that it gets its own buffer tree and the shift paths get
# hold repair. The func and shift modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
