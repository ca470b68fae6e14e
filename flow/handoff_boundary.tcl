# PORT GROUPS
# Every port but the clock, by edge and direction.
set boundary_groups {
    west_in  {input  {decode_* config_* scan_* rst_n}}
    west_out {output {decode_* config_* scan_*}}
    east_in  {input  {dispatch_* commit_* flush_* release_*}}
    east_out {output {dispatch_* commit_* flush_* release_*}}
    fill_in  {input  fill_in*}
    fill_out {output fill_out*}
}

# {port group} of the linked design. A port outside every group, or in two, is an error.
proc boundary_members {} {
    global boundary_groups
    set members {}
    dict for {group setting} $boundary_groups {
        lassign $setting direction patterns
        foreach port [get_ports -quiet $patterns -filter "direction == $direction"] {
            set name [get_full_name $port]
            if {[dict exists $members $name]} { error "port $name is in groups [dict get $members $name] and $group" }
            dict set members $name $group
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ne "clk" && ![dict exists $members $name]} { error "port $name is in no boundary group" }
    }
    return $members
}

# Worst setup and hold slack in ps of the paths from each input group and into each output group,
# as {group {setup SLACK hold SLACK}}, with "none" where no path is timed.
proc boundary_slacks {} {
    global boundary_groups
    boundary_members
    set slacks {}
    dict for {group setting} $boundary_groups {
        lassign $setting direction patterns
        set ports [get_ports -quiet $patterns -filter "direction == $direction"]
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {side check} {max setup min hold} {
            set worst none
            if {[llength $ports]} {
                foreach end [find_timing_paths $through $ports -path_delay $side] {
                    set slack [get_property $end slack]
                    if {$worst eq "none" || $slack < $worst} { set worst $slack }
                }
            }
            dict set slacks $group $check $worst
        }
    }
    return $slacks
}

proc boundary_ps {slack} {
    if {$slack eq "none"} { return none }
    format %.1f $slack
}

# Prints the figures beside each reference's and returns the faults: a group that one side times
# and the other does not, or a difference beyond the bound. Each reference is {group {check slack}}
# and may leave groups out. The bound is one figure for both sides, or two: above and below.
proc boundary_compare {name slacks references bound} {
    lassign [concat $bound $bound] above below
    global boundary_groups
    set columns "%-9s %-6s %11s"
    set header [list group check $name]
    foreach {reference figures} $references {
        append columns " %11s %6s"
        lappend header $reference diff
    }
    puts [format $columns {*}$header]
    set faults {}
    foreach group [dict keys $boundary_groups] {
        foreach check {setup hold} {
            set slack [boundary_ps [dict get $slacks $group $check]]
            set row [list $group $check $slack]
            foreach {reference figures} $references {
                if {![dict exists $figures $group $check]} {
                    lappend row - -
                    continue
                }
                set figure [boundary_ps [dict get $figures $group $check]]
                if {$figure eq "none" || $slack eq "none"} {
                    lappend row $figure -
                    if {$figure ne $slack} { lappend faults "$group $check is timed in only one of $name and $reference" }
                    continue
                }
                set diff [expr {$slack - $figure}]
                lappend row $figure [format %.1f $diff]
                set limit [expr {$diff > 0 ? $above : $below}]
                if {abs($diff) > $limit} {
                    lappend faults [format "%s %s slack %.1f ps on the %s against %.1f ps %s, %.1f ps apart (bound %.1f ps)" \
                        $group $check $slack $name $figure $reference $diff $limit]
                }
            }
            puts [format $columns {*}$row]
        }
    }
    return $faults
}

# Setup and hold slack in ps of each port but the clock, as {port {setup SLACK hold SLACK}}, with
# "none" where no path is timed.
proc boundary_port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk"} continue
        foreach {side check} {max setup min hold} {
            set slack [get_property $port slack_$side]
            dict set slacks $name $check [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]
        }
    }
    return $slacks
}

# Prints, for each group and check, the range of the ports' differences from the reference, and
# returns the faults: a port that one side times and the other does not, or a difference beyond
# the bound, given as for boundary_compare.
proc boundary_compare_ports {name slacks reference figures bound} {
    lassign [concat $bound $bound] above below
    set members [boundary_members]
    set faults {}
    foreach port [dict keys $members] {
        if {![dict exists $slacks $port]} { lappend faults "port $port has no figures on the $name" }
        if {![dict exists $figures $port]} { lappend faults "port $port has no figures on the $reference" }
    }
    if {[llength $faults]} { return $faults }
    set ranges {}
    dict for {port group} $members {
        foreach check {setup hold} {
            set slack [boundary_ps [dict get $slacks $port $check]]
            set figure [boundary_ps [dict get $figures $port $check]]
            if {$slack eq "none" || $figure eq "none"} {
                if {$slack ne $figure} { lappend faults "port $port $check is timed in only one of $name and $reference" }
                continue
            }
            set diff [expr {$slack - $figure}]
            dict lappend ranges "$group $check" [list $diff $port]
            set limit [expr {$diff > 0 ? $above : $below}]
            if {abs($diff) > $limit} {
                lappend faults [format "port %s %s slack %.1f ps on the %s against %.1f ps %s, %.1f ps apart (bound %.1f ps)" \
                    $port $check $slack $name $figure $reference $diff $limit]
            }
        }
    }
    puts [format "%-5s %-9s %-6s %5s   %s" ports group check count "lowest and highest $name minus $reference, ps"]
    dict for {key diffs} $ranges {
        set ranked [lsort -real -index 0 $diffs]
        puts [format "%-5s %-9s %-6s %5d %6.1f %-22s %6.1f %s" ports {*}$key [llength $ranked] \
            {*}[lindex $ranked 0] {*}[lindex $ranked end]]
    }
    return $faults
}
