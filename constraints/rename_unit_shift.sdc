# SCAN SHIFT CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

source constraints/environment.sdc

# Shift holds scan_enable high, so every flop loads its scan input and every clock gate is open.
# The functional mode leaves it free.
set_case_analysis 1 [get_ports scan_enable]

# EVERY PORT
source /opt/signoff/sdc.tcl
set scan_clk_mean [at_mean_arrival scan_clk]
set shift_inputs [get_ports * -filter "direction == input && name != clk"]
set_input_delay {*}$scan_clk_mean -max 5000 $shift_inputs
set_input_delay {*}$scan_clk_mean -min 0 $shift_inputs
set_output_delay {*}$scan_clk_mean -max 5000 [all_outputs]
set_output_delay {*}$scan_clk_mean -min 0 [all_outputs]
