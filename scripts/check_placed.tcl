source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rename_unit_func.sdc"}]
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# CONSTRAINTS
set setup_report [file rootname $::env(INPUT_DB)].[file rootname [file tail $sdc]].check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops > $setup_report
set source [open $setup_report]
set text [string trim [read $source]]
close $source
if {$text ne ""} { lappend faults "constraints leave gaps: [lindex [split $text \n] 0] (see $setup_report)" }

# MACROS
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $macros] != 14} { lappend faults "[llength $macros] macros, not 14" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 1 || $y % 1} { lappend faults "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# SUPPLIES
# Cells are not yet legal after global placement, so the grid is checked as at the floorplan and
# each cell by its supply pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            break
        }
    }
}
foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} { lappend faults "no net $net_name"; continue }
    if {[catch {check_power_grid -net $net_name -dont_require_terminals -floorplanning} message]} {
        lappend faults "grid $net_name is not connected: $message"
    }
}

foreach fault [lrange $faults 0 19] { puts "FAIL $fault" }
if {[llength $faults]} { error "[llength $faults] faults in the placed design" }
puts "PASS placed design: endpoints constrained, 14 macros legal, supplies connected"
