source flow/settings.tcl
set top $::env(TOP)
set abstract $::env(ABSTRACT)
set removed_layers $::env(REMOVED_LAYERS)
set faults {}

proc finish {} {
    global faults top
    foreach fault $faults { puts "FAIL $fault" }
    if {[llength $faults]} {
        puts "FAIL abstract of $top"
        exit 1
    }
}

# REMOVED LAYERS
# Searched in the text first, since the reduced technology would refuse such a file outright.
set source [open $abstract]
set text [read $source]
close $source
foreach layer $removed_layers {
    set count [regexp -all "\\m$layer\\M" $text]
    if {$count} { lappend faults "$abstract names removed layer $layer $count times" }
}
finish

# READ BACK
read_lefs
read_lef $abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    lappend faults "$abstract holds no macro $top"
    finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "abstract %s: class %s, %.3f x %.3f um" $top [$master getType] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[$master getType] ne "BLOCK"} { lappend faults "macro $top is of class [$master getType], not BLOCK" }

# PORTS AGAINST THE NETLIST
# The cells' views are enough to link the final netlist, whose ports the abstract must match.
read_verilog $::env(NETLIST)
link_design $top
set ports {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    dict set ports [$port getName] [$port getIoType]
}
set pins {}
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    dict set pins [$pin getName] $pin
}
foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} { lappend faults "port $name of the netlist has no pin in the abstract" }
}
foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
        lappend faults "pin $name of the abstract is no port of the netlist"
    } elseif {[[dict get $pins $name] getIoType] ne [dict get $ports $name]} {
        lappend faults "pin $name is [[dict get $pins $name] getIoType] in the abstract, [dict get $ports $name] in the netlist"
    }
}

# PIN EDGES
# Each signal pin must touch its group's edge, on that edge's layers.
proc expected_edge {name} {
    global west_groups east_groups
    foreach prefix $west_groups { if {[string match $prefix* $name]} { return west } }
    foreach prefix $east_groups { if {[string match $prefix* $name]} { return east } }
    if {[string match fill_in* $name]} { return north }
    if {[string match fill_out* $name]} { return south }
    return ""
}
set edge_layers [dict create west $side_pin_layers east $side_pin_layers north $fill_pin_layers south $fill_pin_layers]
set edge_count {west 0 east 0 north 0 south 0}
dict for {name pin} $pins {
    set edge [expected_edge $name]
    if {$edge eq ""} {
        lappend faults "pin $name belongs to no edge's group"
        continue
    }
    set on_edge 0
    foreach shape [$pin getMPins] {
        foreach box [$shape getGeometry] {
            set layer [[$box getTechLayer] getName]
            set touches [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]]
            if {[dict get $touches $edge] && $layer in [dict get $edge_layers $edge]} { set on_edge 1 }
        }
    }
    if {$on_edge} {
        dict incr edge_count $edge
    } else {
        lappend faults "pin $name is not on the $edge edge in [join [dict get $edge_layers $edge] { or }]"
    }
}
dict for {edge count} $edge_count { puts "pins on the $edge edge: $count" }

# FILL BUS
# Bit i leaves on the south edge at the x and on the layer where it enters on the north edge.
proc pin_place {pin} {
    set box [lindex [[lindex [$pin getMPins] 0] getGeometry] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]
}
set fill_bits 0
dict for {name pin} $pins {
    if {![regexp {^fill_in\[(\d+)\]$} $name -> bit]} continue
    incr fill_bits
    if {![dict exists $pins fill_out\[$bit\]]} {
        lappend faults "fill_out\[$bit\] is missing"
        continue
    }
    lassign [pin_place $pin] north_x north_layer
    lassign [pin_place [dict get $pins fill_out\[$bit\]]] south_x south_layer
    if {$north_x != $south_x || $north_layer ne $south_layer} {
        lappend faults [format "fill bit %d enters at x %.3f on %s and leaves at x %.3f on %s" $bit \
            [expr {double($north_x) / $dbu}] $north_layer [expr {double($south_x) / $dbu}] $south_layer]
    }
}
puts "fill bus bits at the same x and layer on both edges: $fill_bits"

finish
puts "PASS abstract of $top: no removed layer, [dict size $pins] pins match the netlist and lie on their edges"
