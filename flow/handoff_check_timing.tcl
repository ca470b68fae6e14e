set top $::env(TOP)
set corner $::env(CORNER)
set faults {}

proc finish {} {
    global faults top corner
    foreach fault $faults { puts "FAIL $fault" }
    if {[llength $faults]} {
        puts "FAIL timing views of $top at $corner"
        exit 1
    }
    puts "PASS timing views of $top at $corner read back"
    exit 0
}

# TIMING MODEL
read_liberty $::env(MODEL)
set model [get_lib_cells -quiet ${top}_$corner/$top]
if {![llength $model]} {
    lappend faults "$::env(MODEL) holds no cell ${top}_$corner/$top"
    finish
}
set model_pins {}
foreach pin [get_lib_pins ${top}_$corner/$top/*] {
    if {[$pin is_bus]} continue
    dict set model_pins [get_name $pin] [get_property $pin direction]
}
set checked {}
set driven {}
foreach arcs [$model timing_arc_sets] {
    switch -- [$arcs role] {
        setup { dict set checked [[$arcs to] name] 1 }
        "Reg Clk to Q" { dict set driven [[$arcs to] name] 1 }
    }
}
puts "model ${top}_$corner: [dict size $model_pins] pins, [dict size $checked] inputs with a setup check, [dict size $driven] outputs with a clock arc"

# NETLIST
# The same libraries as the session that wrote the model. The LEF masters let the sign-off helper
# leave the register files out of the mean clock arrival, as in sign-off.
source flow/settings.tcl
read_lefs
set list [open $::env(LIBRARIES)]
foreach file [split [string trim [read $list]] \n] { read_liberty $file }
close $list
read_verilog $::env(NETLIST)
link_design $top

# PORTS AGAINST THE MODEL
# An output may lack a clock arc only where it is tied, and an input may lack a setup check only
# where no register reads it.
set constant {}
set unread {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $model_pins $name]} {
        lappend faults "port $name has no pin in the model"
        continue
    }
    if {[dict get $model_pins $name] ne $direction} {
        lappend faults "port $name is $direction, the model's pin [dict get $model_pins $name]"
    }
    if {$direction eq "output" && ![dict exists $driven $name]} {
        set sources [lsearch -all -inline -not -exact [lmap pin [get_fanin -to $port -flat -startpoints_only] { get_full_name $pin }] $name]
        if {[llength $sources]} {
            lappend faults "output $name has no clock arc in the model"
        } else {
            lappend constant $name
        }
    }
    if {$direction eq "input" && $name ne "clk" && ![dict exists $checked $name]} {
        if {[llength [get_fanout -from $port -flat -endpoints_only]]} {
            lappend faults "input $name reaches registers but has no setup check in the model"
        } else {
            lappend unread $name
        }
    }
    dict unset model_pins $name
}
foreach name [dict keys $model_pins] { lappend faults "pin $name of the model is no port of the netlist" }
puts "tied outputs without an arc: [llength $constant], unread inputs without a check: [llength $unread]"

# PARASITICS
# Drivers of nets without loads have no wire to extract. Any other unannotated driver is a fault,
# an input port among them.
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
            lappend faults "unannotated port $name has no net of its name"
            continue
        }
    } else {
        lappend faults "unannotated driver $name is not in the netlist"
        continue
    }
    if {![llength $net] || ![llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
        incr unloaded
    } else {
        lappend faults "net [get_full_name $net] of driver $name has no parasitics"
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    lappend faults "no parasitic annotation summary from the SPEF of $corner"
}
puts "parasitics: $unannotated unannotated drivers, $unloaded of them on nets without loads"

# SIGNED CONSTRAINTS
# Slack of the flat netlist with these parasitics, for comparison with the layout's own report.
if {[llength $faults]} finish
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts [format "func at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# BOUNDARY
# The figures that the stand-alone constraints must give back on the timing model.
source flow/handoff_boundary.tcl
dict for {group slacks} [boundary_slacks] {
    puts "boundary $group setup [boundary_ps [dict get $slacks setup]] hold [boundary_ps [dict get $slacks hold]]"
}
dict for {port slacks} [boundary_port_slacks] {
    puts "port $port setup [boundary_ps [dict get $slacks setup]] hold [boundary_ps [dict get $slacks hold]]"
}
finish
