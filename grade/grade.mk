# RELEASE 1.2
# The 900 MHz grade is release 1.1's function laid out anew at the faster clock, in the outline,
# pins and supply grid of releases 1.0 and 1.1. It builds from the patched copy of release 1.1's
# sources and has constraints and settings of its own, so releases 1.0 and 1.1 stay as they are.
GRADE := build/grade
GRADE_FUNC_SDC := constraints/rename_unit_900_func.sdc
GRADE_SDC_FILES := $(GRADE_FUNC_SDC) constraints/rename_unit_shift.sdc constraints/environment.sdc
GRADE_SETTINGS := grade/settings.tcl
GRADE_RTL_FILES := $(ECO_RTL_FILES)
GRADE_FINAL := $(GRADE)/final
.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-final

# SYNTHESIS
$(GRADE)/stamps/synth: $(GRADE_RTL_FILES) tools/synth.tcl $(GRADE_SDC_FILES) FORCE
	$(stamp)
$(GRADE)/synth/$(TOP).v: $(GRADE)/stamps/synth
	@mkdir -p $(@D)
	LIB_DIR=$(PLATFORM_DIR)/lib/NLDM SYNTH_VTS="$(FLOW_VTS)" RTL_FILES="$(GRADE_RTL_FILES)" \
	    SDC_FUNC=$(GRADE_FUNC_SDC) NETLIST=$@ REPORTS=$(@D) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@head -4 $(@D)/cells.rpt | tail -1
grade-synth: $(GRADE)/synth/$(TOP).v

# LAYOUT STAGES
# Release 1.0's stage scripts, with the grade's constraints and settings.
GRADE_LAYOUT_INPUTS := flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_SDC_FILES)
GRADE_ENV := FUNC_SDC=$(GRADE_FUNC_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS)
$(eval $(call layout_stage,floorplan,$(GRADE)/synth/$(TOP).v,$(GRADE),$(GRADE_LAYOUT_INPUTS),$(GRADE_ENV)))
$(foreach pair,$(LAYOUT_CHAIN),$(eval $(call layout_stage,$(call stage_of,$(pair)),$(call start_db,$(GRADE),$(pair)),$(GRADE),$(GRADE_LAYOUT_INPUTS),$(GRADE_ENV))))

grade-floorplan: $(GRADE)/floorplan/floorplan.odb
grade-place: $(GRADE)/detail_place/detail_place.odb
	@cat $(GRADE)/detail_place/detail_place.rpt
grade-cts: $(GRADE)/cts/cts.odb
	@head -4 $(GRADE)/cts/cts.rpt
grade-route: $(GRADE)/detail_route/detail_route.odb
	@head -4 $(GRADE)/detail_route/detail_route.rpt
	@grep "^router violations" $(GRADE)/detail_route/detail_route.rpt

# FINAL VIEWS
$(GRADE)/stamps/final: $(GRADE)/detail_route/detail_route.odb flow/finish.tcl $(GRADE_LAYOUT_INPUTS) FORCE
	$(stamp)
$(GRADE_FINAL)/$(TOP).def $(GRADE_FINAL)/$(TOP).v &: $(GRADE)/stamps/final
	@mkdir -p $(GRADE_FINAL)
	$(GRADE_ENV) INPUT_DB=$(GRADE)/detail_route/detail_route.odb RESULTS=$(GRADE_FINAL) $(PNR_RUN) flow/finish.tcl \
	    > $(GRADE_FINAL)/finish.log 2>&1 || { tail -20 $(GRADE_FINAL)/finish.log; exit 1; }
$(GRADE)/stamps/gds: $(GRADE_FINAL)/$(TOP).def scripts/merge_gds.py $(STACK_FILES) FORCE
	$(stamp)
$(GRADE_FINAL)/$(TOP).gds: $(GRADE)/stamps/gds
	$(PYTHON_EXE) scripts/merge_gds.py --def $(GRADE_FINAL)/$(TOP).def --technology $(BUILD)/stack/asap7_m7.lyt \
	    --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty '^fakeregfile_' --pin-datatypes 251 0 --output $@
$(GRADE)/stamps/picture: $(GRADE_FINAL)/$(TOP).def flow/picture.tcl FORCE
	$(stamp)
$(GRADE_FINAL)/$(TOP).png: $(GRADE)/stamps/picture
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(GRADE_FINAL)/$(TOP).def PICTURE=$(abspath $@) \
	    openroad -exit flow/picture.tcl > $(GRADE_FINAL)/picture.log 2>&1 || { tail -20 $(GRADE_FINAL)/picture.log; exit 1; }
grade-final: $(GRADE_FINAL)/$(TOP).def $(GRADE_FINAL)/$(TOP).v $(GRADE_FINAL)/$(TOP).gds $(GRADE_FINAL)/$(TOP).png

# PROJECT CHECKS ON THE GRADE
# Release 1.0's checks, on the grade's layout and release 1.1's RTL and testbench. Utilization is
# the starting one of the grade's own floorplan, in the outline of release 1.0.
GRADE_CHECKS := $(GRADE)/checks
GRADE_CHECK_SETTINGS = CHECKS=$(GRADE_CHECKS) CHECKS_FLOW=$(GRADE) CHECK_RTL="$(GRADE_RTL_FILES)" CHECK_BENCH="$(ECO_BENCH_FILES)" \
    SCAN_NETLIST=$(GRADE_FINAL)/$(TOP).v SCAN_REPORT=$(GRADE)/scan_stitch/scan_chains.rpt XPROP_NETLIST=$(GRADE_FINAL)/$(TOP).v
GRADE_DB ?= $(GRADE)/detail_route/detail_route.odb
.PHONY: grade-checks grade-check-floorplan
grade-checks: grade-check-floorplan
	$(MAKE) -k checks $(GRADE_CHECK_SETTINGS)

grade-check-floorplan:
	$(call require,$(GRADE)/scan_swap/scan_swap.odb $(GRADE_DB))
	$(GRADE_ENV) THREADS=$(CHECKS_THREADS) INPUT_DB=$(GRADE)/scan_swap/scan_swap.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl
	$(GRADE_ENV) THREADS=$(CHECKS_THREADS) INPUT_DB=$(GRADE_DB) CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl

# The grade's final netlist against release 1.1's RTL.
.PHONY: grade-equivalence grade-equivalence-final
grade-equivalence-final: $(GRADE_FINAL)/$(TOP).v $(GRADE)/synth/$(TOP).v
	$(EQUIV_RUN) $(GRADE)/equiv_final $(GRADE_FINAL)/$(TOP).v $(GRADE)/synth/stages $(GRADE_RTL_FILES) \
	    > $(GRADE)/equiv_final.log 2>&1 || { tail -5 $(GRADE)/equiv_final.log; exit 1; }
	@tail -1 $(GRADE)/equiv_final.log

# CHECKS IN CI
# The grade's flow through global placement stands in CI for release 1.0's, which make signoff
# still rebuilds: its logs, constraint and supply checks, early sign-off, floorplan and scan targets,
# and the proof that its placed netlist, with the scan chains, equals release 1.1's RTL.
GRADE_PLACED_DB := $(GRADE)/global_place/global_place.odb
.PHONY: grade-ci-flow grade-ci-early grade-ci-floorplan
grade-ci-flow: check-stack check-stack-kit $(GRADE_PLACED_DB)
	$(LOG_CHECK) $(GRADE)/synth/synth.log $(foreach stage,floorplan pdn global_place,$(GRADE)/$(stage)/$(stage).log)
	$(GRADE_ENV) SDC=$(GRADE_FUNC_SDC) INPUT_DB=$(GRADE_PLACED_DB) $(PNR_RUN) scripts/check_placed.tcl > $(GRADE)/check_placed.log 2>&1 \
	    || { grep FAIL $(GRADE)/check_placed.log; exit 1; }
	@grep PASS $(GRADE)/check_placed.log
grade-equivalence: $(GRADE_PLACED_DB)
	$(EQUIV_RUN) $(GRADE)/equiv $(GRADE)/global_place/global_place.v $(GRADE)/synth/stages $(GRADE_RTL_FILES) \
	    > $(GRADE)/equiv.log 2>&1 || { tail -5 $(GRADE)/equiv.log; exit 1; }
	@tail -1 $(GRADE)/equiv.log
grade-ci-early: $(GRADE_PLACED_DB) $(MACRO_POWER_VIEWS)
	signoff run signoff/$(TOP)_900.toml --early $(GRADE)/global_place/global_place.def -j $(THREADS)
grade-ci-floorplan: $(GRADE_PLACED_DB)
	$(GRADE_ENV) INPUT_DB=$(GRADE)/scan_swap/scan_swap.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(GRADE)/check_floorplan.log 2>&1 || { grep FAIL $(GRADE)/check_floorplan.log; exit 1; }
	$(GRADE_ENV) INPUT_DB=$(GRADE_PLACED_DB) CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl \
	    >> $(GRADE)/check_floorplan.log 2>&1 || { grep FAIL $(GRADE)/check_floorplan.log; exit 1; }
	@grep "PASS\|^utilization\|^scan" $(GRADE)/check_floorplan.log
	$(GRADE_ENV) INPUT_DB=$(GRADE_PLACED_DB) $(PNR_RUN) scripts/check_vt_share.tcl > $(GRADE)/check_vt_share.log 2>&1 \
	    || { grep FAIL $(GRADE)/check_vt_share.log; exit 1; }
	@grep "PASS\|^cells" $(GRADE)/check_vt_share.log

# HAND-OFF OF RELEASE 1.2
# make handoff builds the grade's views from its routed database, with its own constraints. Release
# 1.1's abstract is built beside them, and the pins of the two must be equal.
ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_DB ?= $(GRADE)/detail_route/detail_route.odb
HANDOFF_GDS ?= $(GRADE_FINAL)/$(TOP).gds
HANDOFF_NETLIST ?= $(GRADE_FINAL)/$(TOP).v
HANDOFF_DEF ?= $(GRADE_FINAL)/$(TOP).def
HANDOFF_PDN_REPORT ?= $(GRADE)/pdn/pdn.rpt
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(TOP)_900/report.json
HANDOFF_SCAN_REPORT ?= $(GRADE)/scan_stitch/scan_chains.rpt
HANDOFF_FUNC_SDC ?= $(GRADE_FUNC_SDC)
HANDOFF_SDC_FILES ?= $(GRADE_SDC_FILES)
HANDOFF_PIN_REFERENCE := build/handoff_1.1
HANDOFF_PIN_REFERENCE_SETTINGS := HANDOFF_RELEASE=1.1
endif

include grade/dropin.mk
