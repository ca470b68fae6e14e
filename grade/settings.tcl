# TIMING REPAIR
set setup_margin 15
set hold_margin 10
