source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set checkpoints [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? $inst : [continue]}}]
set first [lindex $checkpoints 0]
set second [lindex $checkpoints 1]
foreach inst [list $first $second] { $inst setPlacementStatus PLACED }

# One fault a copy, for showing that the layout checks fail on it.
switch $::env(FAULT) {
    macro_mx { $first setOrient MX }
    macro_overlap { $second setLocation {*}[$first getLocation] }
    macro_facing { $first setOrient [expr {[$first getOrient] eq "R0" ? "MY" : "R0"}] }
    pin_side {
        set box [lindex [[lindex [[$block findBTerm dispatch_valid] getBPins] 0] getBoxes] 0]
        set width [expr {[$box xMax] - [$box xMin]}]
        odb::dbBox_destroy $box
        odb::dbBox_create [lindex [[$block findBTerm dispatch_valid] getBPins] 0] [[ord::get_db_tech] findLayer M4] 0 [expr {50 * $dbu}] $width [expr {50 * $dbu + 24}]
    }
    fill_skew {
        set pin [lindex [[$block findBTerm {fill_out[7]}] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set bounds [list [expr {[$box xMin] + 640}] [$box yMin] [expr {[$box xMax] + 640}] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer {*}$bounds
    }
    chain_break {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect; break }
        }
    }
    supply_open {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm VDD] disconnect; break }
        }
    }
    old_outline {
        $block setDieArea [odb::Rect 0 0 [expr {round(203.58 * $dbu)}] [expr {round(103.95 * $dbu)}]]
    }
    default { error "no fault $::env(FAULT)" }
}
foreach inst [list $first $second] { $inst setPlacementStatus FIRM }
write_db $::env(OUTPUT_DB)
