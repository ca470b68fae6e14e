# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so every via would extract as a short.
# Each cut layer above M1 takes the platform's own value from the stack's setRC.tcl, which is
# in kilohms per cut like the libraries.
set technology [ord::get_db_tech]
set rc_file [open $stack_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set layer [$technology findLayer $name]
        if {$layer eq "NULL"} { error "setRC.tcl names via layer $name, which the technology LEF lacks" }
        $layer setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file
foreach layer [$technology getLayers] {
    if {[$layer getType] ne "CUT" || [$layer getLowerLayer] eq "NULL"} continue
    if {[[$layer getLowerLayer] getType] ne "ROUTING"} continue
    if {[$layer getResistance] <= 0.0} { error "via layer [$layer getName] has no resistance in setRC.tcl" }
    puts [format "via layer %s: %.1f ohm a cut" [$layer getName] [$layer getResistance]]
}
