source flow/settings.tcl
set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set top $::env(TOP)

# ONE CORNER
# Each corner gets a session of its own. With several corners loaded, every model would take
# the slow corner's clock-to-output, which hides hold at the top level.
read_lefs
set liberty_files [corner_liberty_files $corner]
foreach file $liberty_files { read_liberty $file }
read_db $::env(INPUT_DB)
source $stack_dir/setRC.tcl

# The readback check loads the same libraries.
file mkdir $views/lib
set list [open $views/lib/${top}_$corner.libraries w]
puts $list [join $liberty_files \n]
close $list

# PARASITICS
# Extracted from the final DEF, which was written from this database, so every loaded net must
# find its own.
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach name [split $annotation \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} { error "unannotated driver $name is not in the database" }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL"} continue   ;# an unconnected pin gives NULL here
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        error "$::env(SPEF) has no parasitics for net [get_full_name $net], driven by $name"
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $views/lib/${top}_$corner.lib

# CLOCK ARRIVAL
# Register clock pins, midway between early and late arrival, by kind of sink.
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind flops
    if {[string match fakeregfile_* $master]} { set kind macros }
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend arrivals $kind [list $time [get_full_name $pin]]
}
set report [open $views/clock_$corner.rpt w]
puts $report "corner $corner clock core_clk, arrival at register clock pins in ps, derates included"
dict for {kind pins} $arrivals {
    set times [lmap entry $pins { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ranked [lsort -real -index 0 $pins]
    puts $report [format "%-6s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f" $kind [llength $times] \
        [lindex $ranked 0 0] $mean [lindex $ranked end 0] [expr {[lindex $ranked end 0] - [lindex $ranked 0 0]}]]
    puts $report "       earliest [lindex $ranked 0 1], latest [lindex $ranked end 1]"
}
close $report
report_clock_skew -digits 1 -clocks core_clk >> $views/clock_$corner.rpt
report_worst_slack -max -digits 1 >> $views/clock_$corner.rpt
report_worst_slack -min -digits 1 >> $views/clock_$corner.rpt
