set top $::env(TOP)
set corner $::env(CORNER)
source flow/handoff_boundary.tcl

# BOUNDS
# Both sides time the same netlist and parasitics in the same timer, and the stand-alone delays
# were written there from the register that the sign-off helper picks, so they differ by the
# rounding of the written delays.
set bound 3.0                          ;# ps

# NETLIST
# The LEF masters let the sign-off helper leave the register files out of the mean clock arrival.
source flow/settings.tcl
read_lefs
set list [open $::env(LIBRARIES)]
foreach file [split [string trim [read $list]] \n] { read_liberty $file }
close $list
read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)
set ::clock_tree_built 1

# STAND-ALONE CONSTRAINTS
read_sdc $::env(STANDALONE_SDC)
set standalone [boundary_slacks]

# PROJECT CONSTRAINTS
# Read second: their port delays count from a reference pin, and the sign-off helper refuses to
# replace such a delay, since OpenSTA cannot.
read_sdc $::env(SDC)
set project [boundary_slacks]

set faults [boundary_compare stand-alone $standalone [list project $project] $bound]
foreach fault $faults { puts "FAIL $fault" }
if {[llength $faults]} {
    puts "FAIL shift constraints of $top at $corner"
    exit 1
}
puts "PASS shift constraints of $top at $corner: the stand-alone constraints are within $bound ps of the project's"
