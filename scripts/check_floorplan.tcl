source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)

# CHECK_STAGE floorplan takes the database after the scan swap, for the outline and utilization;
# placed takes a placed one, for the chains and the scan enable tree. Both check the rest.
set stage $::env(CHECK_STAGE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}
proc fault {text} { lappend ::faults $text }
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}
lassign [microns [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [microns [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# OUTLINE AND UTILIZATION
# Utilization counts cells and macros over the core, taps and end caps left out; after the swap
# every flop already has its scan flop's area.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "utilization %.2f%% (%s), core %.2f x %.2f um" $used $stage $core_width $core_height]
if {$stage eq "floorplan"} {
    if {abs($used - 100 * $utilization) > 0.5} { fault [format "utilization %.2f%%, not %.0f%%" $used [expr {100 * $utilization}]] }
    set die_width [expr {$die_ux - $die_lx}]
    set die_height [expr {$die_uy - $die_ly}]
    puts [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_height / $die_width}]]
    if {abs($die_height - $aspect_ratio * $die_width) > 1.0 / $dbu} {
        fault [format "die %.3f x %.3f um is not exactly twice as wide as tall" $die_width $die_height]
    }
    set margins [list [expr {$core_lx - $die_lx}] [expr {$core_ly - $die_ly}] [expr {$die_ux - $core_ux}] [expr {$die_uy - $core_uy}]]
    foreach margin $margins {
        if {abs($margin - $core_margin) > 1.0 / $dbu} {
            fault [format "core margins %s um, not %.2f um on every side" [join [lmap value $margins {format %.3f $value}] /] $core_margin]
            break
        }
    }
}

# MACROS
# R0 or MY only, so the pins stay on a vertical edge. In front of a pin edge the nearest macro, if
# any, faces back across the map at least a channel away; stacks abut and hold three at most;
# other macros keep a channel between them.
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { fault "macro [$inst getName] is $orient, not R0 or MY" }
    dict set boxes $inst [microns [$inst getBBox]]
    dict set facing $inst [expr {$orient eq "MY" ? 1 : -1}]
}
foreach inst $macros {
    lassign [dict get $boxes $inst] lx ly ux uy
    set direction [dict get $facing $inst]
    set nearest {}
    set nearest_gap {}
    set stack 1
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [dict get $boxes $other] olx oly oux ouy
        set y_overlap [expr {min($uy, $ouy) - max($ly, $oly)}]
        set x_overlap [expr {min($ux, $oux) - max($lx, $olx)}]
        set x_gap [expr {max($olx - $ux, $lx - $oux)}]
        set y_gap [expr {max($oly - $uy, $ly - $ouy)}]
        if {$y_overlap > 1e-3} {
            set ahead [expr {$direction > 0 ? $olx - $ux : $lx - $oux}]
            if {$ahead >= -1e-3 && ($nearest eq {} || $ahead < $nearest_gap)} { set nearest $other; set nearest_gap $ahead }
            if {abs($x_gap) <= 1e-3} {
                if {$direction == [dict get $facing $other] || ($direction > 0) == ($olx > $lx)} {
                    fault "macros [$inst getName] and [$other getName] abut on a pin edge"
                }
            } elseif {$x_gap < $macro_channel} {
                fault [format "macros %s and %s leave a %.2f um channel" [$inst getName] [$other getName] $x_gap]
            }
        } elseif {$x_overlap > 1e-3} {
            if {abs($y_gap) <= 1e-3} {
                if {abs($lx - $olx) > 1e-3 || [$inst getOrient] ne [$other getOrient]} { fault "macros [$inst getName] and [$other getName] abut unaligned" }
            } elseif {$y_gap < $macro_channel} {
                fault [format "macros %s and %s leave a %.2f um channel" [$inst getName] [$other getName] $y_gap]
            }
        }
    }
    if {$nearest ne {} && $nearest_gap > 1e-3 && [dict get $facing $nearest] == $direction} {
        fault "pins of macro [$inst getName] face the back of [$nearest getName]"
    }
}
foreach inst $macros {
    # Count the stack that this macro starts, from its lowest member.
    lassign [dict get $boxes $inst] lx ly ux uy
    set below 0
    foreach other $macros {
        lassign [dict get $boxes $other] olx oly oux ouy
        if {$other ne $inst && abs($olx - $lx) < 1e-3 && abs($ouy - $ly) < 1e-3} { set below 1 }
    }
    if {$below} continue
    set count 1
    set top $uy
    set grown 1
    while {$grown} {
        set grown 0
        foreach other $macros {
            lassign [dict get $boxes $other] olx oly oux ouy
            if {abs($olx - $lx) < 1e-3 && abs($oly - $top) < 1e-3} { incr count; set top $ouy; set grown 1 }
        }
    }
    if {$count > 3} { fault "a stack of $count macros starts at [$inst getName]" }
}

# KEEP-OUTS
# No row comes within the halo of a macro, and no row piece is too short to hold a tap.
foreach row [$block getRows] {
    lassign [microns [$row getBBox]] rlx rly rux ruy
    if {$rux - $rlx < $row_min_width - 1e-3} { fault [format "row %s is %.2f um long" [$row getName] [expr {$rux - $rlx}]] }
    foreach inst $macros {
        lassign [dict get $boxes $inst] lx ly ux uy
        if {$rlx < $ux + $macro_halo - 1e-3 && $rux > $lx - $macro_halo + 1e-3 && $rly < $uy + $macro_halo - 1e-3 && $ruy > $ly - $macro_halo + 1e-3} {
            fault "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}

# PINS
# Each port on its edge and layers, each bus in bit order (north to south on the side edges,
# west to east on the fill edges), and fill bit i at the same x on both edges.
set side_of {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { fault "port $name has no pin"; continue }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    lassign [microns $pin_box] plx ply pux puy
    set side [expr {$plx <= $die_lx + 1e-3 ? "west" : $pux >= $die_ux - 1e-3 ? "east" : $puy >= $die_uy - 1e-3 ? "north" : $ply <= $die_ly + 1e-3 ? "south" : "inside"}]
    set wanted ""
    foreach group $west_groups { if {[string match $group* $name]} { set wanted west } }
    foreach group $east_groups { if {[string match $group* $name]} { set wanted east } }
    if {[string match {fill_in\[*} $name]} { set wanted north }
    if {[string match {fill_out\[*} $name]} { set wanted south }
    if {$side ne $wanted} { fault "port $name is on the $side edge, not $wanted" }
    set layers [expr {$wanted in {north south} ? $fill_pin_layers : $side_pin_layers}]
    if {$layer ni $layers} { fault "port $name is on $layer, not on $layers" }
    set centre [expr {$wanted in {north south} ? ($plx + $pux) / 2 : ($ply + $puy) / 2}]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} { dict set buses $bus $bit $centre }
}
dict for {bus bits} $buses {
    set previous {}
    foreach bit [lsort -integer [dict keys $bits]] {
        set position [dict get $bits $bit]
        if {$previous ne {}} {
            set ordered [expr {[string match fill_* $bus] ? $position > $previous : $position < $previous}]
            if {!$ordered} { fault "bus $bus is out of bit order at bit $bit"; break }
        }
        set previous $position
    }
}
if {[dict exists $buses fill_in]} {
    dict for {bit x} [dict get $buses fill_in] {
        if {![dict exists $buses fill_out $bit] || abs([dict get $buses fill_out $bit] - $x) > 1e-3} {
            fault "fill_in\[$bit\] and fill_out\[$bit\] are not at the same x"
            break
        }
    }
}

# FILL BANDS
# Both stages of the fill bus are fenced, and once placed every member lies in its band.
set fences [lmap region [$block getRegions] {$region getName}]
if {[lsort $fences] ne {fill_first fill_second}} { fault "fences are {$fences}, not the two fill bands" }
if {$stage eq "placed"} {
    foreach region [$block getRegions] {
        lassign [microns [lindex [$region getBoundaries] 0]] flx fly fux fuy
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lassign [microns [$inst getBBox]] lx ly ux uy
                if {$lx < $flx - 1e-3 || $ux > $fux + 1e-3 || $ly < $fly - 1e-3 || $uy > $fuy + 1e-3} {
                    fault "[$inst getName] lies outside its band [$region getName]"
                    break
                }
            }
        }
    }
}

# ROUTING LAYERS
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} { fault "routing layers are {$routing}, not M1 to M7" }
if {$max_routing_layer ni $routing} { fault "the flow routes up to $max_routing_layer" }

# SCAN CHAINS AND SCAN ENABLE
# Chains are traced from each scan_in through the flops' SI and QN pins; buffers and inverters
# that repair put on the way are passed through.
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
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
if {$stage eq "placed"} {
    set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set lengths {}
    set seen {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            set loads [loads_through_buffers $net]
            set next [lmap load $loads {expr {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI" ? $load : [continue]}}]
            set ends [lmap load $loads {expr {[string match *BTerm* $load] && [$load getName] eq "scan_out\[$chain\]" ? $load : [continue]}}]
            if {[llength $ends]} break
            if {[llength $next] != 1} { fault "chain $chain breaks after $length flops"; break }
            set inst [[lindex $next 0] getInst]
            if {[dict exists $seen $inst]} { fault "chain $chain passes [$inst getName] twice"; break }
            dict set seen $inst 1
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        lappend lengths $length
    }
    puts "scan chains: [llength $lengths], lengths [lsort -integer -unique $lengths], flops [llength $scan_flops]"
    if {[dict size $seen] != [llength $scan_flops]} { fault "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain" }
    # An ECO stitches its new flops into the nearest chains, so it may give a larger spread.
    set spread [expr {[info exists ::env(CHAIN_SPREAD)] ? $::env(CHAIN_SPREAD) : 1}]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $spread} { fault "chains are unbalanced: $lengths" }

    set enable_pins 0
    set widest 0
    set nets [list [[$block findBTerm scan_enable] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set readers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr readers
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] } }
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                incr enable_pins
            }
        }
        set widest [expr {max($widest, $readers)}]
    }
    set icgs [llength [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
    puts "scan enable: $enable_pins pins, widest net $widest"
    if {$enable_pins != [llength $scan_flops] + $icgs} { fault "scan_enable reaches $enable_pins SE pins of [expr {[llength $scan_flops] + $icgs}]" }
    if {$widest > 128} { fault "scan_enable has a net with $widest readers: no buffer tree" }
}

foreach text [lrange $faults 0 19] { puts "FAIL $text" }
if {[llength $faults]} { error "[llength $faults] faults against the floorplan and scan targets" }
puts "PASS floorplan and scan targets ($stage)"
