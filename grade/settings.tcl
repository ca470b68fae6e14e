# TIMING REPAIR
# Release 1.0's own margins, restated: the grade changes no setting of release 1.0's flow, and this
# file stays so that the grade's stages keep their inputs.
set setup_margin 15
set hold_margin 10
