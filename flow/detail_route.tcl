source flow/settings.tcl
read_scenes $::env(INPUT_DB)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
dict for {mode file} $mode_constraints { read_sdc -mode $mode $file }

# FILLERS
# Every gap in the rows is filled before routing, so the router sees the fillers' rails and
# decaps added later can't come too close to a wire.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $::env(RESULTS)/antenna.rpt]

# SAVE
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(RESULTS)/detail_route.odb
write_def $::env(RESULTS)/detail_route.def

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage detail_route $::env(RESULTS)/detail_route.rpt
set report [open $::env(RESULTS)/detail_route.rpt a]
puts $report "router violations $violations"
puts $report "antenna violations $antenna_violations"
close $report
