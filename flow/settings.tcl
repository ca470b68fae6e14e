# LIBRARIES
set_thread_count $::env(THREADS)
set platform_dir $::env(PLATFORM_DIR)
set stack_dir $::env(STACK_DIR)
set vt_tags {LVT L SLVT SL RVT R}
set flow_vts $::env(FLOW_VTS)
set macro_masters $::env(MACROS)

proc read_lefs {} {
    global platform_dir stack_dir vt_tags flow_vts macro_masters
    read_lef $stack_dir/asap7_tech_m7.lef
    foreach vt $flow_vts {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

proc corner_liberty_files {corner} {
    global platform_dir flow_vts macro_masters
    set files {}
    foreach vt $flow_vts {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro $macro_masters {
        lappend files $platform_dir/lib/NLDM/$macro.lib
    }
    return $files
}

proc read_libraries {} {
    read_lefs
    foreach file [corner_liberty_files SS] { read_liberty $file }
}

# TIMING SCENES
# From the clock tree on, both modes are loaded. Setup is repaired in the slow corner and hold in
# every scene. The register files have only a typical view, which stands in both corners.
set scenes {func_slow {func SS} func_fast {func FF} shift_slow {shift SS} shift_fast {shift FF}}
# A speed grade gives its own functional constraints in FUNC_SDC.
set func_constraints [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/rename_unit_func.sdc"}]
set mode_constraints [list func $func_constraints shift constraints/rename_unit_shift.sdc]

proc read_scenes {database} {
    global scenes mode_constraints stack_dir
    read_lefs
    foreach corner {SS FF} {
        foreach file [corner_liberty_files $corner] { read_liberty $file }
    }
    read_db $database
    dict for {mode file} $mode_constraints { read_sdc -mode $mode $file }
    dict for {scene setting} $scenes {
        lassign $setting mode corner
        define_scene $scene -mode $mode -liberty [corner_liberty_files $corner]
    }
    source $stack_dir/setRC.tcl
}

proc read_constraints {} {
    global stack_dir func_constraints
    read_sdc $func_constraints
    source $stack_dir/setRC.tcl
}

# CELLS
# The placer bars what synthesis bars: the platform's small cells, and flops without a scan twin.
set dont_use_cells $::env(DONT_USE)
set slvt_share_limit 0.32              ;# of the standard cells

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set utilization 0.48
set aspect_ratio 0.5                   ;# die height over width
set frozen_rows 365                    ;# core rows fixed at RTL freeze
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
set m5_offset 1.2
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 8.1
set m7_offset 2.7
set strap_share_limit 0.20             ;# of M6 and M7 tracks over standard cells
set feed_grid 40.0
set via_cut_pitch 0.078                ;# V6 cuts at least 45 nm apart

# PLACEMENT
set place_density 0.62
set scan_chains 16
set scan_order band                    ;# or leaf: chains ordered again by clock leaf once the tree stands

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks run. Every flop sits on a port path
# through scan_enable, so the whole tree is held to the port-register window of 30 ps around
# the mean arrival, with room left for routing.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_pins {rclk wclk}
set setup_margin 15
set hold_margin 10
set hold_buffers {}                    ;# barred cells that hold repair alone may use

proc repair_hold {} {
    global hold_buffers hold_margin
    if {[llength $hold_buffers]} { unset_dont_use $hold_buffers }
    repair_timing -hold -hold_margin $hold_margin
    if {[llength $hold_buffers]} { set_dont_use $hold_buffers }
}

# POWER RECOVERY
set power_recovery 0                   ;# percent of the paths with slack that give it to power
set power_recovery_margin 15           ;# setup slack in ps that recovery leaves at SS
set register_file_recovery_margin ""   ;# the same on the register files' paths; none by default

# Paths to and from the register files give up slack only down to their own margin: their views are
# typical only, so sign-off may read less there than the layout shows. Spares stay dont_touch.
proc recover_power {stage} {
    global power_recovery power_recovery_margin register_file_recovery_margin
    set kept [register_file_logic]
    set_dont_touch $kept
    repair_timing -recover_power $power_recovery -setup_margin $power_recovery_margin
    unset_dont_touch $kept
    puts "$stage power recovery left [llength $kept] cells on register-file paths at $power_recovery_margin ps"
    if {$register_file_recovery_margin eq ""} return

    set names {}
    foreach cell $kept { dict set names [get_full_name $cell] 1 }
    set others {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] || [dict exists $names [$inst getName]]} continue
        lappend others [$inst getName]
    }
    set others [get_cells $others]
    set_dont_touch $others
    repair_timing -recover_power $power_recovery -setup_margin $register_file_recovery_margin
    unset_dont_touch $others
    puts "$stage power recovery on [llength $kept] register-file cells at $register_file_recovery_margin ps"
}

# The combinational cells between the register files and the registers on either side of them.
proc register_file_logic {} {
    set stops {SDFH* ICG* fakeregfile*}
    set cells {}
    set seen {}
    set macros [get_cells -filter "ref_name =~ fakeregfile*"]
    foreach {direction next} {input output output input} {
        set pins [get_pins -of_objects $macros -filter "direction == $direction"]
        while {[llength $pins]} {
            set pin [lindex $pins end]
            set pins [lrange $pins 0 end-1]
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach other [get_pins -quiet -of_objects $net -filter "direction == $next"] {
                set cell [get_cells -of_objects $other]
                set name [get_full_name $cell]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set master [get_property $cell ref_name]
                if {[llength [lmap pattern $stops {expr {[string match $pattern $master] ? 1 : [continue]}}]]} continue
                lappend cells $cell
                lappend pins {*}[get_pins -of_objects $cell -filter "direction == $direction"]
            }
        }
    }
    return $cells
}

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Share of each layer's gcell capacity held back for pin access. The macros block M1 to M4, so
# every net that crosses a checkpoint column runs on M6; M5 to M7 reach no cell pin and need
# no reserve.
set routing_adjustments {M2-M4 0.15 M5-M7 0.0}

# FINISH
# A gap takes a filler of its neighbours' threshold voltage, so every flavour's fillers are given.
set filler_cells {}
foreach vt $flow_vts {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${filler}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}

# REPORTS
# Slack of each scene, the clock arrival spread at the flops, and area.
proc report_stage {stage file} {
    global scenes
    set report [open $file w]
    dict for {scene setting} $scenes {
        puts $report [format "%s %-10s setup %8.1f tns %10.1f hold %7.1f hold_tns %8.1f" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $report
    report_clock_latency -digits 1 >> $file
    report_clock_skew -digits 1 >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > [file rootname $file]_setup_paths.rpt
    report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > [file rootname $file]_hold_paths.rpt
}

# SPEED GRADE
# A grade's own settings, read last so that they take the place of those above.
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
