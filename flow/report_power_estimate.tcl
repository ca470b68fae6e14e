source flow/settings.tcl

# LIBRARIES
# The register files take their power views, which hold no power of their own: sign-off adds an
# estimate for each macro instead, so the kit's macro views would count them twice.
read_lefs
foreach file [corner_liberty_files TT] {
    if {[file rootname [file tail $file]] ni $macro_masters} { read_liberty $file }
}
if {![info exists ::env(MACRO_POWER_VIEWS)] || [llength $::env(MACRO_POWER_VIEWS)] != [llength $macro_masters]} {
    puts "FAIL MACRO_POWER_VIEWS must give one power view for each of $macro_masters"
    error "no macro power views"
}
foreach file $::env(MACRO_POWER_VIEWS) { read_liberty $file }
# Sign-off writes its database with another tool, which this one cannot read: take its DEF then.
if {[file extension $::env(INPUT_DB)] eq ".def"} { read_def $::env(INPUT_DB) } else { read_db $::env(INPUT_DB) }

# CONSTRAINTS
# Clock pins are priced at the slews of the layout's own clock net, tree or not.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $stack_dir/setRC.tcl

# PARASITICS
set parasitics $::env(PARASITICS)
switch $parasitics {
    spef {
        read_spef $::env(SPEF)
        # Drivers without a load (unused sums, open inputs) may lack parasitics; no other may.
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        foreach name [split $annotation \n] {
            set name [string trim $name]
            if {$name eq "" || [string match Found* $name]} continue
            set driver [get_pins -quiet $name]
            if {![llength $driver]} { set driver [get_ports -quiet $name] }
            set net [get_nets -quiet -of_objects $driver]
            if {![llength $net] || $net eq "NULL"} continue
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
                puts "FAIL $::env(SPEF) has no parasitics for net [get_full_name $net] of $::env(INPUT_DB)"
                error "SPEF does not fit the database"
            }
        }
    }
    global_route {
        # A database saved before global routing holds no routes, and the estimate would quietly
        # fall back on placement.
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[llength [$net getGuides]]} { incr routed }
        }
        if {!$routed} {
            puts "FAIL $::env(INPUT_DB) holds no global routes"
            error "no global routes"
        }
        puts "nets with global routes: $routed"
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        puts "FAIL PARASITICS is '$parasitics', not spef, global_route or placement"
        error "unknown parasitics"
    }
}

# WORKLOAD ACTIVITY
# Pins that the workload's run names take its activity; the rest, cells that the layout added or
# renamed since, are propagated from them. The activity file's own loop calls the timer's per-pin
# commands, which this tool lacks: they stand in here, and the values, per second, are set in
# groups of equal value.
namespace eval ::so {}
set pin_groups {}
set port_groups {}
proc sta::set_power_pin_activity {pin density duty} { dict lappend ::pin_groups [list $density $duty] $pin }
proc sta::set_power_input_port_activity {port density duty} { dict lappend ::port_groups [list $density $duty] $port }
source $::env(ACTIVITY)
set seconds [sta::time_ui_sta 1.0]
dict for {value pins} $pin_groups {
    lassign $value density duty
    set_power_activity -pins $pins -density [expr {$density * $seconds}] -duty $duty
}
dict for {value ports} $port_groups {
    lassign $value density duty
    set_power_activity -input_ports $ports -density [expr {$density * $seconds}] -duty $duty
}

# INSTANCE POWER
set report [open $::env(REPORT) w]
puts $report [join {instance cell internal_w switching_w leakage_w total_w} \t]
set total 0.0
set origins {user 0 clock 0 propagated 0}
foreach inst [get_cells *] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    puts $report [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins [expr {$origin in {user clock} ? $origin : "propagated"}]
    }
}
close $report

# SUMMARY
# The clock network takes the clock's own activity, at the constraints' period.
dict with origins {
    set pins [expr {$user + $clock + $propagated}]
    if {!$user} {
        puts "FAIL no pin of $::env(INPUT_DB) takes an activity from $::env(ACTIVITY)"
        error "no workload activity"
    }
    puts [format "pins %d: %d with the workload's activity (%.1f%%), %d on the clock, %d left to propagation (%.1f%%)" \
        $pins $user [expr {100.0 * $user / $pins}] $clock $propagated [expr {100.0 * $propagated / $pins}]]
}
puts [format "power at TT with %s parasitics: %.3f mW, macros without their estimates" $parasitics [expr {1e3 * $total}]]
