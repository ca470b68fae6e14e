# LIBRARIES
set_thread_count $::env(THREADS)
set platform_dir $::env(PLATFORM_DIR)
set stack_dir $::env(STACK_DIR)
set vt_tags {LVT L SLVT SL RVT R}
set flow_vts $::env(FLOW_VTS)
set macro_masters $::env(MACROS)

proc read_libraries {} {
    global platform_dir stack_dir vt_tags flow_vts macro_masters
    read_lef $stack_dir/asap7_tech_m7.lef
    foreach vt $flow_vts {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach vt $flow_vts {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}

proc read_constraints {} {
    global stack_dir
    read_sdc constraints/rename_unit_func.sdc
    source $stack_dir/setRC.tcl
}

# CELLS
# The placer bars what synthesis bars: the platform's small cells, and flops without a scan twin.
set dont_use_cells $::env(DONT_USE)
set slvt_share_limit 0.32              ;# of the standard cells

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set utilization 0.48
set aspect_ratio 0.5                   ;# core height over width
set core_margin 2.16                   ;# die to core, a multiple of the row and M4 track grids
set macro_grid_y 2.16                  ;# macro origins on rows and on the M4 tracks of their pins
set macro_grid_x 0.216                 ;# sites and M5 tracks
set scan_twin_pattern {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}

# Macro columns, as shares of the core width. The checkpoint spine stands west of the middle, since
# allocation, the history buffer, commit logic and the output queue all lie east of the map.
set spine_x 0.40                       ;# the line where the two spine columns meet back to back
set outer_west_x 0.19                  ;# back edge of the outer west column, if one is needed
set history_x 0.66                     ;# pin edge of the history buffer column
set fill_band 2.7                      ;# rows kept free of macros along the north and south edges
set macro_channel 8.0                  ;# least space between macros that do not abut
set macro_halo 1.08                    ;# rows cut around every macro
set pin_channel_depth 8.0              ;# partial blockage in front of each pin edge
set pin_channel_density 50             ;# percent
set row_min_width 14.0                 ;# shorter row pieces get no tap, so they are dropped

# The channel in front of each macro's pin edge is held at part density during global placement,
# to leave room for pin access and for the hold buffers that the macro inputs need. The blockages
# come off before legalization, since the taps and end caps stand inside them.
proc pin_channel_blockages {} {
    global macro_halo pin_channel_depth pin_channel_density
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set lx [expr {double([$box xMin]) / $dbu}]
        set ly [expr {double([$box yMin]) / $dbu}]
        set ux [expr {double([$box xMax]) / $dbu}]
        set uy [expr {double([$box yMax]) / $dbu}]
        if {[$inst getOrient] eq "R0"} {
            set region [list [expr {max([$core xMin] / double($dbu), $lx - $macro_halo - $pin_channel_depth)}] $ly [expr {$lx - $macro_halo}] $uy]
        } else {
            set region [list [expr {$ux + $macro_halo}] $ly [expr {min([$core xMax] / double($dbu), $ux + $macro_halo + $pin_channel_depth)}] $uy]
        }
        lappend blockages [create_blockage -region $region -max_density $pin_channel_density]
    }
    return $blockages
}

# TAPS
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# PINS
set west_groups {decode_ config_ scan_ clk rst_n}
set east_groups {dispatch_ commit_ flush_ release_}
set side_pin_layers {M4 M6}
set fill_pin_layers {M5 M7}

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set strap_share_limit 0.20             ;# of M6 and M7 tracks over standard cells
set feed_grid 40.0
set via_cut_pitch 0.078                ;# V6 cuts at least 45 nm apart

# PLACEMENT
set place_density 0.62
set scan_chains 16

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7
