source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# FIRST PLACEMENT
# Only for stitching the scan chains by location, so it is neither timing nor routability driven.
set blockages [pin_channel_blockages]
global_placement -density $place_density -skip_io
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

# SAVE
write_db $::env(RESULTS)/place_initial.odb
