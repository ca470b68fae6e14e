# NAMES
# The database keeps the brackets of flattened names escaped, as the netlist reader left them.
proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} { return $name }
    string map {\[ \\\[ \] \\\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { error "ECO no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet $name] }
    if {$net eq "NULL"} { error "ECO no net $name" }
    return $net
}

# MARKS
# Properties carry the change from stage to stage: eco_new on every cell that release 1.0 lacks,
# eco_touched on every net whose pins changed, so the route stage knows which wires to redo.
proc set_mark {object mark} {
    if {[odb::dbBoolProperty_find $object $mark] eq "NULL"} { odb::dbBoolProperty_create $object $mark 1 }
}

proc has_mark {object mark} {
    expr {[odb::dbBoolProperty_find $object $mark] ne "NULL"}
}

proc new_insts {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[has_mark $inst eco_new] ? $inst : [continue]} }
}

proc touched_nets {} {
    lmap net [[ord::get_db_block] getNets] { expr {[has_mark $net eco_touched] ? $net : [continue]} }
}

# FILLERS
# Legalization needs the gaps that the fillers hold. Every filler is taken out before it and put
# back after it under its own name, master and place, unless a new cell now covers part of it.
proc take_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    return $fillers
}

proc return_fillers {fillers cells} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set spans {}
    foreach inst $cells {
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set removed {}
    foreach filler $fillers {
        lassign $filler name master_name x y orient
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set covered 0
        if {[dict exists $spans $y]} {
            foreach span [dict get $spans $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set covered 1; break }
            }
        }
        if {$covered} { lappend removed $name; continue }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
    }
    return $removed
}

# Every cell of release 1.0 is held in place while the new cells are legalized around it.
proc hold_start_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[has_mark $inst eco_new]} continue
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $held
}

proc release_start_cells {held} {
    dict for {inst status} $held { $inst setPlacementStatus $status }
}

# Release 1.0's cells must keep place, orientation and master through every stage.
proc start_cell_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[has_mark $inst eco_new] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set record [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $record
}

proc check_start_cells {record} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name state} $record {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
        } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $state} {
            lappend changed "$name [lindex $state 3] at [lrange $state 0 2] is now [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
        }
    }
    if {[llength $changed]} {
        foreach change [lrange $changed 0 19] { puts "ECO start cell changed: $change" }
        error "ECO [llength $changed] cells of release 1.0 changed"
    }
}
