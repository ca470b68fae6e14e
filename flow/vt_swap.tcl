source flow/settings.tcl
read_scenes $::env(INPUT_DB)
set ::clock_tree_built 1
dict for {mode file} $mode_constraints { read_sdc -mode $mode $file }

# PARASITICS
# The routed layout is extracted as for the hand-off's SPEF, vias with their resistance, so that
# the slack that a swap may take is read as sign-off reads it.
source flow/via_resistance.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage vt_swap_before $::env(RESULTS)/vt_swap_before.rpt

# CANDIDATES
# Every cell of the logic may take a higher threshold voltage, with the same footprint, pins and
# wires, where its slack allows. Kept as they are: the clock tree and clock gates (the insertion
# delay is release 1.2's), the spares (dont_touch), and cells without timing (ties, taps, fillers).
# The register files' paths, with the flops at their ends, keep their own margin: a cell there
# moves only where every path through it keeps that margin.
set block [ord::get_db_block]
set register_file_cells {}
foreach cell [register_file_logic] { dict set register_file_cells [get_full_name $cell] 1 }
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        foreach peer [$net getITerms] {
            set peer_inst [$peer getInst]
            if {[dict exists $register_file_cells [$peer_inst getName]]
                || [string match fakeregfile* [[$peer_inst getMaster] getName]]} {
                dict set register_file_cells [$inst getName] 1
            }
        }
    }
}
proc margin_of {name} {
    global register_file_cells vt_swap_setup_margin register_file_recovery_margin
    if {[dict exists $register_file_cells $name]} { return $register_file_recovery_margin }
    return $vt_swap_setup_margin
}

proc is_candidate {inst} {
    if {[$inst isDoNotTouch]} { return 0 }
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L)$} $master]} { return 0 }
    if {[regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} $master]} { return 0 }
    if {[regexp {^(clkbuf_|macro_clock)} [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# The worst setup slack of any path through a cell, its worst hold slack at FF, and the worst slew
# that it drives.
proc cell_timing {cell} {
    set setup 1e9
    set hold 1e9
    set slew 0
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $setup} { set setup $slack }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold} { set hold $slack }
        if {[get_property $pin direction] eq "output"} {
            set value [get_property $pin slew_max]
            if {$value ne "" && $value > $slew} { set slew $value }
        }
    }
    return [list $setup $hold $slew]
}

set candidates {}
foreach inst [$block getInsts] {
    if {![is_candidate $inst]} continue
    set cell [get_cells [$inst getName]]
    lassign [cell_timing $cell] setup hold slew
    if {$setup < [margin_of [$inst getName]]} continue
    lappend candidates [list $setup [$inst getName]]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt swap: [llength $candidates] candidates with setup slack over their margin;\
      [dict size $register_file_cells] cells on the register files' paths at $register_file_recovery_margin ps"

# SWAPS
# Cells go in order of their slack, each to the highest threshold voltage that keeps the setup
# slack of every path through it at the margin, its hold slack at the hold margin and its slew
# within the limit; otherwise it stays as it was.
set swaps [dict create SL>R 0 SL>L 0 L>R 0]
set start [clock seconds]
foreach candidate $candidates {
    set name [lindex $candidate 1]
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt
    lassign [cell_timing $cell] setup0 hold0 slew0
    set margin [margin_of $name]
    set targets [expr {$vt eq "SL" ? {R L} : {R}}]
    foreach target $targets {
        set new ${base}_ASAP7_75t_$target
        if {[get_lib_cells -quiet */$new] eq ""} continue
        replace_cell $cell $new
        lassign [cell_timing $cell] setup hold slew
        if {$setup >= $margin && ($hold >= $vt_swap_hold_margin || $hold >= $hold0)
            && $slew <= max($vt_swap_max_slew, $slew0)} {
            dict incr swaps $vt>$target
            break
        }
        replace_cell $cell $master
    }
}
puts "vt swap: [dict get $swaps SL>R] SLVT to RVT, [dict get $swaps SL>L] SLVT to LVT, [dict get $swaps L>R] LVT to RVT\
      in [expr {[clock seconds] - $start}] s"

# FILLERS
# A gap took a filler of its neighbours' threshold voltage, so the gaps are filled again.
remove_fillers
filler_placement $filler_cells
global_connect
check_placement -verbose

# REPORTS AND SAVE
report_stage vt_swap $::env(RESULTS)/vt_swap.rpt
set report [open $::env(RESULTS)/vt_swap.rpt a]
dict for {kind count} $swaps { puts $report "swapped $kind $count" }
close $report
write_db $::env(RESULTS)/vt_swap.odb
write_def $::env(RESULTS)/vt_swap.def
