include = ["signoff/rename_unit_eco.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"
# The timing audit of mode func traces each of the 1,936 ports before and after the constraints. It
# ends close to the default time-out of 60 minutes, and ran past it in run 011 while other jobs
# shared the cores.
patience = 5

[files]
synth = "build/eco/synth/rename_unit.v"
def = "build/eco/final/rename_unit.def"
gds = "build/eco/final/rename_unit.gds"

# The reduced stack's technology LEF, which the layout was made with, and the kit's cells.
[platform]
lef = ["build/flow/stack/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/rename_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rename_unit_shift.sdc"]

# The kit's timing views without their power (make macro-views), since the specification gives each
# macro's power for the IR analysis and [power] adds it.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = { typical = "build/flow/macros/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { typical = "build/flow/macros/fakeregfile_64x64.lib" }

# DIRECTED BENCH
# Request orders that the main testbench's traffic reaches too rarely, checked against the same model.
[[extra_bench]]
top = "rename_directed_tb"
files = ["build/eco/src/tb/rename_model.sv", "tests/directed/rename_directed_tb.sv"]
plusargs = ["+test=flush_queue_order +seed=1", "+test=flush_queue_order +seed=2"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after synthesis, so the RTL ties scan_out low and leaves scan_in unread"

# The configuration packets carry 16-bit register values in bits 47:0 and zeros in 62:56
# (Rename unit interface, "Configuration port"), so these bits are never read or driven.
[[allow]]
what = "constant_output"
names = ["config_resp_data[16]", "config_resp_data[17]", "config_resp_data[18]", "config_resp_data[19]", "config_resp_data[20]", "config_resp_data[21]", "config_resp_data[22]", "config_resp_data[23]", "config_resp_data[24]", "config_resp_data[25]", "config_resp_data[26]", "config_resp_data[27]", "config_resp_data[28]", "config_resp_data[29]", "config_resp_data[30]", "config_resp_data[31]", "config_resp_data[32]", "config_resp_data[33]", "config_resp_data[34]", "config_resp_data[35]", "config_resp_data[36]", "config_resp_data[37]", "config_resp_data[38]", "config_resp_data[39]", "config_resp_data[40]", "config_resp_data[41]", "config_resp_data[42]", "config_resp_data[43]", "config_resp_data[44]", "config_resp_data[45]", "config_resp_data[46]", "config_resp_data[47]", "config_resp_data[56]", "config_resp_data[57]", "config_resp_data[58]", "config_resp_data[59]", "config_resp_data[60]", "config_resp_data[61]", "config_resp_data[62]"]
reason = "response bits 47:16 and 62:56 are zero in every packet, as the interface's configuration port specifies"

[[allow]]
what = "unread_input"
names = ["config_req_data[16]", "config_req_data[17]", "config_req_data[18]", "config_req_data[19]", "config_req_data[20]", "config_req_data[21]", "config_req_data[22]", "config_req_data[23]", "config_req_data[24]", "config_req_data[25]", "config_req_data[26]", "config_req_data[27]", "config_req_data[28]", "config_req_data[29]", "config_req_data[30]", "config_req_data[31]", "config_req_data[32]", "config_req_data[33]", "config_req_data[34]", "config_req_data[35]", "config_req_data[36]", "config_req_data[37]", "config_req_data[38]", "config_req_data[39]", "config_req_data[40]", "config_req_data[41]", "config_req_data[42]", "config_req_data[43]", "config_req_data[44]", "config_req_data[45]", "config_req_data[46]", "config_req_data[47]", "config_req_data[56]", "config_req_data[57]", "config_req_data[58]", "config_req_data[59]", "config_req_data[60]", "config_req_data[61]", "config_req_data[62]"]
reason = "request bits 47:16 and 62:56 carry no field, since every register is at most 16 bits wide"

# RELEASE 1.0 AS THE START
# The ECO's layout is compared with release 1.0's final layout, which the flow rebuilds exactly.
[frozen]
start = "build/flow/final/rename_unit.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 64 new counter flops are new sinks of the ungated clock tree. The eleven gates drove only the
# old inputs of changed configuration response registers, and the ECO sweeps them.
except = ["u_cap_controller.bound_last_q*", "u_cap_controller.bound_running_q*",
          "_093163_", "_082811_", "_082758_", "_082756_", "_081946_", "_082737_", "_081951_", "_081955_",
          "_077315_", "_082755_", "_081945_"]
reason = "the change adds 64 counter flops on the ungated clock tree and sweeps 11 gates that fed only the changed response registers' old inputs"

# ECO TARGETS
# Derived in the plan (section "Release 1.1") from the estimate of 250 cells for the change.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1000

# PROJECT CHECKS ON BAD INPUTS
# Each fault damages one file of the ECO in sign-off's copy of the build, and the project's check
# of the ECO must reject it.

[[fault]]
name = "eco_utilization_heavy"
build = "cp tests/cases/utilization_plain_flops.def build/eco/final/rename_unit.def"
command = "make eco-check-utilization"
says = "FAIL utilization 60.00%"
needs = ["build/eco/final/rename_unit.def", "build/flow/final/rename_unit.def"]

[[fault]]
name = "eco_chain_break"
build = "make plant-layout-fault FAULT=chain_break FAULT_DB=build/eco/route/route.odb"
command = "make eco-check-floorplan"
says = "breaks after"
needs = ["build/eco/route/route.odb"]

[[fault]]
name = "eco_scan_shift_break"
build = "make plant-layout-fault FAULT=chain_break FAULT_DB=build/eco/route/route.odb"
command = "make check-scan-shift CHECKS=build/eco/checks SCAN_DB=build/eco/route/route.odb SCAN_REPORT=build/eco/place/scan_chains.rpt"
says = "BROKEN no delay up to"
needs = ["build/eco/route/route.odb", "build/eco/place/scan_chains.rpt"]

[[fault]]
name = "eco_patch_cell_dropped"
build = "sed -i '/{eco_cell_0 /d' build/eco/patch/patch.tcl"
command = "make eco-check-patch"
says = "has 0 drivers"
needs = ["build/eco/patch/patch.tcl", "build/flow/final/rename_unit.v", "build/eco/synth/rename_unit.v"]

# A one-line RTL fault that only the directed bench catches: a thread flush takes the commit queue's second
# entry as its own when it belongs to the other thread, and the reverse.
[[fault]]
name = "queued_commit_thread"
patch = "tests/cases/queued_commit_thread.patch"
command = "make eco-check-directed"
says = "BENCH FAIL rename_directed_tb"
