source flow/settings.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# Every flop is counted at its scan twin's area, since the swap comes after the outline is fixed.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $scan_twin_pattern [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flop_count
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The die is exactly twice as wide as tall, with the same margin on every side, so the core is a
# little wider than twice its height. Its height H solves H * ((H + 2m) / a - 2m) = area for the
# margin m and the die's aspect a, and is then rounded to whole rows. The outline was fixed from the
# frozen netlist on this rule, and later netlists keep it, since synthesis moves their area by a
# row's worth either way.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $core_margin / $aspect_ratio - 2 * $core_margin}]
set height [expr {(sqrt($linear * $linear + 4 * $core_area / $aspect_ratio) - $linear) * $aspect_ratio / 2}]
set netlist_rows [expr {round($height / $row_height)}]
puts [format "FLOORPLAN this netlist at %.0f%% would take %d rows; the outline keeps the %d rows fixed at RTL freeze" \
    [expr {100 * $utilization}] $netlist_rows $frozen_rows]
set rows $frozen_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {($core_height + 2 * $core_margin) / $aspect_ratio - 2 * $core_margin}]
set sites [expr {$core_width / $site_width}]
if {abs($sites - round($sites)) > 1e-6} { error "FLOORPLAN core width $core_width um is off the site grid" }
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $stack_dir/make_tracks.tcl
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 (%d flops at scan area), macros %.1f um2, utilization %.2f%%" \
    $die_ux $die_uy $core_width $core_height $cell_area $flop_count $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# MACROS
# The twelve checkpoint macros form a spine west of the middle: two columns back to back, the west
# one facing west (R0) and the east one facing east (MY), with the map flops on both sides. What
# the spine can't hold goes to an outer west column facing east. The history buffer stands east of
# the map, facing west. Pins are all on the west edge of the unmirrored macro.
set checkpoints {}
set histories {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    set inst [$block findInst $name]
    switch [[$inst getMaster] getName] {
        fakeregfile_32x46 { lappend checkpoints $inst }
        fakeregfile_64x64 { lappend histories $inst }
        default { error "FLOORPLAN macro $name has no place in the plan" }
    }
}
foreach {group pattern count} [list $checkpoints *checkpoint* 12 $histories *history* 2] {
    if {[llength $group] != $count} { error "FLOORPLAN found [llength $group] macros for $pattern, not $count" }
    foreach inst $group {
        if {![string match $pattern [$inst getName]]} { error "FLOORPLAN macro [$inst getName] is not named $pattern" }
    }
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Stacks of a column, largest count first. One stack is centred; two stand against the fill bands,
# and the channel between them must stay at least as wide as the macro channel once on the grid.
lassign [macro_size [lindex $checkpoints 0]] checkpoint_width checkpoint_height
proc stack_bottoms {plan} {
    global core_ly core_uy fill_band macro_grid_y checkpoint_height macro_channel
    if {[llength $plan] == 1} {
        set y [expr {($core_ly + $core_uy - [lindex $plan 0] * $checkpoint_height) / 2}]
        set bottoms [list [expr {round($y / $macro_grid_y) * $macro_grid_y}]]
    } else {
        lassign $plan upper lower
        set top [expr {floor(($core_uy - $fill_band - $upper * $checkpoint_height) / $macro_grid_y) * $macro_grid_y}]
        set bottom [expr {ceil(($core_ly + $fill_band) / $macro_grid_y) * $macro_grid_y}]
        if {$top - ($bottom + $lower * $checkpoint_height) < $macro_channel} { return {} }
        set bottoms [list $top $bottom]
    }
    foreach y $bottoms size $plan {
        if {$y < $core_ly + $fill_band - 1e-6 || $y + $size * $checkpoint_height > $core_uy - $fill_band + 1e-6} { return {} }
    }
    return $bottoms
}
set column_plan {}
foreach plan {{3 3} {3 2} {2 2} {3} {2}} {
    if {[llength [stack_bottoms $plan]]} { set column_plan $plan; break }
}
if {$column_plan eq {}} { error "FLOORPLAN core height $core_height um holds no stack of checkpoint macros" }

# Column: {x of the lower left corner, orientation}.
set spine [snap [expr {$core_lx + $spine_x * $core_width}] $macro_grid_x]
set columns [list \
    [list [expr {$spine - $checkpoint_width}] R0] \
    [list $spine MY] \
    [list [snap [expr {$core_lx + $outer_west_x * $core_width}] $macro_grid_x] MY]]

set placed {}
set remaining $checkpoints
foreach column $columns {
    if {![llength $remaining]} break
    lassign $column x orientation
    set plan $column_plan
    foreach smaller {{3 3} {3 2} {2 2} {3} {2} {1}} {
        if {[tcl::mathop::+ {*}$plan] <= [llength $remaining]} break
        if {[tcl::mathop::+ {*}$smaller] <= [llength $remaining] && [llength [stack_bottoms $smaller]]} { set plan $smaller }
    }
    foreach size $plan y [stack_bottoms $plan] {
        for {set level 0} {$level < $size} {incr level} {
            set inst [lindex $remaining 0]
            set remaining [lrange $remaining 1 end]
            place_macro -macro_name [$inst getName] -orientation $orientation \
                -location [list $x [expr {$y + $level * $checkpoint_height}]]
            lappend placed $inst
        }
    }
}
if {[llength $remaining]} { error "FLOORPLAN [llength $remaining] checkpoint macros found no column" }

lassign [macro_size [lindex $histories 0]] history_width history_height
set history_lx [snap [expr {$core_lx + $history_x * $core_width}] $macro_grid_x]
# The two history macros stand one above the other with a macro channel between them, since their
# height is off the M4 track grid and an abutted pair would leave a sliver.
set history_lys [list \
    [expr {floor((($core_ly + $core_uy - $macro_channel) / 2 - $history_height) / $macro_grid_y) * $macro_grid_y}] \
    [expr {ceil(($core_ly + $core_uy + $macro_channel) / 2 / $macro_grid_y) * $macro_grid_y}]]
foreach inst $histories y $history_lys {
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $history_lx $y]
    lappend placed $inst
}
foreach inst $placed { $inst setPlacementStatus FIRM }

# FILL BANDS
# Stage 1 of the fill bus is fenced into the band along the north edge and stage 2 into the band
# along the south edge, which the macros keep clear. Nothing else is placed there.
foreach {name pattern band_ly band_uy} [list \
    fill_first {^u_fill_pipe\..*first} [expr {$core_uy - $fill_band}] $core_uy \
    fill_second {^u_fill_pipe\..*second} $core_ly [expr {$core_ly + $fill_band}]] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($core_lx * $dbu)}] [expr {round($band_ly * $dbu)}] \
        [expr {round($core_ux * $dbu)}] [expr {round($band_uy * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { $group addInst $inst; incr members }
    }
    puts "FLOORPLAN $name holds $members instances"
}

# TAPS AND KEEP-OUTS
# Rows are cut a halo away from each macro, and row pieces too short to hold a tap are dropped.
# The channels in front of the pin edges are held at part density during global placement.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
# West and east pins run north to south in group and bit order over the core's height, on
# alternate horizontal layers. Bit i of the fill bus enters on the north edge and leaves on the
# south edge at the same x, on alternate vertical layers, which cross the macros above their
# obstructions.
proc port_order {a b} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> name_a index_a
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> name_b index_b
    set order [string compare $name_a $name_b]
    if {$order == 0} { set order [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}] }
    return $order
}
set sides {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match {fill_in\[*} $name]} { dict lappend sides north $name; continue }
    if {[string match {fill_out\[*} $name]} { dict lappend sides south $name; continue }
    set side ""
    foreach group $west_groups { if {[string match $group* $name]} { set side west } }
    foreach group $east_groups { if {[string match $group* $name]} { set side east } }
    if {$side eq ""} { error "FLOORPLAN port $name belongs to no pin group" }
    dict lappend sides $side $name
}
foreach side {west east} groups [list $west_groups $east_groups] {
    set ordered {}
    foreach group $groups {
        set members [lmap name [dict get $sides $side] {expr {[string match $group* $name] ? $name : [continue]}}]
        lappend ordered {*}[lsort -command port_order $members]
    }
    set pitch [expr {$core_height / [llength $ordered]}]
    set x [expr {$side eq "west" ? 0 : $die_ux}]
    set index 0
    foreach name $ordered {
        set y [expr {$core_uy - ($index + 0.5) * $pitch}]
        place_pin -pin_name $name -layer [lindex $side_pin_layers [expr {$index % 2}]] \
            -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
set fill_bits [llength [dict get $sides north]]
if {$fill_bits != [llength [dict get $sides south]]} { error "FLOORPLAN fill_in and fill_out differ in width" }
set pitch [expr {$core_width / $fill_bits}]
for {set bit 0} {$bit < $fill_bits} {incr bit} {
    set x [expr {$core_lx + ($bit + 0.5) * $pitch}]
    set layer [lindex $fill_pin_layers [expr {$bit % 2}]]
    place_pin -pin_name "fill_in\[$bit\]" -layer $layer -location [list $x $die_uy] -force_to_die_boundary
    place_pin -pin_name "fill_out\[$bit\]" -layer $layer -location [list $x 0] -force_to_die_boundary
}

# SAVE
write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
