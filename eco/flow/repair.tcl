source flow/settings.tcl
source eco/flow/procs.tcl
read_scenes $::env(INPUT_DB)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
dict for {mode file} $mode_constraints { read_sdc -mode $mode $file }

set block [ord::get_db_block]

# ROUTES OF THE CHANGED NETS
# Release 1.0's nets keep their routes as guides, and the changed ones are routed again globally,
# so the timing sees routed wire on every net.
foreach {layers adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -start_incremental
foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_before_repair $::env(RESULTS)/repair_before.rpt

# START CELLS AND NETS HELD
# Repair may size and add only new cells, and buffer only the nets that the change touched. The
# clock nets stay as the tree left them, touched or not. The fillers are out until repair is done.
set fillers [take_fillers]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set new_cells [new_insts]
set open_nets [lmap net [touched_nets] { expr {[$net getSigType] eq "CLOCK" ? [continue] : $net} }]
unset_dont_touch [get_cells [lmap inst $new_cells { $inst getName }]]
unset_dont_touch [get_nets [lmap net $open_nets { $net getName }]]

set masters {}
foreach inst $new_cells { dict set masters [$inst getName] [[$inst getMaster] getName] }
set known_nets {}
foreach net [$block getNets] { dict set known_nets [$net getName] 1 }
set known_cells {}
foreach inst [$block getInsts] { dict set known_cells [$inst getName] 1 }
set start_cells [start_cell_record]

# TIMING REPAIR
# Release 1.0's cells are locked in place for the whole repair, since dont_touch alone still lets
# repair shift them aside for a new buffer.
set held [hold_start_cells]
global_route -start_incremental
repair_design
source $::env(PNR_HOOKS)
repair_in_place -setup -setup_margin $setup_margin -skip_last_gasp
repair_in_place -hold -hold_margin $hold_margin

# Whatever repair added is new, and so is every net it made.
foreach inst [$block getInsts] {
    if {![dict exists $known_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} { set_mark $inst eco_new }
}
foreach net [$block getNets] {
    if {![dict exists $known_nets [$net getName]]} { set_mark $net eco_touched }
}
# The marks of dont_touch are kept in the database, where they would stop later stages, such as
# the supply connections of the new fillers, so they come off once repair is done.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
detailed_placement
release_start_cells $held
global_route -end_incremental
set new_cells [new_insts]
set removed_fillers [return_fillers $fillers $new_cells]
check_start_cells $start_cells
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage eco_repair $::env(RESULTS)/repair.rpt
set added {}
set resized 0
foreach inst $new_cells {
    if {![dict exists $masters [$inst getName]]} {
        dict incr added [[$inst getMaster] getName]
    } elseif {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set report [open $::env(RESULTS)/repair.rpt a]
puts $report "new cells [llength $new_cells], added by repair [tcl::mathop::+ 0 {*}[dict values $added]], resized $resized"
dict for {master count} $added { puts $report "added $master $count" }
puts $report "fillers removed [llength $removed_fillers]"
foreach name $removed_fillers { puts $report "filler removed $name" }
close $report

# SAVE
write_db $::env(RESULTS)/repair.odb
write_def $::env(RESULTS)/repair.def
