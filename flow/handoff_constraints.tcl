set corner $::env(CORNER)
set macro_masters $::env(MACROS)
source flow/handoff_standalone.tcl

# ONE MODE AT ONE CORNER
# The session reads what the read-back checks read, in the same timer, so that both count from the
# register that the sign-off helper picks there. Registers whose clock arrivals lie equally near the
# mean can differ by several ps between their late arrivals, and two timers can pick different ones.
set list [open $::env(LIBRARIES)]
foreach file [split [string trim [read $list]] \n] { read_liberty $file }
close $list
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# STAND-ALONE CONSTRAINTS
write_standalone_constraints $::env(MODE_SDC) $::env(STANDALONE_SDC)
