source constraints/rename_unit_func.sdc

# Leaves one output without a delay.
unset_output_delay -clock core_clk [get_ports dispatch_valid]
