# The spare cell stage sources this with its database open and spare_map set.
if {![info exists spare_map]} {
    source flow/settings.tcl
    read_libraries
    read_db $::env(INPUT_DB)
    set spare_map $::env(MAP)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set map_faults {}

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# Driver of a net, or an empty string.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Follows a net back through buffers and inverters to the port, with an even number of inversions.
# Returns an empty string when it gets there, or what stopped it.
proc reaches_port {net port} {
    set inversions 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return [expr {$inversions % 2 ? "inverted $port" : ""}] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "no driver on [$net getName]" }
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return "[$driver getName] ($master) on [$net getName]"
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "[$driver getName] has no input" }
    }
}

proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [net_driver $net]
    expr {$driver ne "" && [string match TIELO* [[$driver getMaster] getName]]}
}

# GRID
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# MAP
# Locations are the cells' lower left corners. A flop's scan input is tied until the chains are
# ordered by clock leaf, and on its chain after that.
set functions {tielo 2}
foreach {function master count} $spare_gates { lappend functions $function $count }
lappend functions flop $spare_flop_count
set map [open $spare_map w]
puts $map "group,cell,master,instance,x_um,y_um,tied_nets,clock_net,scan_enable_net,scan_in_net,grid_x_um,grid_y_um,note"
set mapped 0
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
    for {set grid_column 0} {$grid_column < $spare_columns} {incr grid_column} {
        set group [format "g%02d" [expr {$grid_row * $spare_columns + $grid_column}]]
        set point_x [expr {round([$core xMin] + ($grid_column + 0.5) * [$core dx] / double($spare_columns))}]
        set point_y [expr {round([$core yMin] + ($grid_row + 0.5) * [$core dy] / double($spare_rows))}]
        set note ""
        foreach keepout $keepouts {
            lassign $keepout macro klx kly kux kuy
            if {$point_x >= $klx && $point_x <= $kux && $point_y >= $kly && $point_y <= $kuy} {
                set note "moved off [string map {\\ {}} $macro]"
                break
            }
        }

        foreach {function count} $functions {
            for {set index 0} {$index < $count} {incr index} {
                set name [format "%s_%s_%s_%d" $spare_prefix $group $function $index]
                set inst [$block findInst $name]
                if {$inst eq "NULL"} { lappend map_faults "$name is missing"; continue }
                set master [[$inst getMaster] getName]
                set tied {}
                set clock_net ""
                set enable_net ""
                set scan_net ""
                if {$function eq "tielo"} {
                    if {![$inst isDoNotTouch]} { lappend map_faults "$name has lost dont_touch" }
                    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
                    if {[$output getNet] eq "NULL"} { lappend map_faults "$name drives no net" }
                } elseif {$function eq "flop"} {
                    set d [$inst findITerm D]
                    if {![tied_low $d]} { lappend map_faults "$name/D is not tied low" } else { lappend tied "D=[[$d getNet] getName]" }
                    set si [$inst findITerm SI]
                    if {[tied_low $si]} {
                        lappend tied "SI=[[$si getNet] getName]"
                    } elseif {[$si getNet] ne "NULL"} {
                        set scan_net [[$si getNet] getName]
                    } else {
                        lappend map_faults "$name/SI is open"
                    }
                    foreach {pin port} {CLK clk SE scan_enable} {
                        set net [[$inst findITerm $pin] getNet]
                        if {$net eq "NULL"} { lappend map_faults "$name/$pin is open"; continue }
                        set stop [reaches_port $net $port]
                        if {$stop ne ""} { lappend map_faults "$name/$pin does not reach $port through the tree: $stop" }
                        if {$pin eq "CLK"} { set clock_net [$net getName] } else { set enable_net [$net getName] }
                    }
                } else {
                    if {![$inst isDoNotTouch]} { lappend map_faults "$name has lost dont_touch" }
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isInputSignal]} continue
                        if {![tied_low $iterm]} {
                            lappend map_faults "$name/[[$iterm getMTerm] getName] is not tied low"
                        } else {
                            lappend tied "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
                        }
                    }
                }
                lassign [$inst getLocation] x y
                puts $map [join [list $group $function $master $name [microns $x] [microns $y] [join $tied " "] \
                    $clock_net $enable_net $scan_net [microns $point_x] [microns $point_y] $note] ,]
                incr mapped
            }
        }
    }
}
close $map

foreach text [lrange $map_faults 0 19] { puts "FAIL $text" }
if {[llength $map_faults]} { error "[llength $map_faults] faults in the spare cells" }
puts "PASS spare map: $mapped cells in [expr {$spare_columns * $spare_rows}] groups, $spare_map"
