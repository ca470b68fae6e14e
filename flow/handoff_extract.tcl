source flow/settings.tcl

# LAYOUT
read_lefs
read_def $::env(DEF)

# VIA RESISTANCE
source flow/via_resistance.tcl

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
