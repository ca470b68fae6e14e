include tools/simulation.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CHECKS_THREADS ?= 2
CHECKS := build/checks
CHECKS_FLOW ?= build/flow
export PYTHONDONTWRITEBYTECODE := 1

# INPUTS
# The flow's outputs, or any file given on make's command line. A missing input fails its check.
UTILIZATION_DEF ?= $(CHECKS_FLOW)/floorplan/floorplan.def
VT_DESIGN ?= $(CHECKS_FLOW)/final/rename_unit.v
MACRO_DEF ?= $(CHECKS_FLOW)/final/rename_unit.def
GDS_FILE ?= $(CHECKS_FLOW)/final/rename_unit.gds
PDN_REPORT ?= $(CHECKS_FLOW)/pdn/pdn.rpt
SCAN_DB ?= $(CHECKS_FLOW)/global_place/global_place.odb
SCAN_REPORT ?= $(CHECKS_FLOW)/scan_stitch/scan_chains.rpt
XPROP_NETLIST ?= $(CHECKS_FLOW)/synth/rename_unit.v
BENCH_LOG ?= $(CHECKS)/bench/workload.log
FLOORPLAN_DB ?= $(CHECKS_FLOW)/scan_swap/scan_swap.odb
FLOORPLAN_STAGE ?= floorplan
# Left empty, the scan netlist is written from SCAN_DB.
SCAN_NETLIST ?=

# TARGETS
# Utilization is the starting one, fixed with the outline. The removed layers are those that the
# reduced stack takes out of the kit.
UTILIZATION_TARGET := 48
UTILIZATION_TOLERANCE := 0.5
SLVT_LIMIT := 32
STRAP_LIMIT := 20
REMOVED_LAYERS := V7 M8 V8 M9 V9
MACRO_COUNTS := fakeregfile_32x46=12 fakeregfile_64x64=2

# KIT VIEWS AND MODELS
CHECK_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KIT_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_SEQ_MODEL := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := models/fakeregfile_32x46.v models/fakeregfile_64x64.v
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

define require
	@for file in $(1); do test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; done
endef

.PHONY: checks check-utilization check-vt-mix check-macros check-gds check-bench check-scan-shift \
        check-xprop check-xprop-netlist check-floorplan-targets plant-layout-fault checks-cases check-directed

checks: check-utilization check-vt-mix check-macros check-gds check-bench check-scan-shift check-xprop check-xprop-netlist

# LAYOUT
check-utilization:
	$(call require,$(UTILIZATION_DEF))
	python3 scripts/check_utilization.py --def $(UTILIZATION_DEF) --lef $(CHECK_LEFS) \
	    --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

check-vt-mix:
	$(call require,$(VT_DESIGN))
	python3 scripts/check_vt_mix.py $(VT_DESIGN) --lef $(CHECK_LEFS) --limit $(SLVT_LIMIT)

check-macros:
	$(call require,$(MACRO_DEF))
	python3 scripts/check_macros.py --def $(MACRO_DEF) --lef $(CHECK_LEFS) --expect $(MACRO_COUNTS)

# One database against the floorplan and scan targets, with nothing remade ahead of it.
check-floorplan-targets:
	$(call require,$(FLOORPLAN_DB))
	THREADS=$(CHECKS_THREADS) INPUT_DB=$(FLOORPLAN_DB) CHECK_STAGE=$(FLOORPLAN_STAGE) $(PNR_RUN) scripts/check_floorplan.tcl

# The report is the hand-over's record of the removed layers and the strap share.
check-gds:
	$(call require,$(GDS_FILE) $(PDN_REPORT))
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(GDS_FILE) --technology $(KIT_LAYER_MAP) \
	    --removed $(REMOVED_LAYERS) --kept M7 --pdn-report $(PDN_REPORT) --strap-layers M6 M7 \
	    --strap-limit $(STRAP_LIMIT) --report $(CHECKS)/gds_layers.rpt

# BENCH FIGURES
# The workload run, built as sign-off builds the testbench.
$(CHECKS)/bench/obj/V$(BENCH_TOP): design.json $(CHECK_RTL) $(CHECK_BENCH) $(MACRO_MODELS)
	@mkdir -p $(@D)
	TMPDIR=/tmp verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal --top-module $(BENCH_TOP) \
	    $(KIT_SEQ_MODEL) $(MACRO_MODELS) $(CHECK_RTL) $(CHECK_BENCH) -Mdir $(@D) > $(CHECKS)/bench/build.log 2>&1 \
	    || { tail -20 $(CHECKS)/bench/build.log; exit 1; }
$(CHECKS)/bench/workload.log: $(CHECKS)/bench/obj/V$(BENCH_TOP)
	$< +test=workload +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || { tail -20 $@; exit 1; }
check-bench: $(BENCH_LOG)
	python3 scripts/check_bench_figures.py --log $(BENCH_LOG) --limits signoff/rename_unit.limits.toml

# DIRECTED BENCH
# The directed testbench's runs as the sign-off configurations list them under [[extra_bench]]. Sign-off
# runs them only inside its mutant and coverage checks, so this gives their own verdict.
DIRECTED_TOP := rename_directed_tb
DIRECTED_FILES = $(filter %rename_model.sv,$(CHECK_BENCH)) tests/directed/rename_directed_tb.sv
DIRECTED_RUNS := $(shell python3 -c 'import tomllib; benches = tomllib.load(open("signoff/rename_unit.toml", "rb")).get("extra_bench", []); print(" ".join(run.replace(" ", ",") for bench in benches if bench["top"] == "$(DIRECTED_TOP)" for run in bench["plusargs"]))')
check-directed:
	$(call require,$(CHECK_RTL) $(DIRECTED_FILES))
	@test -n "$(DIRECTED_RUNS)" || { echo "FAIL no run of $(DIRECTED_TOP) in the sign-off configuration"; exit 1; }
	@rm -rf $(CHECKS)/directed
	@mkdir -p $(CHECKS)/directed
	TMPDIR=/tmp verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal --top-module $(DIRECTED_TOP) \
	    $(KIT_SEQ_MODEL) $(MACRO_MODELS) $(CHECK_RTL) $(DIRECTED_FILES) -Mdir $(CHECKS)/directed/obj \
	    > $(CHECKS)/directed/build.log 2>&1 || { tail -20 $(CHECKS)/directed/build.log; echo "FAIL the directed bench does not build"; exit 1; }
	@status=0; \
	for run in $(DIRECTED_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(CHECKS)/directed/$$(echo $$run | tr -d '+').log; \
	  timeout 300 $(CHECKS)/directed/obj/V$(DIRECTED_TOP) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS $(DIRECTED_TOP) $$args"; \
	  else \
	    grep -m3 -E '^ERROR' $$log; \
	    echo "BENCH FAIL $(DIRECTED_TOP) $$args (log $$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# SCAN SHIFT
check-scan-shift:
	$(call require,$(SCAN_REPORT) $(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(SCAN_DB)))
	@mkdir -p $(CHECKS)/scan
	$(if $(SCAN_NETLIST),,INPUT_DB=$(SCAN_DB) NETLIST=$(CHECKS)/scan/rename_unit.v $(PNR_RUN) tests/scan/write_netlist.tcl \
	    > $(CHECKS)/scan/write_netlist.log 2>&1 || { tail -20 $(CHECKS)/scan/write_netlist.log; exit 1; })
	python3 tests/scan/netlist_files.py --netlist $(or $(SCAN_NETLIST),$(CHECKS)/scan/rename_unit.v) \
	    --cells $(CELL_MODELS) --models $(MACRO_MODELS) --bench tests/scan/scan_shift_tb.sv --out $(CHECKS)/scan
	$(call SIM_NETLIST_RUN,$(CHECKS)/scan/files.f,scan_shift_tb) > $(CHECKS)/scan/shift.log 2>&1 \
	    || { tail -20 $(CHECKS)/scan/shift.log; exit 1; }
	python3 scripts/check_scan_chains_sim.py --log $(CHECKS)/scan/shift.log --report $(SCAN_REPORT)

# FOUR-STATE RESET
check-xprop:
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(KIT_SEQ_MODEL) $(MACRO_MODELS) $(CHECK_RTL) tests/xprop/rename_unit_xprop_tb.sv > $(CHECKS)/xprop/rtl.f
	$(call SIM_RUN,$(CHECKS)/xprop/rtl.f,rename_unit_xprop_tb) > $(CHECKS)/xprop/rtl.log 2>&1 \
	    || { grep -v '^\s*$$' $(CHECKS)/xprop/rtl.log | tail -20; exit 1; }
	@grep '^groups dispatched' $(CHECKS)/xprop/rtl.log
	@grep '^XPROP PASS' $(CHECKS)/xprop/rtl.log

check-xprop-netlist:
	$(call require,$(XPROP_NETLIST))
	python3 tests/scan/netlist_files.py --netlist $(XPROP_NETLIST) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	    --bench tests/xprop/rename_unit_xprop_tb.sv --out $(CHECKS)/xprop/netlist
	$(call SIM_NETLIST_RUN,$(CHECKS)/xprop/netlist/files.f,rename_unit_xprop_tb) > $(CHECKS)/xprop/netlist.log 2>&1 \
	    || { grep -v '^\s*$$' $(CHECKS)/xprop/netlist.log | tail -20; exit 1; }
	@grep '^groups dispatched' $(CHECKS)/xprop/netlist.log
	@grep '^XPROP PASS' $(CHECKS)/xprop/netlist.log

# LAYOUT FAULTS
# Writes the database FAULT_DB over again with the fault FAULT of tests/cases/layout_fault.tcl in it.
# This damages the file, so it is meant only for a copy of the build, such as the sign-off's fault runs.
plant-layout-fault:
	@test -n "$(FAULT)" -a -n "$(FAULT_DB)" || { echo "FAIL give FAULT and FAULT_DB"; exit 1; }
	$(call require,$(FAULT_DB))
	THREADS=$(CHECKS_THREADS) INPUT_DB=$(FAULT_DB) OUTPUT_DB=$(FAULT_DB).fault FAULT=$(FAULT) \
	    $(PNR_RUN) tests/cases/layout_fault.tcl > $(FAULT_DB).fault.log 2>&1 || { tail -20 $(FAULT_DB).fault.log; exit 1; }
	mv $(FAULT_DB).fault $(FAULT_DB)

# BAD INPUTS
# Each check must fail on its input in tests/cases, and for the reason given: $(1) case,
# $(2) text that the log must hold, $(3) command.
define check_rejects
	@mkdir -p $(CHECKS)/cases
	@if ( $(3) ) > $(CHECKS)/cases/$(1).log 2>&1; then echo "FAIL the check accepts $(1)"; exit 1; \
	elif ! grep -q '$(2)' $(CHECKS)/cases/$(1).log; then echo "FAIL $(1) failed without '$(2)'"; exit 1; \
	else echo "PASS $(1) rejected: `grep -m1 '$(2)' $(CHECKS)/cases/$(1).log`"; fi
endef

checks-cases:
	$(call check_rejects,utilization_plain_flops,FAIL utilization 60.00%,\
	    python3 scripts/check_utilization.py --def tests/cases/utilization_plain_flops.def --lef $(CHECK_LEFS) \
	    --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE))
	$(call check_rejects,vt_slvt_heavy,FAIL SLVT takes 66.7%,\
	    python3 scripts/check_vt_mix.py tests/cases/vt_slvt_heavy.v --lef $(CHECK_LEFS) --limit $(SLVT_LIMIT))
	$(call check_rejects,macros_misplaced,FAIL macro u_checkpoint_4 is FS,\
	    python3 scripts/check_macros.py --def tests/cases/macros_misplaced.def --lef $(CHECK_LEFS) --expect $(MACRO_COUNTS))
	$(call check_rejects,removed_layer,FAIL 1 shapes on removed layer M8,\
	    $(PYTHON_EXE) tests/cases/make_removed_layer_gds.py $(CHECKS)/cases/removed_layer.gds && \
	    $(PYTHON_EXE) scripts/check_gds_layers.py --gds $(CHECKS)/cases/removed_layer.gds --technology $(KIT_LAYER_MAP) \
	    --removed $(REMOVED_LAYERS) --kept M7 --pdn-report tests/cases/pdn_strap_heavy.rpt --strap-layers M6 M7 \
	    --strap-limit $(STRAP_LIMIT) --report $(CHECKS)/cases/removed_layer.rpt)
	@grep -q 'FAIL straps take 23.5% of M7' $(CHECKS)/cases/removed_layer.log && echo "PASS pdn_strap_heavy rejected"
	$(call check_rejects,bench_slow,FAIL bench_uops_per_cycle 3.1 is under 3.8,\
	    python3 scripts/check_bench_figures.py --log tests/cases/bench_slow_output.txt --limits signoff/rename_unit.limits.toml)
	$(call check_rejects,scan_faults,FAIL CHAIN 5 BROKEN,\
	    python3 tests/scan/netlist_files.py --netlist tests/cases/scan_faults.v --cells $(CELL_MODELS) \
	    --bench tests/scan/scan_shift_tb.sv --out $(CHECKS)/cases/scan_faults && \
	    $(call SIM_NETLIST_RUN,$(CHECKS)/cases/scan_faults/files.f,scan_shift_tb) > $(CHECKS)/cases/scan_faults.sim.log && \
	    python3 scripts/check_scan_chains_sim.py --log $(CHECKS)/cases/scan_faults.sim.log --report tests/cases/scan_faults.rpt)
	@grep -q 'FAIL chain 9: shifts through 3 flops' $(CHECKS)/cases/scan_faults.log && echo "PASS scan chain of the wrong length rejected"
	$(call check_rejects,xprop_unreset_ready,XPROP FAIL,\
	    printf '%s\n' tests/cases/xprop_unreset_ready.sv tests/xprop/rename_unit_xprop_tb.sv > $(CHECKS)/cases/xprop.f && \
	    $(call SIM_RUN,$(CHECKS)/cases/xprop.f,rename_unit_xprop_tb))
