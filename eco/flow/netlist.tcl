source flow/settings.tcl
source eco/flow/procs.tcl
read_lefs
read_db $::env(INPUT_DB)
source $::env(PATCH)

set db [ord::get_db]
set block [ord::get_db_block]

# NEW NETS
foreach name $eco_new_nets {
    if {[$block findNet [db_name $name]] ne "NULL"} { error "ECO net $name is in the database already" }
    set_mark [odb::dbNet_create $block [db_name $name]] eco_touched
}

# NEW CELLS
# Registers come as plain flops, as synthesis wrote them. Their clock is hooked to the tree once
# they are placed, so the clock that the patch names is kept on the cell until then.
proc create_cell {name master_name pins} {
    global db block
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO no master $master_name for $name" }
    if {[$block findInst [db_name $name]] ne "NULL"} { error "ECO cell $name is in the database already" }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    set_mark $inst eco_new
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO $master_name has no pin $pin" }
        set net [find_net $net_name]
        $iterm connect $net
        set_mark $net eco_touched
    }
    return $inst
}

set added {}
foreach cell $eco_new_cells {
    lassign $cell name master pins
    create_cell $name $master $pins
    dict incr added $master
}
foreach register $eco_new_registers {
    lassign $register name master pins clock
    set inst [create_cell $name $master $pins]
    odb::dbStringProperty_create $inst eco_clock $clock
    dict incr added $master
}

# RECONNECTED REGISTER INPUTS
set released {}
foreach move $eco_reconnect {
    lassign $move name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO $name has no pin $pin" }
    set old [$iterm getNet]
    set net [find_net $net_name]
    $iterm disconnect
    $iterm connect $net
    set_mark $net eco_touched
    if {$old ne "NULL"} {
        set_mark $old eco_touched
        lappend released [$old getName]
    }
}

# DEAD LOGIC
# A net that has lost its last reader leaves its driver dead, and that driver's inputs may leave
# theirs dead in turn. Only plain logic of release 1.0 goes: taps, fillers, macros, registers,
# clock gates, the clock tree and the new cells stay whatever they drive.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [has_mark $inst eco_new]} { return 0 }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { return 0 }
        if {![$iterm isOutputSignal]} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} { return 0 }
        }
    }
    return 1
}

set removed {}
set queue $released
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![removable $driver]} continue
        set inputs {}
        foreach pin [$driver getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$pin isOutputSignal]} {
                odb::dbNet_destroy $pin_net
            } else {
                lappend inputs $pin_net
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
        foreach input [lsort -unique $inputs] {
            set_mark $input eco_touched
            lappend queue [$input getName]
        }
        break
    }
}

# REPORT
set report [open $::env(RESULTS)/netlist.rpt w]
puts $report "cells added [tcl::mathop::+ 0 {*}[dict values $added]]"
puts $report "cells removed [llength $removed]"
puts $report "nets added [llength $eco_new_nets]"
puts $report "register inputs moved [llength $eco_reconnect]"
puts $report "nets touched [llength [touched_nets]]"
dict for {master count} $added { puts $report "added $master $count" }
foreach cell $removed { puts $report "removed [join $cell]" }
close $report

# The removed cells by the names that a comparison with release 1.0's DEF prints.
set list [open $::env(RESULTS)/removed_cells.txt w]
foreach cell $removed { puts $list [string map {\\ {}} [lindex $cell 0]] }
close $list

# SAVE
write_db $::env(RESULTS)/netlist.odb
