source flow/settings.tcl
source eco/flow/procs.tcl
read_scenes $::env(INPUT_DB)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
dict for {mode file} $mode_constraints { read_sdc -mode $mode $file }

set block [ord::get_db_block]

# GLOBAL ROUTE OF THE CHANGED NETS
# Every net whose pins changed or moved loses its wires and gets new guides. The other nets keep
# the wires of release 1.0, which the router moves only where a new wire needs the room.
set touched [touched_nets]
foreach {layers adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion.rpt
if {[check_antennas -report_file $::env(RESULTS)/global_antenna.rpt]} { error "GRT antenna violations on the global routes" }

# FILLERS
# The gaps that the new cells left are filled as release 1.0 filled its rows, under names of
# their own so that they can't be taken for release 1.0's fillers.
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
    if {![has_mark $inst eco_new] && ![string match ECO_FILLER_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "ECO [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $::env(RESULTS)/antenna.rpt]

# SAVE
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
set list [open $::env(RESULTS)/new_cells.txt w]
foreach inst [new_insts] { puts $list [$inst getName] }
close $list

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage eco_route $::env(RESULTS)/route.rpt
set report [open $::env(RESULTS)/route.rpt a]
puts $report "nets routed again [llength $touched]"
puts $report "router violations $violations"
puts $report "antenna violations $antenna_violations"
close $report
