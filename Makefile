TOP := rename_unit
INT_RENAME_REGS ?= 128
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build/flow
.DEFAULT_GOAL := all

include tools/tools.mk
include scripts/checks.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/rename_unit_func.sdc constraints/rename_unit_shift.sdc constraints/environment.sdc
STACK_FILES := $(addprefix $(BUILD)/stack/,asap7_tech_m7.lef make_tracks.tcl setRC.tcl asap7_m7.lyt)
KIT_STACK_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
                   $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt

# SETTINGS
# LVT and SLVT carry the logic and RVT the cells off the critical paths; the clock gate of the RTL is RVT.
FLOW_VTS := LVT SLVT RVT
MACROS := fakeregfile_32x46 fakeregfile_64x64
# The platform's small cells, and flops and latches without a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
SYNTH_EFFORT ?= medium
export TOP INT_RENAME_REGS THREADS PLATFORM_DIR FLOW_VTS MACROS DONT_USE SYNTH_EFFORT
export STACK_DIR := $(BUILD)/stack

.PHONY: all stack check-stack check-stack-kit synth floorplan pdn power-sources place ci-flow ci-floorplan equivalence ci-function ci-early check-floorplan test-checks picture clean-flow FORCE
all: place picture

# CONTENT STAMPS
# A stage runs again when the content of its inputs or settings changes, not their dates: its
# stamp holds their hashes and is rewritten only when these differ.
STAMP_SETTINGS = TOP=$(TOP) INT_RENAME_REGS=$(INT_RENAME_REGS) FLOW_VTS=$(FLOW_VTS) MACROS=$(MACROS) DONT_USE=$(DONT_USE) SYNTH_EFFORT=$(SYNTH_EFFORT)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

# REDUCED STACK
$(BUILD)/stamps/stack: scripts/make_stack.tcl $(KIT_STACK_FILES) FORCE
	$(stamp)
$(STACK_FILES) &: $(BUILD)/stamps/stack
	tclsh scripts/make_stack.tcl $(PLATFORM_DIR) $(BUILD)/stack
stack: $(STACK_FILES)
check-stack: $(STACK_FILES)
	tclsh scripts/check_stack.tcl $(STACK_FILES)
# The same check must reject the kit's own files, which still hold M8 and M9.
check-stack-kit:
	@mkdir -p $(BUILD)
	@if tclsh scripts/check_stack.tcl $(KIT_STACK_FILES) > $(BUILD)/check_stack_kit.log 2>&1; then \
	    echo "FAIL the stack check passed the kit's full stack"; exit 1; \
	elif grep -q "^FAIL.*not M1 to M7" $(BUILD)/check_stack_kit.log; then \
	    echo "PASS the stack check rejects the kit's full stack"; \
	else cat $(BUILD)/check_stack_kit.log; exit 1; fi

# SYNTHESIS
$(BUILD)/stamps/synth: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(stamp)
$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	LIB_DIR=$(PLATFORM_DIR)/lib/NLDM SYNTH_VTS="$(FLOW_VTS)" RTL_FILES="$(RTL_FILES)" \
	    SDC_FUNC=constraints/rename_unit_func.sdc NETLIST=$@ REPORTS=$(@D) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@head -4 $(@D)/cells.rpt | tail -1
synth: $(BUILD)/synth/$(TOP).v

# LAYOUT STAGES
# $(1) stage, $(2) database it starts from
define layout_stage
$(BUILD)/stamps/$(1): flow/$(1).tcl flow/settings.tcl $(SDC_FILES) $(STACK_FILES) $(2) FORCE
	$$(stamp)
$(BUILD)/$(1)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $$(@D)
	INPUT_DB=$(2) NETLIST=$(BUILD)/synth/$(TOP).v RESULTS=$$(@D) \
	    $$(PNR_RUN) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
endef
$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/scan_swap.odb))
$(eval $(call layout_stage,place_initial,$(BUILD)/pdn/pdn.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/place_initial/place_initial.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_stitch/scan_stitch.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/global_place/global_place.odb))

floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
	@cat $(BUILD)/pdn/pdn.rpt
# Feed points for the sign-off configuration's [power] table, written by flow/pdn.tcl.
power-sources: $(BUILD)/pdn/pdn.odb
	@cat $(BUILD)/pdn/power_sources.toml
place: $(BUILD)/detail_place/detail_place.odb
	@cat $(BUILD)/detail_place/detail_place.rpt

# CHECKS
LAYOUT_LOGS = $(BUILD)/synth/synth.log $(foreach stage,floorplan pdn global_place,$(BUILD)/$(stage)/$(stage).log)
CHECK_FLOORPLAN = INPUT_DB=$(BUILD)/scan_swap/scan_swap.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl
ci-flow: check-stack check-stack-kit $(BUILD)/global_place/global_place.odb
	$(LOG_CHECK) $(LAYOUT_LOGS)
	INPUT_DB=$(BUILD)/global_place/global_place.odb $(PNR_RUN) scripts/check_placed.tcl > $(BUILD)/check_placed.log 2>&1 \
	    || { grep FAIL $(BUILD)/check_placed.log; exit 1; }
	@grep PASS $(BUILD)/check_placed.log
ci-floorplan: $(BUILD)/global_place/global_place.odb
	$(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan.log 2>&1 || { grep FAIL $(BUILD)/check_floorplan.log; exit 1; }
	INPUT_DB=$(BUILD)/global_place/global_place.odb CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl \
	    >> $(BUILD)/check_floorplan.log 2>&1 || { grep FAIL $(BUILD)/check_floorplan.log; exit 1; }
	@grep "PASS\|^utilization\|^scan" $(BUILD)/check_floorplan.log
	INPUT_DB=$(BUILD)/global_place/global_place.odb $(PNR_RUN) scripts/check_vt_share.tcl > $(BUILD)/check_vt_share.log 2>&1 \
	    || { grep FAIL $(BUILD)/check_vt_share.log; exit 1; }
	@grep "PASS\|^cells" $(BUILD)/check_vt_share.log

# The last netlist of the CI flow, with its scan chains, against the RTL.
equivalence: $(BUILD)/global_place/global_place.odb
	$(EQUIV_RUN) $(BUILD)/equiv $(BUILD)/global_place/global_place.v $(BUILD)/synth/stages $(RTL_FILES) \
	    > $(BUILD)/equiv.log 2>&1 || { tail -5 $(BUILD)/equiv.log; exit 1; }
	@tail -1 $(BUILD)/equiv.log

# SIGN-OFF IN CI
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench -j $(THREADS)
ci-early: $(BUILD)/global_place/global_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/global_place/global_place.def -j $(THREADS)
check-floorplan: $(BUILD)/detail_place/detail_place.odb
	$(CHECK_FLOORPLAN)
	INPUT_DB=$(BUILD)/detail_place/detail_place.odb CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl
	INPUT_DB=$(BUILD)/detail_place/detail_place.odb $(PNR_RUN) scripts/check_vt_share.tcl

# Each check must reject a design with a fault in it, and say so: a check that stops for another
# reason counts as a failure of this test. $(1) case name, $(2) command.
CASES := $(BUILD)/cases
define expect_failure
	@mkdir -p $(CASES)
	@if $(2) > $(CASES)/$(1).log 2>&1; then echo "FAIL the checks accept $(1)"; exit 1; \
	elif grep -q "^FAIL" $(CASES)/$(1).log; then echo "PASS rejected $(1): `grep -m1 FAIL $(CASES)/$(1).log`"; \
	else tail -5 $(CASES)/$(1).log; echo "FAIL the check of $(1) stopped without a verdict"; exit 1; fi
endef
define layout_fault
	@mkdir -p $(CASES)
	INPUT_DB=$(2) OUTPUT_DB=$(CASES)/$(1).odb FAULT=$(1) $(PNR_RUN) tests/cases/layout_fault.tcl > $(CASES)/$(1).make.log 2>&1
endef
PLACED_DB := $(BUILD)/global_place/global_place.odb
SWAPPED_DB := $(BUILD)/scan_swap/scan_swap.odb
test-checks: check-stack-kit $(PLACED_DB)
	@mkdir -p $(CASES)
	-SDC=tests/cases/unmatched_port.sdc INPUT_DB=$(PLACED_DB) $(PNR_RUN) scripts/check_placed.tcl > $(CASES)/unmatched_port.run.log 2>&1
	$(call expect_failure,unmatched_port,$(LOG_CHECK) $(CASES)/unmatched_port.run.log)
	$(call expect_failure,unconstrained_output,SDC=tests/cases/unconstrained_output.sdc INPUT_DB=$(PLACED_DB) $(PNR_RUN) scripts/check_placed.tcl)
	$(call layout_fault,macro_overlap,$(PLACED_DB))
	$(call expect_failure,macro_overlap,INPUT_DB=$(CASES)/macro_overlap.odb $(PNR_RUN) scripts/check_placed.tcl)
	$(call layout_fault,supply_open,$(PLACED_DB))
	$(call expect_failure,supply_open,INPUT_DB=$(CASES)/supply_open.odb $(PNR_RUN) scripts/check_placed.tcl)
	$(call expect_failure,placed_utilization,INPUT_DB=$(PLACED_DB) CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl)
	$(call layout_fault,macro_mx,$(SWAPPED_DB))
	$(call expect_failure,macro_mx,INPUT_DB=$(CASES)/macro_mx.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl)
	$(call layout_fault,macro_facing,$(SWAPPED_DB))
	$(call expect_failure,macro_facing,INPUT_DB=$(CASES)/macro_facing.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl)
	$(call layout_fault,pin_side,$(SWAPPED_DB))
	$(call expect_failure,pin_side,INPUT_DB=$(CASES)/pin_side.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl)
	$(call layout_fault,fill_skew,$(SWAPPED_DB))
	$(call expect_failure,fill_skew,INPUT_DB=$(CASES)/fill_skew.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl)
	$(call expect_failure,slvt_share,SLVT_LIMIT=0.01 INPUT_DB=$(PLACED_DB) $(PNR_RUN) scripts/check_vt_share.tcl)
	$(call layout_fault,chain_break,$(PLACED_DB))
	$(call expect_failure,chain_break,INPUT_DB=$(CASES)/chain_break.odb CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl)

# PICTURE
# Drawn by OpenROAD from the DEF, since the placer's database is its own.
$(BUILD)/picture/$(TOP).png: $(BUILD)/detail_place/detail_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(BUILD)/detail_place/detail_place.def PICTURE=$(CURDIR)/$@ \
	    openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
picture: $(BUILD)/picture/$(TOP).png

clean-flow:
	rm -rf $(BUILD)
