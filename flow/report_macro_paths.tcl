source flow/settings.tcl
read_lefs
foreach file [corner_liberty_files $::env(CORNER)] { read_liberty $file }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
# Sign-off's written constraints are in ns and pF, the kit's libraries in ps and fF.
set_cmd_units -time ns -capacitance pF
read_sdc $::env(SDC)
set_cmd_units -time ps -capacitance fF

# CLOCK ARRIVAL
# Late arrival at the register clock pins, the flops' mean against each register file's pins.
set flop_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set times [lmap pin $flop_pins { get_property $pin arrival_max_rise }]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set report [open $::env(REPORT) w]
puts $report [format "corner %s, flops %d, mean clock arrival %.1f ps (min %.1f, max %.1f)" $::env(CORNER) \
    [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# GATED BRANCHES
# Flops behind a clock gate against the others, each gate's branch followed through its buffers.
set gated {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set nets [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[string match SDFH* $master]} {
                dict set gated [get_full_name $load] 1
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
}
set gated_times {}
set free_times {}
foreach pin $flop_pins time $times {
    if {[dict exists $gated [get_full_name $pin]]} { lappend gated_times $time } else { lappend free_times $time }
}
foreach {group group_times} [list "gated flops" $gated_times "ungated flops" $free_times] {
    if {![llength $group_times]} { error "no $group" }
    puts $report [format "%s %d, clock from %+.1f to %+.1f ps of the mean, their own mean %+.1f ps" $group \
        [llength $group_times] [expr {[tcl::mathfunc::min {*}$group_times] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$group_times] - $mean}] \
        [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times] - $mean}]]
}

# PORT REGISTERS
# Registers that a functional port reaches or that reach one, which the plan holds within 30 ps of
# the mean. The clock and the scan ports are left out, since scan_enable reaches every flop.
set inputs [get_ports -filter "direction == input && name != clk && name != scan_enable && name !~ scan_in*"]
set outputs [get_ports -filter "direction == output && name !~ scan_out*"]
set names {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne ""} { dict set names [get_full_name $cell] 1 }
}
set port_registers [get_cells -filter "ref_name =~ SDFH*" [dict keys $names]]
set port_times {}
foreach pin [get_pins -of_objects $port_registers -filter "name == CLK"] {
    lappend port_times [expr {[get_property $pin arrival_max_rise] - $mean}]
}
puts $report [format "port registers %d, clock from %+.1f to %+.1f ps of the mean" [llength $port_times] \
    [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]
puts $report [format "%-52s %8s %8s %9s %9s %9s %9s" macro rclk wclk read_setup read_hold write_setup write_hold]

# REGISTER-FILE PATHS
# Reads start at a macro; writes end at its data, address and enable pins.
proc worst {paths} {
    set slacks [lmap path $paths { get_property $path slack }]
    if {![llength $slacks]} { return nan }
    tcl::mathfunc::min {*}$slacks
}
set worst_read inf
set worst_write inf
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != rclk && name != wclk"]
    set read_setup [worst [find_timing_paths -from $macro -path_delay max -group_path_count 1]]
    set read_hold [worst [find_timing_paths -from $macro -path_delay min -group_path_count 1]]
    set write_setup [worst [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]
    set write_hold [worst [find_timing_paths -to $inputs -path_delay min -group_path_count 1]]
    set worst_read [expr {min($worst_read, $read_setup)}]
    set worst_write [expr {min($worst_write, $write_setup)}]
    puts $report [format "%-52s %+8.1f %+8.1f %9.1f %9.1f %9.1f %9.1f" $name \
        [expr {[get_property [get_pins $name/rclk] arrival_max_rise] - $mean}] \
        [expr {[get_property [get_pins $name/wclk] arrival_max_rise] - $mean}] \
        $read_setup $read_hold $write_setup $write_hold]
}
puts $report [format "worst setup slack: reads %.1f ps, writes %.1f ps" $worst_read $worst_write]

# SLACK FLOOR
# Only with MACRO_PATH_MIN_SLACK (ps), so that reports without it read as before.
set verdict ""
if {[info exists ::env(MACRO_PATH_MIN_SLACK)]} {
    set least $::env(MACRO_PATH_MIN_SLACK)
    if {![string is double -strict $least] || $worst_read == inf || $worst_write == inf} {
        set line "FAIL register-file paths: no reads or writes timed, or floor '$least' is not a number"
        set verdict FAIL
    } else {
        set verdict [expr {$worst_read >= $least && $worst_write >= $least ? "PASS" : "FAIL"}]
        set line [format "%s register-file reads %+.1f ps, writes %+.1f ps (at least %s)" $verdict $worst_read $worst_write $least]
    }
    puts $report $line
    puts $line
}
close $report
if {$verdict eq "FAIL"} { error "register-file paths under their slack floor" }
