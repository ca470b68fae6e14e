# Layout tool options that OpenROAD lacks, behind procedures that the layout scripts call.

# Timing repair that leaves every placed cell where it stands, for an ECO. The layout tool's
# repair_timing otherwise moves cells aside to make room for a buffer and legalizes again.
proc repair_in_place {args} {
    repair_timing {*}$args -skip_cell_moves -skip_placing_again
}
