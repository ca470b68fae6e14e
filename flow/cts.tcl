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
}

# POST-TREE CONSTRAINTS
# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
dict for {mode file} $mode_constraints { read_sdc -mode $mode $file }
estimate_parasitics -placement
report_stage cts_tree $::env(RESULTS)/cts_tree.rpt

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
