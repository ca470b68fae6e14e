include = ["signoff/rename_unit_900_recovery.limits.toml", "signoff/power_sources.toml"]
design = "grade/design.json"
# The timing audit of mode func traces each of the 1,936 ports before and after the constraints. It
# ends close to the default time-out of 60 minutes, and ran past it in run 011 while other jobs
# shared the cores.
patience = 5

[files]
synth = "build/grade/synth/rename_unit.v"
def = "build/recovery/final/rename_unit.def"
gds = "build/recovery/final/rename_unit.gds"

# The reduced stack's technology LEF, which the layout was made with, and the kit's cells.
[platform]
lef = ["build/flow/stack/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/rename_unit_900_func.sdc"]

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


# RELEASE 1.2 AS THE PLACE THIS LAYOUT DROPS INTO
# A new layout of the grade, so only what the chip sees of the block is held: ports, pins, their
# order and the outline.
[frozen]
start = "build/grade/final/rename_unit.def"
keep = ["ports", "pins", "pin_order", "outline"]

# PROJECT CHECKS ON BAD INPUTS
# Each fault damages one file of release 1.3 in sign-off's copy of the build, and the project's
# check of release 1.3 must reject it.

[[fault]]
name = "recovery_utilization_heavy"
build = "cp tests/cases/utilization_plain_flops.def build/recovery/floorplan/floorplan.def"
command = "make check-utilization CHECKS_FLOW=build/recovery CHECKS=build/recovery/checks"
says = "FAIL utilization 60.00%"
needs = ["build/recovery/floorplan/floorplan.def"]

[[fault]]
name = "recovery_vt_slvt_heavy"
build = "cp tests/cases/vt_slvt_heavy.v build/recovery/final/rename_unit.v"
command = "make check-vt-mix CHECKS_FLOW=build/recovery CHECKS=build/recovery/checks"
says = "FAIL SLVT takes 66.7%"
needs = ["build/recovery/final/rename_unit.v"]

[[fault]]
name = "recovery_chain_break"
build = "make plant-layout-fault FAULT=chain_break FAULT_DB=build/recovery/vt_swap/vt_swap.odb"
command = "make recovery-check-floorplan"
says = "breaks after"
needs = ["build/recovery/vt_swap/vt_swap.odb", "build/recovery/scan_swap/scan_swap.odb"]

[[fault]]
name = "recovery_scan_shift_break"
build = "make plant-layout-fault FAULT=chain_break FAULT_DB=build/recovery/vt_swap/vt_swap.odb"
command = "make check-scan-shift CHECKS=build/recovery/checks SCAN_DB=build/recovery/vt_swap/vt_swap.odb SCAN_REPORT=build/recovery/cts/scan_chains.rpt"
says = "BROKEN no delay up to"
needs = ["build/recovery/vt_swap/vt_swap.odb", "build/recovery/cts/scan_chains.rpt"]

[[fault]]
name = "recovery_strap_shifted"
build = "python3 tests/cases/make_strap_shift.py --def build/recovery/final/rename_unit.def --net VDD --layer M7 --shift 0.576 --out build/recovery/final/strap_shifted.def && mv build/recovery/final/strap_shifted.def build/recovery/final/rename_unit.def"
command = "make recovery-check-straps"
says = "2 shapes differ"
needs = ["build/recovery/final/rename_unit.def", "build/grade/final/rename_unit.def"]

# A one-line RTL fault that only the directed bench catches: a thread flush takes the commit queue's second
# entry as its own when it belongs to the other thread, and the reverse.
[[fault]]
name = "queued_commit_thread"
patch = "tests/cases/queued_commit_thread.patch"
command = "make eco-check-directed"
says = "BENCH FAIL rename_directed_tb"
