set top $::env(TOP)
set corner $::env(CORNER)
source flow/handoff_boundary.tcl

# BOUNDS
# The stand-alone constraints are written in the timer that reads them back, so they count from the
# register that the signed ones count from, and what parts the model from the block's own figures
# is the model's own error. It is held port by port, since a group's worst port can hide a model
# that shows more slack than the block has at another port, which would hide a miss at the top
# level. On release 1.1's layout the model came within 2.6 ps of the flat netlist at every port
# and corner.
set bound 6.0                          ;# ps, model above or below the block's figure

# BLOCK'S OWN FIGURES
# Flat timing of the routed netlist with this corner's parasitics and the project's constraints,
# from the log of the parasitics check.
set flat {}
set flat_ports {}
set log [open $::env(FLAT_LOG)]
foreach line [split [read $log] \n] {
    if {[regexp {^boundary (\S+) setup (\S+) hold (\S+)$} $line -> group setup hold]} {
        dict set flat $group [dict create setup $setup hold $hold]
    }
    if {[regexp {^port (\S+) setup (\S+) hold (\S+)$} $line -> port setup hold]} {
        dict set flat_ports $port [dict create setup $setup hold $hold]
    }
}
close $log
if {[dict size $flat] != [dict size $boundary_groups]} {
    error "$::env(FLAT_LOG) holds [dict size $flat] port groups' figures, not [dict size $boundary_groups]"
}
if {![dict size $flat_ports]} { error "$::env(FLAT_LOG) holds no port's figures" }

# WRAPPER
# The model is timed as the one instance in a top level with the block's own ports.
set netlist [open $::env(NETLIST)]
set names {}
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
        lappend names $name
        lappend declarations "    $direction $range$name;"
    } elseif {[llength $names]} {
        break
    }
}
close $netlist
set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module ${top}_boundary ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "    $top block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# MODEL WITH THE STAND-ALONE CONSTRAINTS
# The kit's libraries give the input drivers, and the register files' derates find their cells.
set list [open $::env(LIBRARIES)]
foreach file [split [string trim [read $list]] \n] { read_liberty $file }
close $list
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design ${top}_boundary
set ::clock_tree_built 1
read_sdc $::env(STANDALONE_SDC)
set model [boundary_slacks]
set model_ports [boundary_port_slacks]

# SIGN-OFF FIGURES
# A whole sign-off run of this layout gives the worst slack into output ports and the worst slack
# of all paths, which belongs to a port group where it starts at an input.
set report_file $::env(SIGNOFF_REPORT)
set signoff {}
if {![file exists $report_file]} {
    puts "sign-off report $report_file: none, not compared"
} else {
    package require json
    set source [open $report_file]
    set report [json::json2dict [read $source]]
    close $source
    set layout_hash [expr {[dict exists $report inputs $::env(SIGNOFF_DEF)] ? [dict get $report inputs $::env(SIGNOFF_DEF)] : ""}]
    if {$layout_hash ne $::env(SIGNOFF_DEF_HASH)} {
        puts "sign-off report $report_file: of another layout than $::env(SIGNOFF_DEF), not compared"
    } else {
        set members [boundary_members]
        foreach item [dict get $report checks slack items] {
            if {![regexp "^(setup|hold|output_setup|output_hold)/func/$corner\$" [dict get $item name] -> kind]} continue
            if {![regexp {^(\S+) ns .*, (\S+) to (\S+)$} [dict get $item text] -> slack from to]} continue
            set port [expr {[string match output_* $kind] ? $to : $from}]
            if {![dict exists $members $port]} continue
            dict set signoff [dict get $members $port] [string map {output_ ""} $kind] [expr {$slack * 1000.0}]
        }
        puts "sign-off report $report_file: [llength [concat {*}[dict values $signoff]]] port figures"
    }
}

# COMPARISON
set faults [boundary_compare model $model [list flat $flat sign-off $signoff] $bound]
lappend faults {*}[boundary_compare_ports model $model_ports flat $flat_ports $bound]
foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} {
    puts "FAIL boundary timing of $top at $corner"
    exit 1
}
puts "PASS boundary timing of $top at $corner: the model with the stand-alone constraints lies within $bound ps of the block's own figures at every port"
