set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner's LVT cells go first, since the first library sets the time unit, and the
# register files' typical views go last.
set libraries {}
foreach vt $::env(SYNTH_VTS) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach macro $::env(MACROS) {
    lappend libraries $::env(LIB_DIR)/$macro.lib
}
read_liberty -dont_use $::env(DONT_USE) {*}$libraries

# SOURCES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
read_rtl -top $::env(TOP) -parameter INT_RENAME_REGS=$::env(INT_RENAME_REGS) {*}$::env(RTL_FILES)
link_design $::env(TOP)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(REPORTS)/stages
write_netlist $::env(NETLIST)
report_cell_usage > $::env(REPORTS)/cells.rpt
report_design_area > $::env(REPORTS)/area.rpt
report_checks -path_count 20 > $::env(REPORTS)/timing.rpt
report_wns > $::env(REPORTS)/wns.rpt
report_tns >> $::env(REPORTS)/wns.rpt
