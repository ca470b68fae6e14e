include = ["signoff/rename_unit.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The timing audit of mode func traces each of the 1,936 ports before and after the constraints. It
# ends close to the default time-out of 60 minutes, and ran past it in run 011 while other jobs
# shared the cores.
patience = 5

[files]
synth = "build/flow/synth/rename_unit.v"
def = "build/flow/final/rename_unit.def"
gds = "build/flow/final/rename_unit.gds"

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
files = ["tb/rename_model.sv", "tests/directed/rename_directed_tb.sv"]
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

# PROJECT CHECKS ON BAD INPUTS
# Each fault damages one built file in the copy of the build that it runs in, by putting a bad input
# of tests/cases in its place or by planting a layout fault in a database, and the project's own
# check must reject it. The bench fault brings the workload log up to date first, so that make does
# not run the workload again over the bad log.

[[fault]]
name = "utilization_plain_flops"
build = "cp tests/cases/utilization_plain_flops.def build/flow/floorplan/floorplan.def"
command = "make check-utilization"
says = "FAIL utilization 60.00%"
needs = ["build/flow/floorplan/floorplan.def"]

[[fault]]
name = "vt_slvt_heavy"
build = "cp tests/cases/vt_slvt_heavy.v build/flow/final/rename_unit.v"
command = "make check-vt-mix"
says = "FAIL SLVT takes 66.7%"
needs = ["build/flow/final/rename_unit.v"]

[[fault]]
name = "macros_misplaced"
build = "cp tests/cases/macros_misplaced.def build/flow/final/rename_unit.def"
command = "make check-macros"
says = "FAIL macro u_checkpoint_4 is FS"
needs = ["build/flow/final/rename_unit.def"]

[[fault]]
name = "removed_layer"
build = "python3 tests/cases/make_removed_layer_gds.py build/flow/final/rename_unit.gds"
command = "make check-gds"
says = "FAIL 1 shapes on removed layer M8"
needs = ["build/flow/final/rename_unit.gds"]

[[fault]]
name = "pdn_strap_heavy"
build = "cp tests/cases/pdn_strap_heavy.rpt build/flow/pdn/pdn.rpt"
command = "make check-gds"
says = "FAIL straps take 23.5% of M7 tracks"
needs = ["build/flow/final/rename_unit.gds"]

[[fault]]
name = "bench_slow"
build = "make build/checks/bench/workload.log && cp tests/cases/bench_slow_output.txt build/checks/bench/workload.log"
command = "make check-bench"
says = "FAIL bench_uops_per_cycle 3.1 is under 3.8"
needs = ["build/checks/bench/obj/Vrename_unit_tb"]

[[fault]]
name = "scan_chain_break"
build = "make plant-layout-fault FAULT=chain_break FAULT_DB=build/flow/global_place/global_place.odb"
command = "make check-scan-shift"
says = "BROKEN no delay up to"
needs = ["build/flow/global_place/global_place.odb"]

[[fault]]
name = "xprop_unreset_ready"
build = "cp tests/cases/xprop_unreset_ready.sv build/flow/synth/rename_unit.v"
command = "make check-xprop-netlist"
says = "XPROP FAIL"
needs = ["build/flow/synth/rename_unit.v"]

[[fault]]
name = "macro_mx"
build = "make plant-layout-fault FAULT=macro_mx FAULT_DB=build/flow/scan_swap/scan_swap.odb"
command = "make check-floorplan-targets"
says = "is MX, not R0 or MY"
needs = ["build/flow/scan_swap/scan_swap.odb"]

[[fault]]
name = "macro_facing"
build = "make plant-layout-fault FAULT=macro_facing FAULT_DB=build/flow/scan_swap/scan_swap.odb"
command = "make check-floorplan-targets"
says = "face the back of"
needs = ["build/flow/scan_swap/scan_swap.odb"]

[[fault]]
name = "pin_side"
build = "make plant-layout-fault FAULT=pin_side FAULT_DB=build/flow/scan_swap/scan_swap.odb"
command = "make check-floorplan-targets"
says = "FAIL port dispatch_valid is on the west edge, not east"
needs = ["build/flow/scan_swap/scan_swap.odb"]

[[fault]]
name = "fill_skew"
build = "make plant-layout-fault FAULT=fill_skew FAULT_DB=build/flow/scan_swap/scan_swap.odb"
command = "make check-floorplan-targets"
says = "are not at the same x"
needs = ["build/flow/scan_swap/scan_swap.odb"]

[[fault]]
name = "old_outline"
build = "make plant-layout-fault FAULT=old_outline FAULT_DB=build/flow/scan_swap/scan_swap.odb"
command = "make check-floorplan-targets"
says = "is not exactly twice as wide as tall"
needs = ["build/flow/scan_swap/scan_swap.odb"]

[[fault]]
name = "placed_chain_break"
build = "make plant-layout-fault FAULT=chain_break FAULT_DB=build/flow/global_place/global_place.odb"
command = "make check-floorplan-targets FLOORPLAN_DB=build/flow/global_place/global_place.odb FLOORPLAN_STAGE=placed"
says = "breaks after"
needs = ["build/flow/global_place/global_place.odb"]

[[fault]]
name = "stack_m8"
build = "printf 'LAYER M8\n  TYPE ROUTING ;\nEND M8\n' >> build/flow/stack/asap7_tech_m7.lef"
command = "make check-stack"
says = "not M1 to M7"
needs = ["build/flow/stack/asap7_tech_m7.lef"]

# A one-line RTL fault that only the directed bench catches: a thread flush takes the commit queue's second
# entry as its own when it belongs to the other thread, and the reverse.
[[fault]]
name = "queued_commit_thread"
patch = "tests/cases/queued_commit_thread.patch"
command = "make check-directed"
says = "BENCH FAIL rename_directed_tb"
