# CORE CLOCK
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

source constraints/environment.sdc

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clk_mean [at_mean_arrival core_clk]

# WEST EDGE
set_input_delay {*}$core_clk_mean -max 445 [get_ports {decode_* config_*} -filter "direction == input"]
set_input_delay {*}$core_clk_mean -min 0 [get_ports {decode_* config_*} -filter "direction == input"]
set_output_delay {*}$core_clk_mean -max 558 [get_ports decode_ready*]
set_output_delay {*}$core_clk_mean -min 0 [get_ports decode_ready*]
set_output_delay {*}$core_clk_mean -max 605 [get_ports config_* -filter "direction == output"]
set_output_delay {*}$core_clk_mean -min 0 [get_ports config_* -filter "direction == output"]
set_input_delay {*}$core_clk_mean -max 558 [get_ports {rst_n scan_enable scan_in*}]
set_input_delay {*}$core_clk_mean -min 0 [get_ports {rst_n scan_enable scan_in*}]
set_output_delay {*}$core_clk_mean -max 605 [get_ports scan_out*]
set_output_delay {*}$core_clk_mean -min 0 [get_ports scan_out*]

# EAST EDGE
set_output_delay {*}$core_clk_mean -max 605 [get_ports dispatch_* -filter "direction == output"]
set_output_delay {*}$core_clk_mean -min 0 [get_ports dispatch_* -filter "direction == output"]
set_input_delay {*}$core_clk_mean -max 558 [get_ports dispatch_ready]
set_input_delay {*}$core_clk_mean -min 0 [get_ports dispatch_ready]
set_input_delay {*}$core_clk_mean -max 558 [get_ports {commit_* flush_* release_*} -filter "direction == input"]
set_input_delay {*}$core_clk_mean -min 0 [get_ports {commit_* flush_* release_*} -filter "direction == input"]
set_output_delay {*}$core_clk_mean -max 605 [get_ports commit_* -filter "direction == output"]
set_output_delay {*}$core_clk_mean -min 0 [get_ports commit_* -filter "direction == output"]

# FILL BUS
set_input_delay {*}$core_clk_mean -max 501 [get_ports fill_in*]
set_input_delay {*}$core_clk_mean -min 0 [get_ports fill_in*]
set_output_delay {*}$core_clk_mean -max 501 [get_ports fill_out*]
set_output_delay {*}$core_clk_mean -min 0 [get_ports fill_out*]
