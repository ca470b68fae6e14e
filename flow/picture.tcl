source flow/settings.tcl
read_lef $stack_dir/asap7_tech_m7.lef
foreach vt $flow_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(INPUT_DEF)

# PICTURE
# Cells, macros, pins and the M6 and M7 straps; the lower layers and the signal wires would hide
# the cells. The fill pipe's cells, which fill the north and south bands, are highlighted in green, and
# spare cells, where asked for, in the next colour.
# Display settings need the viewer, which runs here without a window.
gui::show {
    foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5 V6} { gui::set_display_controls "Layers/$layer" visible false }
    foreach kind {Signal Clock} { gui::set_display_controls "Nets/$kind" visible false }
    select -type Inst -name u_fill_pipe.* -highlight 0
    if {[info exists ::env(PICTURE_SPARES)]} { select -type Inst -name spare_* -highlight 1 }
    gui::clear_selections
    gui::fit
    save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}] $::env(PICTURE)
    gui::hide
} false
