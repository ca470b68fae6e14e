source flow/settings.tcl
set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set top $::env(TOP)

# ONE CORNER
# Each corner gets a session of its own. With several corners loaded, every model would take
# the slow corner's clock-to-output, which hides hold at the top level.
read_lefs
set liberty_files [corner_liberty_files $corner]
foreach file $liberty_files { read_liberty $file }
read_db $::env(INPUT_DB)
source $stack_dir/setRC.tcl

# The readback check loads the same libraries.
file mkdir $views/lib
set list [open $views/lib/${top}_$corner.libraries w]
puts $list [join $liberty_files \n]
close $list

# PARASITICS
# Extracted from the final DEF, which was written from this database, so every loaded net must
# find its own.
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach name [split $annotation \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} { error "unannotated driver $name is not in the database" }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL"} continue   ;# an unconnected pin gives NULL here
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        error "$::env(SPEF) has no parasitics for net [get_full_name $net], driven by $name"
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# TIMING MODEL
# The model must agree with the sign-off timer, which times the inputs of a gate one at a time.
source $::env(PNR_HOOKS)
time_inputs_one_by_one
set model_file $views/lib/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model_file

# CLOCK ARRIVAL
# Register clock pins, midway between early and late arrival, by kind of sink.
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind flops
    if {[string match fakeregfile_* $master]} { set kind macros }
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend arrivals $kind [list $time [get_full_name $pin]]
}
set report [open $views/clock_$corner.rpt w]
puts $report "corner $corner clock core_clk, arrival at register clock pins in ps, derates included"
dict for {kind pins} $arrivals {
    set times [lmap entry $pins { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ranked [lsort -real -index 0 $pins]
    puts $report [format "%-6s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f" $kind [llength $times] \
        [lindex $ranked 0 0] $mean [lindex $ranked end 0] [expr {[lindex $ranked end 0] - [lindex $ranked 0 0]}]]
    puts $report "       earliest [lindex $ranked 0 1], latest [lindex $ranked end 1]"
}
close $report
report_clock_skew -digits 1 -clocks core_clk >> $views/clock_$corner.rpt
report_worst_slack -max -digits 1 >> $views/clock_$corner.rpt
report_worst_slack -min -digits 1 >> $views/clock_$corner.rpt

# PORT CHECKS
# The layout tool's model writer leaves out paths through an arc between two outputs of one cell
# (a full adder's carry to its sum), which left checks at some inputs up to 11 ps short of the
# timer's. Each check is timed here as the model's first table entry stands: no slew at the ports,
# and no uncertainty, which the model leaves to the top level. A table that differs from the timer
# by more than 0.5 ps is shifted by the difference.
set clocks [all_clocks]
if {[llength $clocks] != 1} { error "$::env(MODEL_SDC) defines [llength $clocks] clocks, not one" }
set period [get_property $clocks period]
set_clock_uncertainty 0 $clocks
foreach port [get_ports * -filter "direction == input"] {
    foreach edge {rise fall} {
        if {[get_property $port slew_max_$edge] != 0.0} {
            error "input [get_full_name $port] has a slew at $corner, which the model's first entries leave out"
        }
    }
}

# First entry of each check table, and the line where its values start
set source [open $model_file]
set model_lines [split [read $source] \n]
close $source
set zero_templates {scalar}
set clock_pins {}
set related_pins {}
set pin ""
set check ""
set tables {}
for {set index 0} {$index < [llength $model_lines]} {incr index} {
    set line [lindex $model_lines $index]
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
        set first_indices {}
        for {set next [expr {$index + 1}]} {![string match *\}* [lindex $model_lines $next]]} {incr next} {
            if {[regexp {index_\d\("([^,"]+)} [lindex $model_lines $next] -> value]} { lappend first_indices $value }
        }
        if {[llength $first_indices] && [tcl::mathfunc::max {*}[lmap value $first_indices { expr {abs($value)} }]] == 0} {
            lappend zero_templates $template
        }
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*clock : true;} $line]} {
        dict set clock_pins $pin 1
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        dict set related_pins $related 1
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
        if {$template ni $zero_templates} { error "$model_file: the $check table of $pin starts at a slew other than 0 ($template)" }
        if {![regexp {values\("([^,"]+)} [lindex $model_lines $index+1] -> first]} {
            error "$model_file: no values after line [expr {$index + 1}]"
        }
        dict set tables [list $pin $check $edge] [list [expr {$index + 1}] $first]
    }
}
if {![dict size $tables]} { error "$model_file holds no setup or hold table" }

proc shift_row {line offset} {
    if {![regexp {^(.*?")([^"]*)(".*)$} $line -> head values tail]} { return $line }
    set shifted [lmap value [split $values ,] { format %.2f [expr {$value + $offset}] }]
    return $head[join $shifted ,]$tail
}

# Timer against model
# An input that also reaches an output takes the slack of that path too, so it is left as written.
set shifts 0
dict for {key table} $tables {
    lassign $key pin check edge
    lassign $table start first
    if {[dict exists $related_pins $pin] && ![dict exists $clock_pins $pin]} {
        puts "model check $pin $check $edge: not timed again, since the input also reaches an output"
        continue
    }
    set port [get_ports $pin]
    if {$check eq "setup"} {
        set slack [get_property $port slack_max_$edge]
        set timer [expr {$period - [get_property $port arrival_max_$edge] - $slack}]
    } else {
        set slack [get_property $port slack_min_$edge]
        set timer [expr {[get_property $port arrival_min_$edge] - $slack}]
    }
    if {abs($slack) > 1e6} { error "$pin has a $check table for a $edge edge that the timer does not time" }
    set offset [expr {$timer - $first}]
    if {abs($offset) <= 0.5} continue
    puts [format "model check %s %s %s: first entry %.2f ps, timer %.2f ps, table shifted by %.2f ps" $pin $check $edge $first $timer $offset]
    for {set index $start} {1} {incr index} {
        set line [lindex $model_lines $index]
        lset model_lines $index [shift_row $line $offset]
        if {[string match *)* $line]} break
    }
    incr shifts
}
puts "port checks at $corner: [dict size $tables] tables, $shifts shifted"
set output [open $model_file.new w]
puts -nonewline $output [join $model_lines \n]
close $output
file rename -force $model_file.new $model_file
