source flow/settings.tcl
read_lefs
read_db $::env(INPUT_DB)

# FINAL VIEWS
# The netlist leaves out fillers, decaps and taps, which carry no logic.
set physical_cells [concat $filler_cells $tap_master]
write_def $::env(RESULTS)/$::env(TOP).def
write_verilog -remove_cells $physical_cells $::env(RESULTS)/$::env(TOP).v
