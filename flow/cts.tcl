source flow/settings.tcl
read_scenes $::env(INPUT_DB)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the register files on a separate macro tree that reaches them well
# before the flops, which costs hold buffers on every macro input. Their clock pins come off the
# clock net here and join the register tree's nearest leaf once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} { error "CTS [$inst getName]/$pin is not on the clock net" }
        $iterm disconnect
        dict lappend macro_pins $inst $iterm
    }
}
puts "CTS [llength [concat {*}[dict values $macro_pins]]] macro clock pins taken off the clock net"

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# A register file's two clock pins load 50 fF, as much as a whole leaf of flops, so each macro
# gets a leaf of its own: a buffer beside its pin edge, of the master of the nearest leaf buffer
# and driven from that buffer's input net, so the macro sees the flops' arrival.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc behind_gate {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return 0 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set inst $driver
    }
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] in $clock_buffers && ![dict exists $leaves $driver]} {
            dict set leaves $driver [behind_gate $driver]
        }
    }
}
set dbu [$block getDefUnits]
foreach inst [dict keys $macro_pins] {
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {driver gated} $leaves {
        if {$gated} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $driver; set best_distance $distance }
    }
    if {$best eq ""} { error "CTS found no ungated leaf buffer of the register tree" }
    set loads {}
    foreach iterm [dict get $macro_pins $inst] {
        $iterm connect [[$best findITerm A] getNet]
        lappend loads [$inst getName]/[[$iterm getMTerm] getName]
    }
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $loads \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock
    dict set macro_buffers $inst [driver_of [[lindex [dict get $macro_pins $inst] 0] getNet]]
}

# POST-TREE CONSTRAINTS
# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
dict for {mode file} $mode_constraints { read_sdc -mode $mode $file }
estimate_parasitics -placement

# MACRO ARRIVAL
# A macro's buffer on a leaf's input net still reaches the macro a stage or more after the flops,
# since it drives 50 fF over a longer wire than a leaf does. Each round moves every late buffer's
# input one level up the tree, until its pins are within half a stage of the flops' mean arrival
# at the slow corner. The buffer stays beside the macro and only its input net changes.
proc flop_mean_arrival {} {
    set times [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        get_property $pin arrival_max_rise
    }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc input_arrival {inst} {
    get_property [get_pins [$inst getName]/A] arrival_max_rise
}
set report [open $::env(RESULTS)/macro_clock.rpt w]
for {set round 0} {$round < 4} {incr round} {
    set mean [flop_mean_arrival]
    set moved 0
    dict for {inst buffer} $macro_buffers {
        set pin [get_pins [$inst getName]/rclk]
        set late [expr {[get_property $pin arrival_max_rise] - $mean}]
        set parent [driver_of [[$buffer findITerm A] getNet]]
        set action stays
        if {$parent ne "" && [[$parent getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
            set stage [expr {[input_arrival $buffer] - [input_arrival $parent]}]
            if {$late > $stage / 2} {
                set net [[$parent findITerm A] getNet]
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $net
                set action "moves to [$net getName]"
                incr moved
            }
        }
        puts $report [format "round %d %-48s %6.1f ps after the flops' mean %6.1f, %s" $round [$inst getName] $late $mean $action]
    }
    if {!$moved} break
    estimate_parasitics -placement
}

# A buffer that stays more than 10 ps late tries each larger clock buffer in turn, and keeps the
# one that brings its pins nearest the mean.
proc macro_late {inst mean} {
    expr {[get_property [get_pins [$inst getName]/rclk] arrival_max_rise] - $mean}
}
set mean [flop_mean_arrival]
set choices {}
dict for {inst buffer} $macro_buffers {
    set late [macro_late $inst $mean]
    if {$late > 10} { dict set choices $inst [list [[$buffer getMaster] getName] $late] }
}
set sizes [concat $clock_buffers $clock_root_buffer]
foreach master $sizes {
    set tried {}
    dict for {inst choice} $choices {
        set buffer [dict get $macro_buffers $inst]
        if {[lsearch $sizes $master] > [lsearch $sizes [lindex $choice 0]]} {
            replace_cell [get_cells [$buffer getName]] $master
            lappend tried $inst
        }
    }
    if {![llength $tried]} continue
    estimate_parasitics -placement
    set mean [flop_mean_arrival]
    foreach inst $tried {
        set late [macro_late $inst $mean]
        puts $report [format "size %-48s %-20s %6.1f ps" [$inst getName] $master $late]
        if {abs($late) < abs([lindex [dict get $choices $inst] 1])} { dict set choices $inst [list $master $late] }
    }
}
dict for {inst choice} $choices {
    replace_cell [get_cells [[dict get $macro_buffers $inst] getName]] [lindex $choice 0]
}
estimate_parasitics -placement

# A macro still more than 10 ps off takes its clock from whichever ungated net of the tree, driven
# within 40 um of its buffer, brings it nearest the mean. The buffer's own delay to the macro is
# taken as it is now.
set candidates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [behind_gate $inst]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    lappend candidates [list $inst [$output getNet] [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]]
}
set mean [flop_mean_arrival]
set retapped 0
dict for {inst buffer} $macro_buffers {
    set late [macro_late $inst $mean]
    if {abs($late) <= 10} continue
    set delay [expr {[get_property [get_pins [$inst getName]/rclk] arrival_max_rise] - [input_arrival $buffer]}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set best ""
    set best_error [expr {abs($late)}]
    foreach candidate $candidates {
        lassign $candidate driver net arrival
        lassign [$driver getLocation] x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > 40 * $dbu} continue
        set error [expr {abs($arrival + $delay - $mean)}]
        if {$error < $best_error - 3} { set best $net; set best_error $error }
    }
    if {$best eq ""} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    incr retapped
    puts $report [format "tap %-48s %6.1f ps, moves to %s, expected %6.1f ps" [$inst getName] $late [$best getName] $best_error]
}
if {$retapped} { estimate_parasitics -placement }
set mean [flop_mean_arrival]
dict for {inst buffer} $macro_buffers {
    puts $report [format "final %-48s %6.1f ps after the flops' mean %6.1f, %s on %s" [$inst getName] \
        [expr {[get_property [get_pins [$inst getName]/rclk] arrival_max_rise] - $mean}] $mean \
        [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
}
close $report
report_stage cts_tree $::env(RESULTS)/cts_tree.rpt

# SCAN ORDER
if {$scan_order eq "leaf"} {
    source flow/scan_restitch.tcl
    estimate_parasitics -placement
}

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$power_recovery > 0} { recover_power CTS }
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts $::env(RESULTS)/cts.rpt
report_cts -out_file $::env(RESULTS)/clock_tree.rpt

# SAVE
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
