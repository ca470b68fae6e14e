source flow/settings.tcl
read_scenes $::env(INPUT_DB)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
dict for {mode file} $mode_constraints { read_sdc -mode $mode $file }

# GLOBAL ROUTE
foreach {layers adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_report_file $::env(RESULTS)/congestion.rpt -verbose

# ANTENNAS
# The kit has no diode cell and its technology LEF no antenna rules, so there is nothing to
# repair; the check still runs and must stay clean.
if {[check_antennas -report_file $::env(RESULTS)/antenna.rpt]} { error "GRT antenna violations on the global routes" }

# TIMING REPAIR ON ROUTES
estimate_parasitics -global_routing
report_stage global_route_before_repair $::env(RESULTS)/global_route_before_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# POWER RECOVERY
if {$power_recovery > 0} { recover_power GRT }
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion_after_repair.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage global_route $::env(RESULTS)/global_route.rpt

# SAVE
write_db $::env(RESULTS)/global_route.odb
write_def $::env(RESULTS)/global_route.def
write_guides $::env(RESULTS)/global_route.guide
