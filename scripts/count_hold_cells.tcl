source flow/settings.tcl

proc fail {message} {
    puts "FAIL $message"
    error $message
}

read_lefs
if {[info exists ::env(NETLIST)]} {
    # Only the connections are read, so the cells need no Liberty.
    suppress_message ORD 2011
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    set design $::env(NETLIST)
} else {
    read_db $::env(INPUT_DB)
    set design $::env(INPUT_DB)
}
set limit [expr {[info exists ::env(HOLD_CELL_LIMIT)] ? $::env(HOLD_CELL_LIMIT) : "none"}]
if {$limit ne "none" && ![string is integer -strict $limit]} { fail "HOLD_CELL_LIMIT '$limit' is not a number of cells" }

# CELL CLASSES
# Layout repair buffers on the data path count as logic, as do the netlist's own cells.
set logic_names {^(_\d+_(_\d+)?|.*[.$\[].*|(remap|rebuffer|split|load_slew|wire|max_cap|max_length|fanout)\d+)$}

proc is_logic {name master} {
    global logic_names
    return [expr {[regexp $logic_names $name] && [regexp {_ASAP7_75t_(L|R|SL)$} $master]
                  && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]}]
}

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc source_class {driver} {
    if {[string match *dbBTerm* $driver]} { return "input port" }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [master_of $inst]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^input\d+$} $name] && [regexp {^(BUF|HB)} $master]} { return "input buffer" }
    if {[regexp {^(SDF|DFF)} $master] && $pin in {Q QN}} { return "flop $pin" }
    if {[string match fakeregfile_* $master]} { return "macro output" }
    if {[string match TIE* $master]} { return "tie" }
    if {[is_logic $name $master]} { return "logic" }
    fail "hold cells after $name/$pin ($master), which is no known source"
}

proc sink_class {load} {
    if {[string match *dbBTerm* $load]} { return "output" }
    set inst [$load getInst]
    set name [$inst getName]
    set master [master_of $inst]
    set pin [[$load getMTerm] getName]
    if {[regexp {^(SDF|DFF)} $master] && $pin in {D SI SE}} { return "flop $pin" }
    if {[string match ICG* $master] && $pin ne "CLK"} { return "clock gate" }
    if {[string match fakeregfile_* $master] && $pin ni {rclk wclk}} { return "macro input" }
    if {[regexp {^output\d+$} $name] && [regexp {^(BUF|HB)} $master]} { return "output" }
    if {[regexp {^input\d+$} $name] && [regexp {^(BUF|HB)} $master]} { return "input buffer" }
    if {[is_logic $name $master]} { return "logic" }
    fail "hold cells reach $name/$pin ($master), which is no known sink"
}

# NET ENDS
proc signal_terms {net direction} {
    set terms {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction} continue
        lappend terms $iterm
    }
    # A port drives the net where it is an input of the block, and loads it where it is an output.
    set port_direction [dict get {OUTPUT INPUT INPUT OUTPUT} $direction]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq $port_direction} { lappend terms $bterm }
    }
    return $terms
}

proc single_term {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} { lappend terms $iterm }
    }
    if {[llength $terms] != 1} { fail "hold cell [$inst getName] ([master_of $inst]) has [llength $terms] pins of direction $direction" }
    set net [[lindex $terms 0] getNet]
    if {$net eq "NULL"} { fail "hold cell [$inst getName] has its $direction pin open" }
    return $net
}

# HOLD CELLS
# Every hold cell is a buffer with one input and one output.
set holds {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold $inst]} continue
    if {![regexp {^(BUF|HB)} [master_of $inst]]} { fail "hold cell [$inst getName] is a [master_of $inst], not a buffer" }
    dict set holds [$inst getName] $inst
}
set total [dict size $holds]

# GROUPS
# A group is every hold cell that one driver other than a hold cell feeds, through any number of
# hold cells. Its depth is the longest chain of hold cells in it.
set parent {}
dict for {name inst} $holds {
    set drivers [signal_terms [single_term $inst INPUT] OUTPUT]
    if {[llength $drivers] != 1} { fail "hold cell $name has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    if {[string match *dbITerm* $driver] && [is_hold [$driver getInst]]} {
        dict set parent $name [list hold [[$driver getInst] getName]]
    } else {
        dict set parent $name [list root $driver]
    }
}
set root {}
set depth {}
dict for {name inst} $holds {
    set chain {}
    set current $name
    while {![dict exists $depth $current]} {
        if {$current in $chain} { fail "hold cells $chain form a loop" }
        lappend chain $current
        lassign [dict get $parent $current] kind upper
        if {$kind eq "root"} {
            dict set root $current $upper
            dict set depth $current 1
            break
        }
        set current $upper
    }
    foreach member [lreverse $chain] {
        if {[dict exists $depth $member]} continue
        set upper [lindex [dict get $parent $member] 1]
        dict set root $member [dict get $root $upper]
        dict set depth $member [expr {[dict get $depth $upper] + 1}]
    }
}
set groups {}
dict for {name driver} $root {
    dict lappend groups $driver $name
}

# SOURCES AND SINKS
set table {}
set histogram {}
foreach {driver members} $groups {
    set source [source_class $driver]
    set sinks {}
    set group_depth 0
    foreach name $members {
        set group_depth [expr {max($group_depth, [dict get $depth $name])}]
        foreach load [signal_terms [single_term [dict get $holds $name] OUTPUT] INPUT] {
            if {[string match *dbITerm* $load] && [is_hold [$load getInst]]} continue
            dict set sinks [sink_class $load] 1
        }
    }
    if {![dict size $sinks]} { fail "hold cells after [lindex $members 0] reach no load" }
    set key [list $source [join [lsort [dict keys $sinks]] " + "]]
    dict update table $key entry {
        lassign [expr {[info exists entry] ? $entry : {0 0}}] cells count
        set entry [list [expr {$cells + [llength $members]}] [expr {$count + 1}]]
    }
    dict update histogram $group_depth entry {
        lassign [expr {[info exists entry] ? $entry : {0 0}}] cells count
        set entry [list [expr {$cells + [llength $members]}] [expr {$count + 1}]]
    }
}

# REPORT
set report [open $::env(REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "hold cells in $design: $total in [dict size $groups] groups"
set masters {}
dict for {name inst} $holds { dict incr masters [master_of $inst] }
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    say [format "  %-24s %6d" $master $count]
}
say ""
say [format "%-14s %-34s %7s %7s" source sink cells groups]
foreach {key entry} [lsort -stride 2 -index {1 0} -integer -decreasing $table] {
    say [format "%-14s %-34s %7d %7d" {*}$key {*}$entry]
}
say ""
say "groups by their longest chain of hold cells"
say [format "%-6s %7s %7s" depth cells groups]
set deepest [tcl::mathfunc::max 0 {*}[dict keys $histogram]]
for {set level 1} {$level <= $deepest} {incr level} {
    lassign [expr {[dict exists $histogram $level] ? [dict get $histogram $level] : {0 0}}] cells count
    say [format "%-6d %7d %7d" $level $cells $count]
}
say ""
if {$limit ne "none" && $total > $limit} {
    say "FAIL hold cells $total over the limit $limit"
    close $report
    error "too many hold cells"
}
say "PASS hold cells $total (limit $limit)"
close $report
