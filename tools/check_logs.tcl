#!/usr/bin/env tclsh

# Messages that say a constraint matched nothing or could not be applied.
set patterns {
    {SDC-002}
    {\[WARNING STA-[0-9]+\].*(not found|matches no|no match)}
    {\[ERROR STA-[0-9]+\]}
}
set faults 0
foreach log $argv {
    if {![file readable $log]} { puts "FAIL $log: missing"; incr faults; continue }
    set source [open $log]
    set number 0
    while {[gets $source line] >= 0} {
        incr number
        foreach pattern $patterns {
            if {[regexp $pattern $line]} { puts "FAIL $log:$number: $line"; incr faults; break }
        }
    }
    close $source
}
if {$faults} { exit 1 }
puts "PASS constraints matched in [llength $argv] logs"
