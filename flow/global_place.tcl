source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
set blockages [pin_channel_blockages]
global_placement -timing_driven -routability_driven -density $place_density -skip_io
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

# PORT BUFFERS AND DESIGN REPAIR
# Repair also builds the buffer tree on scan_enable, which reaches every scan flop and clock gate.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# REPORTS
# Clocks are still ideal here, so the figures leave out skew and insertion delay.
estimate_parasitics -placement
set report $::env(RESULTS)/global_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/global_place_paths.rpt

# SAVE
write_db $::env(RESULTS)/global_place.odb
write_def $::env(RESULTS)/global_place.def
write_verilog $::env(RESULTS)/global_place.v
