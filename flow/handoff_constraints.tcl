source flow/settings.tcl
set corner $::env(CORNER)
source flow/handoff_standalone.tcl

# ONE MODE AT ONE CORNER
# The sign-off helper leaves the register files out of the mean clock arrival only where it finds
# them as blocks among the LEF masters, as sign-off's own session does. Read without the LEF, it
# counted their clock pins in, picked a register whose late arrival lay 3.4 ps from that of
# sign-off's register at SS, and shifted every port delay by as much.
read_lefs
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
