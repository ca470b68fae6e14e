source flow/settings.tcl
source eco/flow/procs.tcl
read_lefs
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" ? [continue] : $iterm}
    }
}

# SCAN FLOPS
# As in release 1.0, each new flop is rebuilt as its scan twin under its own name. Scan input,
# scan enable and clock are joined once it is placed.
set swapped 0
foreach inst [new_insts] {
    set master [$inst getMaster]
    if {![regexp $scan_twin_pattern [$master getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set clock [[odb::dbStringProperty_find $inst eco_clock] getValue]
    set connections {}
    foreach iterm [signal_iterms $inst] {
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    set_mark $scan_flop eco_new
    odb::dbStringProperty_create $scan_flop eco_clock $clock
    incr swapped
}

# FIRST PLACES
# Each new cell starts at the mean place of the cells it shares a net with. Cells that only meet
# other new cells take their places from the round before, and rounds go on until every cell has
# a place, and a few more. Wide nets and clocks say little about where a cell belongs, so they
# are left out.
set cells [new_insts]
set places {}
set extra_rounds 5
for {set round 0} {$round < 100 && $extra_rounds} {incr round} {
    set next {}
    foreach inst $cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[has_mark $neighbour eco_new]} {
                    if {![dict exists $places $neighbour]} continue
                    lassign [dict get $places $neighbour] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} { dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
    if {[dict size $next] == [dict size $places] && [dict size $next] == [llength $cells]} { incr extra_rounds -1 }
    if {[dict size $next] == [dict size $places] && [dict size $next] < [llength $cells]} break
    set places $next
}
set core [$block getCoreArea]
foreach inst $cells {
    if {![dict exists $places $inst]} { error "ECO [$inst getName] shares no net with a placed cell" }
    lassign [dict get $places $inst] x y
    set x [expr {min(max($x - [[$inst getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y - [[$inst getMaster] getHeight] / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set places $inst [list $x $y]
}

# LEGALIZATION
set start_cells [start_cell_record]
set fillers [take_fillers]
set held [hold_start_cells]
detailed_placement
release_start_cells $held
set removed_fillers [return_fillers $fillers $cells]
check_start_cells $start_cells
set moves {}
foreach inst $cells {
    lappend moves [expr {double([distance [$inst getLocation] [dict get $places $inst]]) / $dbu}]
}

# SCAN CHAINS
# Each scan flop's predecessor is found from its scan input back through the hold buffers to a
# scan flop or a scan_in port, and the chains are read off from the ports.
proc scan_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "ECO scan net [$net getName] has no driver" }
        if {[string match SDFH* [[$driver getMaster] getName]]} { return [list flop $driver] }
        set inputs [lmap iterm [signal_iterms $driver] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { error "ECO scan net [$net getName] is driven by [$driver getName]" }
        set net [[lindex $inputs 0] getNet]
    }
}

set next_flop {}
set chain_start {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [has_mark $inst eco_new]} continue
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "port"} {
        regexp {\[(\d+)\]} [string map {\\ {}} $source] -> chain
        dict set chain_start $chain $inst
    } else {
        dict set next_flop $source $inst
    }
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order {}
    set inst [dict get $chain_start $chain]
    while {1} {
        lappend order $inst
        if {![dict exists $next_flop $inst]} break
        set inst [dict get $next_flop $inst]
    }
    dict set chains $chain $order
}

# The cost of a flop in a chain is the detour of its cheapest link between two neighbouring flops.
proc insertion {chain_flops inst} {
    set here [centre $inst]
    set best ""
    set previous [centre [lindex $chain_flops 0]]
    for {set index 1} {$index < [llength $chain_flops]} {incr index} {
        set position [centre [lindex $chain_flops $index]]
        set cost [expr {[distance $previous $here] + [distance $here $position] - [distance $previous $position]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index] }
        set previous $position
    }
    return $best
}

# Chains stay balanced: none ends more than chain_room flops longer than an even share, which
# lengthens the shift by half a percent and lets the new flops keep to chains near by. A new flop
# goes to its cheapest chain, and then flops move at the least extra cost out of chains that are
# too long.
set chain_room 3
set flops [lmap inst $cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set total [expr {[llength $flops] + [tcl::mathop::+ {*}[lmap {chain order} $chains {llength $order}]]}]
set longest [expr {($total + $scan_chains - 1) / $scan_chains + $chain_room}]
set costs {}
set choice {}
foreach inst $flops {
    set best ""
    dict for {chain order} $chains {
        set cost [lindex [insertion $order $inst] 0]
        dict set costs $inst $chain $cost
        if {$best eq "" || $cost < [dict get $costs $inst $best]} { set best $chain }
    }
    dict set choice $inst $best
}
set lengths {}
dict for {chain order} $chains { dict set lengths $chain [llength $order] }
foreach inst $flops { dict incr lengths [dict get $choice $inst] }
for {set pass 0} {$pass < 4 * [llength $flops]} {incr pass} {
    set move ""
    foreach inst $flops {
        set from [dict get $choice $inst]
        set from_length [dict get $lengths $from]
        dict for {to to_length} $lengths {
            if {$to == $from} continue
            if {$from_length <= $longest || $to_length >= $longest} continue
            set extra [expr {[dict get $costs $inst $to] - [dict get $costs $inst $from]}]
            if {$move eq "" || $extra < [lindex $move 0]} { set move [list $extra $inst $from $to] }
        }
    }
    if {$move eq ""} break
    lassign $move extra inst from to
    dict set choice $inst $to
    dict incr lengths $from -1
    dict incr lengths $to
}

dict for {chain length} $lengths {
    if {$length > $longest} { error "ECO chain $chain would hold $length flops, over $longest" }
}

set stitched {}
foreach inst $flops {
    set chain [dict get $choice $inst]
    set order [dict get $chains $chain]
    lassign [insertion $order $inst] cost index
    set after [lindex $order $index]
    set link [[$after findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_[$inst getName]_QN"]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $link
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $output
    set_mark $link eco_touched
    set_mark $output eco_touched
    dict set chains $chain [linsert $order $index $inst]
    lappend stitched [list [$inst getName] $chain [[lindex $order [expr {$index - 1}]] getName] [$after getName] \
        [expr {double($cost) / $dbu}]]
}

# SCAN ENABLE AND CLOCK
# A new flop takes its clock from the nearest flop of release 1.0 on the same clock: the ungated
# tree for clk, or the branch under the named clock gate. Its scan enable comes from the nearest
# scan flop. A leaf takes at most twelve new flops and a scan enable net eight. The new counters
# stand among few ungated leaves, and a limit of eight sent some flops to leaves 38 um away,
# whose wires cost the old flops on them more hold slack than the extra pins do.
set leaf_new_loads 12
set enable_new_loads 8
proc clock_gate {net} {
    global gate_of
    if {[dict exists $gate_of $net]} { return [dict get $gate_of $net] }
    set gate ""
    if {![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gate [$driver getName]
            } else {
                set gate [clock_gate [[lindex [lmap pin [signal_iterms $driver] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]]
            }
        }
    }
    dict set gate_of $net $gate
    return $gate
}
proc nearest_net {here references pin loads limit} {
    set best ""
    foreach reference $references {
        lassign $reference inst place
        set net [[$inst findITerm $pin] getNet]
        if {[dict exists $loads $net] && [dict get $loads $net] >= $limit} continue
        set length [distance $here $place]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net] }
    }
    return $best
}
set gate_of {}
set references {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [has_mark $inst eco_new]} continue
    dict lappend references [clock_gate [[$inst findITerm CLK] getNet]] [list $inst [centre $inst]]
    lappend scan_flops [list $inst [centre $inst]]
}
set clock_loads {}
set enable_loads {}
set hooked {}
foreach inst $flops {
    set clock [[odb::dbStringProperty_find $inst eco_clock] getValue]
    set gate [expr {$clock eq "clk" ? "" : [[find_inst $clock] getName]}]
    if {![dict exists $references $gate]} { error "ECO no flop of release 1.0 is clocked by $clock" }
    set here [centre $inst]
    lassign [nearest_net $here [dict get $references $gate] CLK $clock_loads $leaf_new_loads] clock_length clock_net
    lassign [nearest_net $here $scan_flops SE $enable_loads $enable_new_loads] enable_length enable_net
    if {$clock_net eq "" || $enable_net eq ""} { error "ECO no room on the clock $clock or scan enable for [$inst getName]" }
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    dict incr clock_loads $clock_net
    dict incr enable_loads $enable_net
    set_mark $clock_net eco_touched
    set_mark $enable_net eco_touched
    lappend hooked [list [$inst getName] [$clock_net getName] [expr {double($clock_length) / $dbu}] \
        [$enable_net getName] [expr {double($enable_length) / $dbu}]]
}

# REPORTS
set report [open $::env(RESULTS)/place.rpt w]
puts $report "cells placed [llength $cells], scan flops swapped $swapped"
puts $report [format "displacement mean %.2f um, max %.2f um" [expr {[tcl::mathop::+ 0.0 {*}$moves] / max(1, [llength $moves])}] \
    [tcl::mathfunc::max 0.0 {*}$moves]]
puts $report "fillers removed [llength $removed_fillers]"
foreach name $removed_fillers { puts $report "filler removed $name" }
foreach entry $stitched { puts $report [format "chain %2d %s between %s and %s, detour %.1f um" [lindex $entry 1] \
    [lindex $entry 0] [lindex $entry 2] [lindex $entry 3] [lindex $entry 4]] }
foreach entry $hooked { puts $report [format "clock %s on %s (flop %.1f um away), scan enable %s (%.1f um)" {*}$entry] }
close $report

set list [open $::env(RESULTS)/clock_sinks.txt w]
foreach entry $hooked { puts $list "[string map {\\ {}} [lindex $entry 0]] [lindex $entry 1]" }
close $list

set report [open $::env(RESULTS)/scan_chains.rpt w]
set lengths [lmap {chain order} $chains {llength $order}]
puts $report "scan chains $scan_chains, flops [tcl::mathop::+ {*}$lengths], lengths [lsort -integer -unique $lengths]"
dict for {chain order} $chains { puts $report "chain $chain [llength $order]" }
close $report
check_placement -verbose

# SAVE
write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
