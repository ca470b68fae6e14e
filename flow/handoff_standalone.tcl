# The project's constraints count every port delay from the mean clock arrival at the registers,
# through the sign-off command's helper at run time. The top level gets a copy in which each delay
# is a number: the budget with the arrival at the helper's register in this corner. The session must have the routed
# database, its parasitics and the mode's constraints loaded, the drivers aside.
proc write_standalone_constraints {mode_sdc standalone_sdc} {
    global corner macro_masters
    set source [open $mode_sdc]
    set mode_lines [split [string trimright [read $source] \n] \n]
    close $source

    # Files of the project are copied in, and the helper is left out.
    set lines {}
    set references {}
    foreach line $mode_lines {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
            if {[file pathtype $file] eq "absolute"} continue
            set included [open $file]
            lappend lines {*}[split [string trimright [read $included] \n] \n]
            close $included
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            dict set references $variable $clock
            lappend lines "ARRIVAL $clock"
            continue
        }
        lappend lines $line
    }
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} { uplevel #0 $line }
    }

    # Late and early arrival at the register that the helper picks nearest the mean in this corner, as
    # the signed constraints count from it. The flops' mean is given beside it.
    set arrivals {}
    dict for {variable clock} $references {
        set reference [dict get [at_mean_arrival $clock] -reference_pin]
        set late 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
            set late [expr {$late + [get_property $pin arrival_max_rise]}]
            incr count
        }
        if {!$count} { error "no register reached by $clock at $corner" }
        dict set arrivals $clock [list $count [expr {$late / $count}] [get_full_name $reference] \
            [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
    }

    set text {}
    foreach line $lines {
        if {[regexp {^ARRIVAL (\w+)$} $line -> clock]} {
            lassign [dict get $arrivals $clock] count mean reference late early
            lappend text [format "# At %s the clock reaches %s %.1f ps late and %.1f ps early, the register" $corner $reference $late $early]
            lappend text [format "# that the sign-off helper picks nearest the mean arrival (the %d flops' mean late arrival is %.1f ps)," $count $mean]
            lappend text "# with derates and input drivers."
            lappend text "# Each maximum delay counts from the late arrival and each minimum from the early one, added to"
            lappend text "# input delays and subtracted from output delays."
            continue
        }
        if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.+)$} $line \
                -> indent command variable side budget ports]} {
            set clock [dict get $references $variable]
            lassign [dict get $arrivals $clock] count mean reference late early
            set arrival [expr {$side eq "max" ? $late : $early}]
            set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
            set line [format "%s%s -clock %s -%s %.1f %s" $indent $command $clock $side $delay $ports]
        }
        if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
            error "$mode_sdc: line left that needs the sign-off helper: $line"
        }
        lappend text $line
    }
    file mkdir [file dirname $standalone_sdc]
    set output [open $standalone_sdc w]
    puts $output [join $text \n]
    close $output
}
