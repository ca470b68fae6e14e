source constraints/rename_unit_func.sdc

# A port that the design does not have.
set_input_delay -clock core_clk -max 470 [get_ports decode_missing]
