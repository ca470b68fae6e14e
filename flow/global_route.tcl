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
# Paths to and from the register files give up no slack: their views are typical only, so sign-off
# may read less margin there than the layout shows.
if {$power_recovery > 0} {
    set kept [register_file_logic]
    set_dont_touch $kept
    repair_timing -recover_power $power_recovery -setup_margin $power_recovery_margin
    unset_dont_touch $kept
    puts "GRT power recovery left [llength $kept] cells on register-file paths as they were"
}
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
