# SCAN CHAINS BY CLOCK LEAF
# The chains stitched by location run through bands, while the tree's leaves cluster flops in two
# dimensions, so many hops join two leaves and need hold buffers. Once the tree is built, every
# scan flop, spares included, is ordered again by leaf. The chains keep their port buffers.

# Loads of a net, passing through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Hops that join two leaves, and the distance from flop to flop summed over the hops, in um.
proc hop_figures {chains} {
    set crossings 0
    set length 0
    foreach chain $chains {
        set previous ""
        foreach inst $chain {
            set leaf [[$inst findITerm CLK] getNet]
            lassign [$inst getLocation] x y
            if {$previous ne ""} {
                if {$leaf ne $previous_leaf} { incr crossings }
                incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
            set previous_leaf $leaf
        }
    }
    list $crossings [expr {round($length / double([[ord::get_db_block] getDefUnits]))}]
}

# PRESENT CHAINS
# Each chain is traced from its scan_in port. The net on its first SI pin and the pin that reads
# its last QN towards scan_out are kept as the new chain's ends.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set old_chains {}
set chain_heads {}
set chain_tails {}
set tail_inverters {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
        set loads [scan_loads $net]
        set next [lmap load $loads {expr {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI" ? $load : [continue]}}]
        set ends [lmap load $loads {expr {[string match *BTerm* $load] && [$load getName] eq "scan_out\[$chain\]" ? $load : [continue]}}]
        if {[llength $ends]} break
        if {[llength $next] != 1} { error "SCAN chain $chain breaks after [llength $order] flops" }
        if {![llength $order]} { lappend chain_heads [[lindex $next 0] getNet] }
        set inst [[lindex $next 0] getInst]
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength $order]} { error "SCAN chain $chain holds no flop" }
    lappend old_chains $order

    # A buffer or inverter that also drives logic stays on the old flop, and the pin that reads it
    # moves. Where an odd number of inverters stays behind, the new chain gets an inverter of the
    # same master in their place, or its polarity would change.
    set reader [$block findBTerm "scan_out\[$chain\]"]
    set net [$reader getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { error "SCAN scan_out\[$chain\] is not driven from a flop" }
        if {[string match SDFH* [[$driver getMaster] getName]]} break
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} break
        set reader [$driver findITerm A]
        set net [$reader getNet]
    }
    lappend chain_tails $reader
    set kept {}
    while 1 {
        set driver [driver_of $net]
        if {[string match SDFH* [[$driver getMaster] getName]]} break
        if {[string match INV* [[$driver getMaster] getName]]} { lappend kept [$driver getMaster] }
        set net [[$driver findITerm A] getNet]
    }
    lappend tail_inverters [expr {[llength $kept] % 2 ? [lindex $kept 0] : ""}]
}

# ORDER
# Leaves are taken by the mean position of their flops, in strips of equal flop count from north
# to south, two strips a chain. Strips run west to east and east to west in turn, so every chain
# starts and ends near the scan pins on the west edge.
set leaf_members {}
foreach inst $scan_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "SCAN [$inst getName] has no clock" }
    lassign [$inst getLocation] x y
    dict lappend leaf_members $net [list $inst $x $y]
}
set leaf_centres {}
dict for {net members} $leaf_members {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
    lappend leaf_centres [list $net $x $y [llength $members]]
}
set flop_count [llength $scan_flops]
set core_area [$block getCoreArea]
set strip_count [expr {2 * $scan_chains}]
set strips [lrepeat $strip_count {}]
set taken 0
foreach leaf [lsort -real -decreasing -index 2 $leaf_centres] {
    set size [lindex $leaf 3]
    set strip [expr {min($strip_count - 1, ($taken + $size / 2) * $strip_count / $flop_count)}]
    lset strips $strip [concat [lindex $strips $strip] [list $leaf]]
    incr taken $size
}

# Within a leaf the path starts at the flop nearest the end of the one before, goes on to the
# nearest flop left, and is then shortened by reversing any stretch that saves wire. Flops sorted
# by x alone zigzag across the leaf, which doubled the scan wire against the chains by band.
proc hop_length {from to} {
    expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}
}
proc leaf_path {members start} {
    set path [list $start]
    while {[llength $members]} {
        set nearest 0
        for {set index 1} {$index < [llength $members]} {incr index} {
            if {[hop_length [lindex $path end] [lindex $members $index]] < [hop_length [lindex $path end] [lindex $members $nearest]]} {
                set nearest $index
            }
        }
        lappend path [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
    }
    set last [expr {[llength $path] - 1}]
    set shorter 1
    while {$shorter} {
        set shorter 0
        for {set first 0} {$first < $last - 1} {incr first} {
            for {set second [expr {$first + 2}]} {$second <= $last} {incr second} {
                set a [lindex $path $first]
                set b [lindex $path $first+1]
                set c [lindex $path $second]
                set before [hop_length $a $b]
                set after [hop_length $a $c]
                if {$second < $last} {
                    set d [lindex $path $second+1]
                    set before [expr {$before + [hop_length $c $d]}]
                    set after [expr {$after + [hop_length $b $d]}]
                }
                if {$after < $before} {
                    set path [lreplace $path $first+1 $second {*}[lreverse [lrange $path $first+1 $second]]]
                    set shorter 1
                }
            }
        }
    }
    return [lrange $path 1 end]
}
set order {}
set previous [list "" [$core_area xMin] [$core_area yMax]]
for {set strip 0} {$strip < $strip_count} {incr strip} {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach leaf [lsort -real $direction -index 1 [lindex $strips $strip]] {
        set path [leaf_path [dict get $leaf_members [lindex $leaf 0]] $previous]
        lappend order {*}[lmap member $path {lindex $member 0}]
        set previous [lindex $path end]
    }
}
set new_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend new_chains [lrange $order [expr {$chain * $flop_count / $scan_chains}] [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
}

# STITCH
# Every SI pin comes off its net first. Each chain then runs from its head net through its flops,
# and the pin at its end moves to the last QN.
set old_nets {}
foreach inst $scan_flops {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
    $iterm disconnect
}
set index 0
foreach chain $new_chains head $chain_heads tail $chain_tails inverter $tail_inverters {
    set previous $head
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
            if {$net eq "NULL"} { error "SCAN a net scan_[$inst getName]_QN exists already" }
            $output connect $net
        }
        set previous [$output getNet]
    }
    if {$inverter ne ""} {
        set inst [odb::dbInst_create $block $inverter "scan_out_inverter_$index"]
        $inst setLocation {*}[[lindex $chain end] getLocation]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_inverted_$index"]
        [$inst findITerm Y] connect $previous
        puts "SCAN chain $index ends through [$inverter getName] in place of the inverter left on the old last flop"
    }
    $tail disconnect
    $tail connect $previous
    incr index
}
global_connect

# Buffers and inverters of the old hops that now drive nothing go, up to the flop or tie cell
# that fed them.
set removed 0
set drivers [lsort -unique [lmap net [lsort -unique $old_nets] {
    set driver [driver_of $net]
    expr {$driver eq "" ? [continue] : [$driver getName]}
}]]
while {[llength $drivers]} {
    set inputs {}
    foreach name $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        if {$input ne "NULL" && [driver_of $input] ne ""} { lappend inputs [[driver_of $input] getName] }
    }
    set drivers [lsort -unique $inputs]
}

# REPORTS
set lengths [lmap chain $new_chains {llength $chain}]
set report [open $::env(RESULTS)/scan_chains.rpt w]
puts $report "scan chains $scan_chains, flops $flop_count, lengths [lsort -integer -unique $lengths]"
for {set chain 0} {$chain < $scan_chains} {incr chain} { puts $report "chain $chain [lindex $lengths $chain]" }
close $report

lassign [hop_figures $old_chains] old_crossings old_length
lassign [hop_figures $new_chains] new_crossings new_length
set report [open $::env(RESULTS)/scan_order.rpt w]
puts $report "scan order by clock leaf: $flop_count flops on [dict size $leaf_members] leaves, $removed buffers removed"
puts $report "hops across leaves: before $old_crossings of [expr {[llength [concat {*}$old_chains]] - $scan_chains}],\
    after $new_crossings of [expr {$flop_count - $scan_chains}]"
puts $report "flop to flop distance: before $old_length um, after $new_length um"
close $report
