source flow/settings.tcl
read_lef $stack_dir/asap7_tech_m7.lef
foreach vt $flow_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(INPUT_DEF)

set file [open $::env(NEW_CELLS)]
set new_cells [split [string trim [read $file]] \n]
close $file

# PICTURE
# Cells and macros without their wires, with the cells that the ECO added
# highlighted. The names keep escaped brackets, which a search pattern can't hold, so each of
# those characters is matched by a wildcard.
gui::show {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} { gui::set_display_controls "Layers/$layer" visible false }
    foreach kind {Signal Clock} { gui::set_display_controls "Nets/$kind" visible false }
    foreach name $new_cells {
        select -type Inst -name [string map {\\ ? \[ ? \] ?} $name] -highlight 0
    }
    gui::clear_selections
    gui::fit
    save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}] $::env(PICTURE)
    gui::hide
} false
