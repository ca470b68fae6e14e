# Layout tool options that OpenROAD lacks, behind procedures that the layout scripts call.

# Timing repair that leaves every placed cell where it stands, for an ECO. The layout tool's
# repair_timing otherwise moves cells aside to make room for a buffer and legalizes again.
proc repair_in_place {args} {
    repair_timing {*}$args -skip_cell_moves -skip_placing_again
}

# Gates whose inputs carry one signal are timed one input at a time, as the sign-off timer times
# them. By default the layout tool lets such inputs switch together, which put the hand-off
# model's setup checks up to 18.7 ps above the sign-off timer's.
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}
