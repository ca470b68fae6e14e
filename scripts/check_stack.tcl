#!/usr/bin/env tclsh

# The technology LEF first, then any tracks, RC or KLayout files, which must not name a removed layer.
set lef [lindex $argv 0]
set others [lrange $argv 1 end]
set removed {V7 M8 V8 M9 V9 Pad}
set faults {}

# TECHNOLOGY LEF
set source [open $lef]
set text [read $source]
close $source
set routing {}
set layer ""
foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $layer ni $routing} { lappend routing $layer }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
    lappend faults "$lef: routing layers are {$routing}, not M1 to M7"
}
foreach layer $removed {
    set count [regexp -all "\\mLAYER\\s+$layer\\s*;" $text]
    incr count [regexp -all "\\mLAYER\\s+$layer\\s*\n" $text]
    if {$count} { lappend faults "$lef: $count mentions of $layer" }
}
foreach cut {V1 V2 V3 V4 V5 V6} {
    if {![regexp "\\mLAYER\\s+$cut\\s*\n" $text]} { lappend faults "$lef: cut layer $cut is missing" }
}

# TRACKS, RC AND KLAYOUT FILES
foreach file $others {
    set source [open $file]
    set text [read $source]
    close $source
    foreach layer $removed {
        if {[regexp "(make_tracks|-layer|-via)\\s+$layer\\M|'$layer\[ .\]|\[>,\]$layer\[,<\]" $text]} {
            lappend faults "$file: names $layer"
        }
    }
}

foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} { exit 1 }
puts "PASS stack M1 to M7: [join [concat [list $lef] $others] {, }]"
