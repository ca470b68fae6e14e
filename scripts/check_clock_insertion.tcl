source flow/settings.tcl
set corner $::env(CORNER)
set reference $::env(REFERENCE)
set tolerance $::env(TOLERANCE)
if {![string is double -strict $reference] || ![string is double -strict $tolerance]} {
    puts "FAIL insertion at $corner: reference '$reference' or tolerance '$tolerance' is not a number"
    error "no reference figure"
}

# ONE CORNER
# A session for each corner, as the hand-off measures it.
read_lefs
foreach file [corner_liberty_files $corner] { read_liberty $file }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# PARASITICS
# Every net that reaches a load must find its own, or its delay would be guessed.
read_spef $::env(SPEF)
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
        puts "FAIL insertion at $corner: $::env(SPEF) has no parasitics for net [get_full_name $net]"
        error "net without parasitics"
    }
}

# CONSTRAINTS
# The functional constraints without driving cells, with the tree propagated and the derates.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# FLOP CLOCK ARRIVAL
# Midway between early and late arrival at each flop's clock pin, register files left out.
set times {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
if {![llength $times]} {
    puts "FAIL insertion at $corner: no flop is clocked by core_clk"
    error "no flops"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "corner %s: %d flops, clock arrival min %.1f, mean %.1f, max %.1f ps" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]

# AGAINST THE REFERENCE
set difference [expr {$mean - $reference}]
set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s insertion at %s: mean %.1f ps against %.1f ps, %+.1f ps, bound %s ps" $verdict $corner $mean \
    $reference [expr {round($difference * 10) / 10.0}] $tolerance]
if {$verdict eq "FAIL"} { error "insertion delay moved" }
