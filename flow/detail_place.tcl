source flow/settings.tcl
read_libraries
read_db $::env(INPUT_DB)
read_constraints
set_dont_use $dont_use_cells

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# The macros' read data reach the map's restore and the walk logic with fanouts above a hundred,
# which only timing repair buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Clocks are still ideal here, so the figures leave out skew and insertion delay.
estimate_parasitics -placement
set report $::env(RESULTS)/detail_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/detail_place_paths.rpt

# SAVE
write_db $::env(RESULTS)/detail_place.odb
write_def $::env(RESULTS)/detail_place.def
