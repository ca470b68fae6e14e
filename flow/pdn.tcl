source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The grid that stock blocks carry on M8 and M9 moves down to M6 and M7, which signals share, so
# those straps are kept to a pitch that leaves most tracks for routing.
# The M6 pairs are centred in the core height, so that the last pair lies near the north edge and the
# M7 straps, which end at their last via to M6, reach over the north fill band.
set m6_pair [expr {$m6_width + $m6_spacing}]
set core_height [expr {$core_uy - $core_ly}]
set m6_count [expr {int(floor(($core_height - $m6_pair) / $m6_pitch)) + 1}]
set m6_offset [expr {($core_height - $m6_pair - ($m6_count - 1) * $m6_pitch) / 2}]
if {$m6_offset < $m6_width} { set m6_offset [expr {$m6_offset + $m6_pitch / 2}] }

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via_cut_pitch $via_cut_pitch]

# MACRO GRID
# M5 straps cross the macros' M4 supply rails and reach the core grid's M6 straps above them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch [list $via_cut_pitch $via_cut_pitch]

pdngen

# STRAP SHARE
# Tracks that a strap blocks: those whose wire would come within the wide-metal spacing of it.
# The share is sampled along lines through the standard cell area, which leaves out the macros.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
set straps {M6 {} M7 {}}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {M6 M7}} continue
            dict lappend straps $layer [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
                [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }
}
set tech [ord::get_db_tech]
set report [open $::env(RESULTS)/pdn.rpt w]
foreach layer {M6 M7} {
    set tech_layer [$tech findLayer $layer]
    set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
    set half_wire [expr {double([$tech_layer getWidth]) / $dbu / 2}]
    set keep [expr {$half_wire + 0.072}]
    set vertical [expr {$layer eq "M7"}]
    set total 0
    set blocked 0
    # Sample lines run across the straps: horizontal for M7, vertical for M6.
    set line_from [expr {$vertical ? $core_ly : $core_lx}]
    set line_to [expr {$vertical ? $core_uy : $core_ux}]
    for {set line [expr {$line_from + 0.5}]} {$line < $line_to} {set line [expr {$line + 1.0}]} {
        set spans [list [list [expr {$vertical ? $core_lx : $core_ly}] [expr {$vertical ? $core_ux : $core_uy}]]]
        foreach box $macro_boxes {
            lassign $box lx ly ux uy
            if {$vertical ? ($line < $ly || $line > $uy) : ($line < $lx || $line > $ux)} continue
            set low [expr {$vertical ? $lx : $ly}]
            set high [expr {$vertical ? $ux : $uy}]
            set cut {}
            foreach span $spans {
                lassign $span from to
                if {$high <= $from || $low >= $to} { lappend cut $span; continue }
                if {$low > $from} { lappend cut [list $from $low] }
                if {$high < $to} { lappend cut [list $high $to] }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span from to
            set total [expr {$total + ($to - $from) / $pitch}]
            foreach strap [dict get $straps $layer] {
                lassign $strap lx ly ux uy
                if {$vertical ? ($line < $ly || $line > $uy) : ($line < $lx || $line > $ux)} continue
                set low [expr {max($from, ($vertical ? $lx : $ly) - $keep)}]
                set high [expr {min($to, ($vertical ? $ux : $uy) + $keep)}]
                if {$high > $low} { set blocked [expr {$blocked + ($high - $low) / $pitch}] }
            }
        }
    }
    set share [expr {$blocked / $total}]
    puts $report [format "strap share %s %.1f%% of tracks over standard cells (limit %.0f%%)" $layer [expr {100 * $share}] [expr {100 * $strap_share_limit}]]
    if {$share > $strap_share_limit} { error "PDN $layer straps take [format %.1f [expr {100 * $share}]]% of the tracks" }
}

# FEED POINTS
# The package redistribution layer reaches the block wherever an M7 strap of a net crosses a line of
# a 40 um grid centred on the core, so each net gets a point at every such crossing.
set grid_lines {}
foreach {from to} [list $core_lx $core_ux $core_ly $core_uy] {
    set count [expr {max(1, round(($to - $from) / $feed_grid))}]
    set centre [expr {($from + $to) / 2}]
    set lines {}
    for {set k 0} {$k < $count} {incr k} {
        lappend lines [expr {$centre + ($k - ($count - 1) / 2.0) * $feed_grid}]
    }
    lappend grid_lines $lines
}
lassign $grid_lines line_xs line_ys
set fragment [open $::env(RESULTS)/power_sources.toml w]
puts $fragment "\[power\]"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set points {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            set lx [expr {double([$wire xMin]) / $dbu}]
            set ly [expr {double([$wire yMin]) / $dbu}]
            set ux [expr {double([$wire xMax]) / $dbu}]
            set uy [expr {double([$wire yMax]) / $dbu}]
            if {$uy - $ly > $ux - $lx} {
                foreach y $line_ys {
                    if {$y >= $ly && $y <= $uy} { lappend points [format "%.3f %.3f" $y [expr {($lx + $ux) / 2}]] }
                }
            } else {
                foreach x $line_xs {
                    if {$x >= $lx && $x <= $ux} { lappend points [format "%.3f %.3f" [expr {($ly + $uy) / 2}] $x] }
                }
            }
        }
    }
    if {[llength $points] == 0} { error "PDN no $net_name strap on M7 crosses the feed grid" }
    set points [lmap point [lsort -unique -dictionary $points] {
        lassign $point y x
        format {["M7", %s, %s]} $x $y
    }]
    puts $fragment "sources.$net_name = \[[join $points {, }]\]"
    puts $report "feed points $net_name [llength $points]"
}
close $fragment
close $report

# SAVE
write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
