source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# GROUP CONTENT
# Each entry holds a function, a master and an index. The gates and the flops each start with the
# tie cell that their inputs are tied to.
set gate_cells [list [list tielo $spare_tie_master 0]]
foreach {function master count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} { lappend gate_cells [list $function $master $index] }
}
set flop_cells [list [list tielo $spare_tie_master 1]]
for {set index 0} {$index < $spare_flop_count} {incr index} { lappend flop_cells [list flop $spare_flop_master $index] }
set group_width 0
foreach cell [concat $gate_cells $flop_cells] {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} { error "SPARES the kit has no [lindex $cell 1]" }
    incr group_width [$master getWidth]
}

# CLOCK AND SCAN ENABLE
# The spare flops join the clock port's own net before the tree is built, so the tree balances
# them with the rest. Their scan enable joins the nearest leaf of the scan enable tree, judged by
# the mean position of the scan flops on it.
set clock [[$block findBTerm clk] getNet]
foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} { error "SPARES the clock net is already driven by [[$iterm getInst] getName]" }
}
set enable_positions {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend enable_positions $net [list $x $y]
}
if {![dict size $enable_positions]} { error "SPARES no scan flop has its SE pin on a net" }
set enable_leaves {}
dict for {net positions} $enable_positions {
    set x [expr {[tcl::mathop::+ {*}[lmap position $positions {lindex $position 0}]] / [llength $positions]}]
    set y [expr {[tcl::mathop::+ {*}[lmap position $positions {lindex $position 1}]] / [llength $positions]}]
    lappend enable_leaves [list $net $x $y]
}

# FREE ROW SPACE
# Rows are already cut around the macros and their halos. The fill bands are fences of their own
# stage's flops, so their rows take no spares.
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set fenced 0
    foreach fence $fences {
        lassign $fence flx fly fux fuy
        if {[$box yMin] < $fuy && [$box yMax] > $fly && [$box xMin] < $fux && [$box xMax] > $flx} { set fenced 1 }
    }
    if {!$fenced} { lappend rows $row }
}
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# GROUPS
# A group's cells abut in one row, centred on its grid point. A point on a macro or its halo moves
# to the nearest row piece that holds the whole group.
set core [$block getCoreArea]
set column_pitch [expr {double([$core dx]) / $spare_columns}]
set row_pitch [expr {double([$core dy]) / $spare_rows}]
set moved 0
set spare_cells {}
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
    for {set grid_column 0} {$grid_column < $spare_columns} {incr grid_column} {
        set group [format "g%02d" [expr {$grid_row * $spare_columns + $grid_column}]]
        set point_x [expr {round([$core xMin] + ($grid_column + 0.5) * $column_pitch)}]
        set point_y [expr {round([$core yMin] + ($grid_row + 0.5) * $row_pitch)}]
        foreach keepout $keepouts {
            lassign $keepout macro klx kly kux kuy
            if {$point_x >= $klx && $point_x <= $kux && $point_y >= $kly && $point_y <= $kuy} {
                incr moved
                puts "SPARES group $group: grid point [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}] is on $macro"
                break
            }
        }

        set best ""
        foreach row $rows {
            set box [$row getBBox]
            if {[$box dx] < $group_width} continue
            set centre_x [expr {max([$box xMin] + $group_width / 2, min([$box xMax] - $group_width / 2, $point_x))}]
            set distance [expr {abs($centre_x - $point_x) + abs(([$box yMin] + [$box yMax]) / 2 - $point_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $row
                set best_distance $distance
                set best_x $centre_x
            }
        }
        if {$best eq ""} { error "SPARES no row holds a group of [expr {$group_width / double($dbu)}] um" }
        set site [[$best getSite] getWidth]
        set origin_x [lindex [$best getOrigin] 0]
        set x [expr {$origin_x + int(($best_x - $group_width / 2 - $origin_x) / $site) * $site}]
        set y [[$best getBBox] yMin]

        set enable ""
        foreach leaf $enable_leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $point_x) + abs($leaf_y - $point_y)}]
            if {$enable eq "" || $distance < $enable_distance} { set enable $net; set enable_distance $distance }
        }

        foreach cells [list $gate_cells $flop_cells] {
            set low ""
            foreach cell $cells {
                lassign $cell function master_name index
                set master [$db findMaster $master_name]
                set name [format "%s_%s_%s_%d" $spare_prefix $group $function $index]
                set inst [odb::dbInst_create $block $master $name]
                if {$inst eq "NULL"} { error "SPARES an instance $name exists already" }
                $inst setOrient [$best getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [$master getWidth]
                lappend spare_cells $inst

                if {$function eq "tielo"} {
                    set low [odb::dbNet_create $block [format "%s_%s_low_%d" $spare_prefix $group $index]]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} { $iterm connect $low }
                    }
                } elseif {$function eq "flop"} {
                    [$inst findITerm D] connect $low
                    [$inst findITerm SI] connect $low
                    [$inst findITerm CLK] connect $clock
                    [$inst findITerm SE] connect $enable
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $low }
                    }
                }
            }
        }
    }
}

# Set once every pin is connected, since a dont_touch instance takes no new connection.
foreach inst $spare_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
global_connect

# SPARE MAP
set spare_map $::env(RESULTS)/spare_map.csv
source flow/write_spare_map.tcl

set area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $::env(RESULTS)/spares.rpt w]
puts $report [format "spare cells %d in %d groups, %.1f um2, %d grid points moved off macros" \
    [llength $spare_cells] [expr {$spare_columns * $spare_rows}] $area $moved]
close $report

# SAVE
write_db $::env(RESULTS)/spares.odb
write_def $::env(RESULTS)/spares.def
write_verilog $::env(RESULTS)/spares.v
