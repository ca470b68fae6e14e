source flow/settings.tcl
source flow/handoff_standalone.tcl
set corner $::env(CORNER)

# SCAN SHIFT AT ONE CORNER
# The parasitics are the hand-off's own, extracted from the final DEF.
read_lefs
foreach file [corner_liberty_files $corner] { read_liberty $file }
read_db $::env(INPUT_DB)
source $stack_dir/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# STAND-ALONE CONSTRAINTS
write_standalone_constraints $::env(MODE_SDC) $::env(STANDALONE_SDC)
