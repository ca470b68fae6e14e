# RELEASE 1.3
# The grade's next layout, with less power and area in hold repair and spare cells for metal-only
# changes. It reads the grade's netlist and constraints, and has settings of its own, so that
# releases 1.0 to 1.2 rebuild as they were.
RECOVERY := build/recovery
RECOVERY_SETTINGS := recovery/settings.tcl
RECOVERY_FINAL := $(RECOVERY)/final
RECOVERY_SIGNOFF ?= build/signoff/$(TOP)_900_recovery
.PHONY: recovery-floorplan recovery-place recovery-cts recovery-route recovery-final

# NETLIST
# Release 1.1's function synthesized with the grade's constraints, as for the grade.
$(RECOVERY)/synth/$(TOP).v: $(GRADE)/synth/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

# LAYOUT STAGES
# Release 1.0's stage scripts with the spare cells after global placement, the chains ordered
# again by clock leaf in the clock tree stage, and cells of the routed layout moved to a higher
# threshold voltage where their slack allows.
RECOVERY_LAYOUT_INPUTS := flow/settings.tcl $(RECOVERY_SETTINGS) flow/scan_restitch.tcl flow/write_spare_map.tcl flow/via_resistance.tcl \
                          $(GRADE_SDC_FILES)
RECOVERY_ENV := FUNC_SDC=$(GRADE_FUNC_SDC) GRADE_SETTINGS=$(RECOVERY_SETTINGS)
RECOVERY_CHAIN := scan_swap:floorplan pdn:scan_swap place_initial:pdn scan_stitch:place_initial global_place:scan_stitch \
                  spares:global_place detail_place:spares cts:detail_place global_route:cts detail_route:global_route \
                  vt_swap:detail_route
$(eval $(call layout_stage,floorplan,$(RECOVERY)/synth/$(TOP).v,$(RECOVERY),$(RECOVERY_LAYOUT_INPUTS),$(RECOVERY_ENV)))
$(foreach pair,$(RECOVERY_CHAIN),$(eval $(call layout_stage,$(call stage_of,$(pair)),$(call start_db,$(RECOVERY),$(pair)),$(RECOVERY),$(RECOVERY_LAYOUT_INPUTS),$(RECOVERY_ENV))))

recovery-floorplan: $(RECOVERY)/floorplan/floorplan.odb
recovery-place: $(RECOVERY)/detail_place/detail_place.odb
	@cat $(RECOVERY)/detail_place/detail_place.rpt
recovery-cts: $(RECOVERY)/cts/cts.odb
	@head -4 $(RECOVERY)/cts/cts.rpt
recovery-route: $(RECOVERY)/vt_swap/vt_swap.odb
	@head -4 $(RECOVERY)/detail_route/detail_route.rpt
	@grep "^router violations" $(RECOVERY)/detail_route/detail_route.rpt
	@head -4 $(RECOVERY)/vt_swap/vt_swap.rpt
	@grep "^swapped" $(RECOVERY)/vt_swap/vt_swap.rpt

# FINAL VIEWS
$(RECOVERY)/stamps/final: $(RECOVERY)/vt_swap/vt_swap.odb flow/finish.tcl $(RECOVERY_LAYOUT_INPUTS) FORCE
	$(stamp)
$(RECOVERY_FINAL)/$(TOP).def $(RECOVERY_FINAL)/$(TOP).v &: $(RECOVERY)/stamps/final
	@mkdir -p $(RECOVERY_FINAL)
	$(RECOVERY_ENV) INPUT_DB=$(RECOVERY)/vt_swap/vt_swap.odb RESULTS=$(RECOVERY_FINAL) $(PNR_RUN) flow/finish.tcl \
	    > $(RECOVERY_FINAL)/finish.log 2>&1 || { tail -20 $(RECOVERY_FINAL)/finish.log; exit 1; }
$(RECOVERY)/stamps/gds: $(RECOVERY_FINAL)/$(TOP).def scripts/merge_gds.py $(STACK_FILES) FORCE
	$(stamp)
$(RECOVERY_FINAL)/$(TOP).gds: $(RECOVERY)/stamps/gds
	$(PYTHON_EXE) scripts/merge_gds.py --def $(RECOVERY_FINAL)/$(TOP).def --technology $(BUILD)/stack/asap7_m7.lyt \
	    --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty '^fakeregfile_' --pin-datatypes 251 0 --output $@
$(RECOVERY)/stamps/picture: $(RECOVERY_FINAL)/$(TOP).def flow/picture.tcl FORCE
	$(stamp)
$(RECOVERY_FINAL)/$(TOP).png: $(RECOVERY)/stamps/picture
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(RECOVERY_FINAL)/$(TOP).def PICTURE=$(abspath $@) PICTURE_SPARES=1 \
	    openroad -exit flow/picture.tcl > $(RECOVERY_FINAL)/picture.log 2>&1 || { tail -20 $(RECOVERY_FINAL)/picture.log; exit 1; }
$(RECOVERY)/stamps/spare_map: $(RECOVERY)/vt_swap/vt_swap.odb flow/write_spare_map.tcl $(RECOVERY_LAYOUT_INPUTS) FORCE
	$(stamp)
$(RECOVERY_FINAL)/spare_map.csv: $(RECOVERY)/stamps/spare_map
	@mkdir -p $(RECOVERY_FINAL)
	$(RECOVERY_ENV) INPUT_DB=$(RECOVERY)/vt_swap/vt_swap.odb MAP=$@ $(PNR_RUN) flow/write_spare_map.tcl \
	    > $(RECOVERY_FINAL)/spare_map.log 2>&1 || { tail -20 $(RECOVERY_FINAL)/spare_map.log; exit 1; }
recovery-final: $(RECOVERY_FINAL)/$(TOP).def $(RECOVERY_FINAL)/$(TOP).v $(RECOVERY_FINAL)/$(TOP).gds $(RECOVERY_FINAL)/$(TOP).png \
    $(RECOVERY_FINAL)/spare_map.csv

# POWER AT GLOBAL ROUTE
# The typical corner's power of a layout before sign-off, with the activity of release 1.2's sign-off
# workload, by class of cell.
POWER_ACTIVITY ?= build/signoff/$(TOP)_900/activity/activity.tcl
POWER_DB ?= $(RECOVERY)/global_route/global_route.odb
POWER_REPORT ?= $(RECOVERY)/power_estimate.tsv
POWER_PARASITICS ?= global_route
POWER_SPEF ?=
POWER_MACROS := --macro-mw fakeregfile_32x46=1.271 --macro-mw fakeregfile_64x64=2.118
.PHONY: recovery-power-estimate
recovery-power-estimate: $(MACRO_POWER_VIEWS)
	$(call require,$(POWER_ACTIVITY) $(POWER_DB))
	$(RECOVERY_ENV) THREADS=$(CHECKS_THREADS) INPUT_DB=$(POWER_DB) ACTIVITY=$(POWER_ACTIVITY) SDC=$(GRADE_FUNC_SDC) \
	    PARASITICS=$(POWER_PARASITICS) SPEF=$(POWER_SPEF) MACRO_POWER_VIEWS="$(MACRO_POWER_VIEWS)" REPORT=$(POWER_REPORT) \
	    $(PNR_RUN) flow/report_power_estimate.tcl > $(POWER_REPORT:.tsv=.log) 2>&1 || { tail -20 $(POWER_REPORT:.tsv=.log); exit 1; }
	python3 scripts/power_by_class.py $(POWER_REPORT) $(POWER_MACROS)

# PROJECT CHECKS ON RELEASE 1.3
# Release 1.0's checks on this layout, with the chains as the clock tree stage ordered them.
RECOVERY_CHECKS := $(RECOVERY)/checks
RECOVERY_CHECK_SETTINGS = CHECKS=$(RECOVERY_CHECKS) CHECKS_FLOW=$(RECOVERY) CHECK_RTL="$(GRADE_RTL_FILES)" \
    CHECK_BENCH="$(ECO_BENCH_FILES)" SCAN_NETLIST=$(RECOVERY_FINAL)/$(TOP).v SCAN_REPORT=$(RECOVERY)/cts/scan_chains.rpt \
    XPROP_NETLIST=$(RECOVERY_FINAL)/$(TOP).v
RECOVERY_DB ?= $(RECOVERY)/vt_swap/vt_swap.odb
.PHONY: recovery-checks recovery-check-floorplan recovery-check-hold-cells recovery-check-macro-paths
recovery-checks: recovery-check-floorplan recovery-check-hold-cells recovery-check-macro-paths
	$(MAKE) -k checks $(RECOVERY_CHECK_SETTINGS)

recovery-check-floorplan:
	$(call require,$(RECOVERY)/scan_swap/scan_swap.odb $(RECOVERY_DB))
	$(RECOVERY_ENV) THREADS=$(CHECKS_THREADS) INPUT_DB=$(RECOVERY)/scan_swap/scan_swap.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl
	$(RECOVERY_ENV) THREADS=$(CHECKS_THREADS) INPUT_DB=$(RECOVERY_DB) CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl

# Hold-repair cells by source and sink, against release 1.3's own limit.
HOLD_CELL_LIMIT := 2000
recovery-check-hold-cells:
	$(call require,$(RECOVERY_DB))
	@mkdir -p $(RECOVERY_CHECKS)
	THREADS=$(CHECKS_THREADS) INPUT_DB=$(RECOVERY_DB) HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) REPORT=$(RECOVERY_CHECKS)/hold_cells.rpt \
	    $(PNR_RUN) scripts/count_hold_cells.tcl > $(RECOVERY_CHECKS)/hold_cells.log 2>&1; status=$$?; \
	    cat $(RECOVERY_CHECKS)/hold_cells.rpt 2>/dev/null; grep "^PASS\|^FAIL" $(RECOVERY_CHECKS)/hold_cells.log \
	    || { echo "FAIL hold-cell count gave no verdict"; tail -5 $(RECOVERY_CHECKS)/hold_cells.log; exit 1; }; exit $$status

# Paths to and from the register files keep their margin at SS on the release's sign-off parasitics,
# since power recovery must not spend it (design review, risks).
RECOVERY_MACRO_PATH_SLACK := 65
recovery-check-macro-paths:
	@mkdir -p $(RECOVERY_CHECKS)
	$(MAKE) --no-print-directory macro-paths SIGNOFF_OUT=$(RECOVERY_SIGNOFF) MACRO_PATHS_REPORT=$(RECOVERY_CHECKS)/macro_paths_SS.rpt \
	    MACRO_PATH_MIN_SLACK=$(RECOVERY_MACRO_PATH_SLACK)

# The final netlist, spare flops in the chains, against release 1.1's RTL.
.PHONY: recovery-equivalence recovery-equivalence-final
recovery-equivalence-final: $(RECOVERY_FINAL)/$(TOP).v $(GRADE)/synth/$(TOP).v
	$(EQUIV_RUN) $(RECOVERY)/equiv_final $(RECOVERY_FINAL)/$(TOP).v $(GRADE)/synth/stages $(GRADE_RTL_FILES) \
	    > $(RECOVERY)/equiv_final.log 2>&1 || { tail -5 $(RECOVERY)/equiv_final.log; exit 1; }
	@tail -1 $(RECOVERY)/equiv_final.log

# DROP-IN CHECKS AGAINST RELEASE 1.2
# The grade's checks with release 1.2 as the reference: its M7 straps, and its mean clock insertion
# at the flops as make handoff measured it in run 018 (integration notes, "Release 1.2").
RECOVERY_DROPIN := $(RECOVERY)/dropin
RECOVERY_INSERTION_REFERENCE := SS=217.8 TT=164.9 FF=135.4
RECOVERY_DROPIN_SETTINGS := STRAP_REFERENCE=$(GRADE_FINAL)/$(TOP).def STRAP_LAYOUT=$(RECOVERY_FINAL)/$(TOP).def \
    DROPIN=$(RECOVERY_DROPIN) INSERTION_REFERENCE="$(RECOVERY_INSERTION_REFERENCE)" INSERTION_SIGNOFF=$(RECOVERY_SIGNOFF) \
    INSERTION_LAYOUT=$(RECOVERY_FINAL)/$(TOP).def
.PHONY: recovery-dropin-checks recovery-check-straps recovery-check-insertion recovery-dropin-cases
.NOTPARALLEL: recovery-dropin-checks recovery-dropin-cases
recovery-dropin-checks: recovery-check-straps recovery-check-insertion
recovery-check-straps:
	$(MAKE) --no-print-directory grade-check-straps $(RECOVERY_DROPIN_SETTINGS)
recovery-check-insertion:
	$(MAKE) --no-print-directory grade-check-insertion $(RECOVERY_DROPIN_SETTINGS)

# Release 1.2's layout with a strap moved, and its sign-off netlist with a buffer ahead of the clock
# root, against release 1.2 as the reference; the hold-cell count and the register-file check on
# release 1.2, which holds 4,885 hold cells and keeps under 90 ps on the register files; and the
# spare map of release 1.3 with a spare missing, one without dont_touch, one input on a net that is no
# tie and a spare flop behind a clock gate.
# $(1) fault of tests/cases/spare_fault.tcl, $(2) what the map must say of it, with any character
# where the case's name has an underscore (grep reads it as a pattern)
SPARE_CASES := spare_missing:spare_g05_xor2_0_is_missing spare_touchable:spare_g12_nand2_1_has_lost_dont_touch \
    spare_untied:spare_g20_aoi22_0/B2_is_not_tied_low spare_gated_clock:spare_g30_flop_1/CLK_does_not_reach_clk
define spare_case
	$(RECOVERY_ENV) THREADS=$(CHECKS_THREADS) INPUT_DB=$(RECOVERY_DB) OUTPUT_DB=$(RECOVERY_DROPIN)/cases/$(1).odb FAULT=$(1) \
	    $(PNR_RUN) tests/cases/spare_fault.tcl > $(RECOVERY_DROPIN)/cases/$(1).make.log 2>&1
	$(call check_rejects,$(1),FAIL $(2),$(RECOVERY_ENV) THREADS=$(CHECKS_THREADS) INPUT_DB=$(RECOVERY_DROPIN)/cases/$(1).odb \
	    MAP=$(RECOVERY_DROPIN)/cases/$(1).csv $(PNR_RUN) flow/write_spare_map.tcl)

endef
recovery-dropin-cases: CHECKS = $(RECOVERY_DROPIN)
recovery-dropin-cases:
	$(MAKE) --no-print-directory grade-dropin-cases $(RECOVERY_DROPIN_SETTINGS) DROPIN_CASE_SIGNOFF=build/signoff/$(TOP)_900 \
	    DROPIN_CASE_LAYOUT=$(GRADE_FINAL)/$(TOP).def DROPIN_CASE_SDC=$(GRADE_FUNC_SDC)
	$(call check_rejects,hold_cells_release_1.2,FAIL hold cells .* over the limit $(HOLD_CELL_LIMIT),\
	    THREADS=$(CHECKS_THREADS) INPUT_DB=$(GRADE)/detail_route/detail_route.odb HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) \
	    REPORT=$(RECOVERY_DROPIN)/cases/hold_cells_release_1.2.rpt $(PNR_RUN) scripts/count_hold_cells.tcl)
	$(foreach case,$(SPARE_CASES),$(call spare_case,$(firstword $(subst :, ,$(case))),$(subst _,.,$(lastword $(subst :, ,$(case))))))
	$(call check_rejects,macro_paths_under_90,FAIL register-file,\
	    $(MAKE) --no-print-directory macro-paths SIGNOFF_OUT=build/signoff/$(TOP)_900 \
	    MACRO_PATHS_REPORT=$(RECOVERY_DROPIN)/cases/macro_paths_SS.rpt MACRO_PATH_MIN_SLACK=90)

# CHECKS IN CI
# Release 1.3's flow through the spare cells stands in CI for the grade's: its logs, constraint and
# supply checks, early sign-off, floorplan and scan targets, and the proof that its placed netlist,
# with the chains and the spare cells, equals release 1.1's RTL. The spare flops join the chains only
# in the clock tree stage, so the chains are checked on the placement before the spares.
RECOVERY_PLACED_DB := $(RECOVERY)/spares/spares.odb
.PHONY: recovery-ci-flow recovery-ci-early recovery-ci-floorplan
recovery-ci-flow: check-stack check-stack-kit $(RECOVERY_PLACED_DB)
	$(LOG_CHECK) $(foreach stage,floorplan pdn global_place spares,$(RECOVERY)/$(stage)/$(stage).log)
	$(RECOVERY_ENV) SDC=$(GRADE_FUNC_SDC) INPUT_DB=$(RECOVERY_PLACED_DB) $(PNR_RUN) scripts/check_placed.tcl \
	    > $(RECOVERY)/check_placed.log 2>&1 || { grep FAIL $(RECOVERY)/check_placed.log; exit 1; }
	@grep PASS $(RECOVERY)/check_placed.log
recovery-equivalence: $(RECOVERY_PLACED_DB)
	$(EQUIV_RUN) $(RECOVERY)/equiv $(RECOVERY)/spares/spares.v $(GRADE)/synth/stages $(GRADE_RTL_FILES) \
	    > $(RECOVERY)/equiv.log 2>&1 || { tail -5 $(RECOVERY)/equiv.log; exit 1; }
	@tail -1 $(RECOVERY)/equiv.log
recovery-ci-early: $(RECOVERY_PLACED_DB) $(MACRO_POWER_VIEWS)
	signoff run signoff/$(TOP)_900_recovery.toml --early $(RECOVERY)/spares/spares.def -j $(THREADS)
recovery-ci-floorplan: $(RECOVERY_PLACED_DB)
	$(RECOVERY_ENV) INPUT_DB=$(RECOVERY)/scan_swap/scan_swap.odb CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(RECOVERY)/check_floorplan.log 2>&1 || { grep FAIL $(RECOVERY)/check_floorplan.log; exit 1; }
	$(RECOVERY_ENV) INPUT_DB=$(RECOVERY)/global_place/global_place.odb CHECK_STAGE=placed $(PNR_RUN) scripts/check_floorplan.tcl \
	    >> $(RECOVERY)/check_floorplan.log 2>&1 || { grep FAIL $(RECOVERY)/check_floorplan.log; exit 1; }
	@grep "PASS\|^utilization\|^scan" $(RECOVERY)/check_floorplan.log
	$(RECOVERY_ENV) INPUT_DB=$(RECOVERY_PLACED_DB) $(PNR_RUN) scripts/check_vt_share.tcl > $(RECOVERY)/check_vt_share.log 2>&1 \
	    || { grep FAIL $(RECOVERY)/check_vt_share.log; exit 1; }
	@grep "PASS\|^cells" $(RECOVERY)/check_vt_share.log

# HAND-OFF OF RELEASE 1.3
# make handoff builds release 1.3's views from its routed database, with the grade's constraints,
# and the spare map. Release 1.2's abstract is built beside them, and the pins of the two must be equal.
ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_DB ?= $(RECOVERY)/vt_swap/vt_swap.odb
HANDOFF_GDS ?= $(RECOVERY_FINAL)/$(TOP).gds
HANDOFF_NETLIST ?= $(RECOVERY_FINAL)/$(TOP).v
HANDOFF_DEF ?= $(RECOVERY_FINAL)/$(TOP).def
HANDOFF_PDN_REPORT ?= $(RECOVERY)/pdn/pdn.rpt
HANDOFF_SIGNOFF_REPORT ?= $(RECOVERY_SIGNOFF)/report.json
HANDOFF_SCAN_REPORT ?= $(RECOVERY)/cts/scan_chains.rpt
HANDOFF_FUNC_SDC ?= $(GRADE_FUNC_SDC)
HANDOFF_SDC_FILES ?= $(GRADE_SDC_FILES)
HANDOFF_PIN_REFERENCE := build/handoff_1.2
HANDOFF_PIN_REFERENCE_SETTINGS := HANDOFF_RELEASE=1.2
HANDOFF_EXTRA_VIEWS := build/handoff/spares/spare_map.csv
build/handoff/spares/spare_map.csv: $(RECOVERY_FINAL)/spare_map.csv
	@mkdir -p $(@D)
	cp $< $@
endif
