# RELEASE 1.1
# The change of release 1.1 is an ECO on the routed database of release 1.0. Its RTL and testbench
# are those of 1.0 with the patch below applied to a copy, so the files of 1.0 stay as they are.
ECO := build/eco
ECO_PATCH := eco/release_1.1.patch
ECO_DESIGN := eco/design.json
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: eco-source eco-synth
$(ECO)/stamps/source: $(ECO_PATCH) $(RTL_FILES) $(BENCH_SOURCES) FORCE
	$(stamp)
$(ECO_RTL_FILES) $(ECO_BENCH_FILES) &: $(ECO)/stamps/source
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb $(ECO)/src/
	patch -p1 -s -d $(ECO)/src < $(ECO_PATCH)
eco-source: $(ECO_RTL_FILES) $(ECO_BENCH_FILES)

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.0. Its netlist is what the ECO's cones are taken from,
# and what the ECO's layout is proved equal to.
$(ECO)/stamps/synth: $(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(stamp)
$(ECO)/synth/$(TOP).v: $(ECO)/stamps/synth
	@mkdir -p $(@D)
	LIB_DIR=$(PLATFORM_DIR)/lib/NLDM SYNTH_VTS="$(FLOW_VTS)" RTL_FILES="$(ECO_RTL_FILES)" \
	    SDC_FUNC=constraints/rename_unit_func.sdc NETLIST=$@ REPORTS=$(@D) \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@head -4 $(@D)/cells.rpt | tail -1
eco-synth: $(ECO)/synth/$(TOP).v

# CHECKS IN CI
# What of the ECO runs without a routed database: the lock, the patched design and testbench with
# mutants and coverage, and a proof that the patched RTL's synthesis equals that RTL.
.PHONY: ci-eco-function eco-equivalence eco-equivalence-final
ci-eco-function: $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(MACRO_POWER_VIEWS)
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/ci/eco_function
eco-equivalence: $(ECO)/synth/$(TOP).v
	SCAN_CHAINS=none $(EQUIV_RUN) $(ECO)/equiv $(ECO)/synth/$(TOP).v $(ECO)/synth/stages $(ECO_RTL_FILES) \
	    > $(ECO)/equiv.log 2>&1 || { tail -5 $(ECO)/equiv.log; exit 1; }
	@tail -1 $(ECO)/equiv.log

# PROJECT CHECKS ON THE ECO
# The checks of release 1.0, on the ECO's layout and the patched RTL and testbench. The outline,
# grid and floorplan stages are 1.0's own. Utilization is held to 1.0's final figure plus the
# share that the ECO's ceiling of added cells may take.
ECO_DB ?= $(ECO)/route/route.odb
ECO_SCAN_REPORT ?= $(ECO)/place/scan_chains.rpt
ECO_UTILIZATION_TOLERANCE := 0.5
ECO_CHECKS := $(ECO)/checks
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CHECKS_FLOW=$(ECO) CHECK_RTL="$(ECO_RTL_FILES)" CHECK_BENCH="$(ECO_BENCH_FILES)" \
    VT_DESIGN=$(ECO)/final/$(TOP).v MACRO_DEF=$(ECO)/final/$(TOP).def GDS_FILE=$(ECO)/final/$(TOP).gds \
    PDN_REPORT=$(BUILD)/pdn/pdn.rpt SCAN_NETLIST=$(ECO)/final/$(TOP).v SCAN_REPORT=$(ECO_SCAN_REPORT) \
    XPROP_NETLIST=$(ECO)/final/$(TOP).v
.PHONY: eco-checks eco-check-utilization eco-check-floorplan eco-check-patch eco-check-directed
eco-checks: eco-check-utilization eco-check-floorplan
	$(MAKE) -k check-vt-mix check-macros check-gds check-bench check-scan-shift check-xprop check-xprop-netlist $(ECO_CHECK_SETTINGS)

# The directed bench on the patched RTL and model, which releases 1.2 and 1.3 share.
eco-check-directed: $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
	$(MAKE) check-directed $(ECO_CHECK_SETTINGS)

eco-check-utilization:
	$(call require,$(FINAL)/$(TOP).def $(ECO)/final/$(TOP).def)
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/check_utilization.py --def $(FINAL)/$(TOP).def --lef $(CHECK_LEFS) --target 50 --tolerance 50 \
	    > $(ECO_CHECKS)/utilization_1.0.log 2>&1 || { cat $(ECO_CHECKS)/utilization_1.0.log; exit 1; }
	release=$$(sed -n 's/^utilization \([0-9.]*\)%.*/\1/p' $(ECO_CHECKS)/utilization_1.0.log); \
	    test -n "$$release" || { cat $(ECO_CHECKS)/utilization_1.0.log; echo "FAIL no utilization of release 1.0"; exit 1; }; \
	    echo "release 1.0 final utilization $$release%"; \
	    python3 scripts/check_utilization.py --def $(ECO)/final/$(TOP).def --lef $(CHECK_LEFS) \
	        --target $$(python3 -c "print($$release + $(ECO_UTILIZATION_TOLERANCE) / 2)") --tolerance $$(python3 -c "print($(ECO_UTILIZATION_TOLERANCE) / 2)")

# The ECO's 64 flops join the nearest chains rather than balancing them across the die, so the
# chains may differ by 8 flops, 1.4% of a chain's shift time (plan, section "Release 1.1").
ECO_CHAIN_SPREAD := 8
eco-check-floorplan:
	$(call require,$(ECO_DB))
	THREADS=$(CHECKS_THREADS) INPUT_DB=$(ECO_DB) CHECK_STAGE=placed CHAIN_SPREAD=$(ECO_CHAIN_SPREAD) \
	    $(PNR_RUN) scripts/check_floorplan.tcl

# The ECO's final netlist against the patched RTL.
eco-equivalence-final: $(ECO)/final/$(TOP).v $(ECO)/synth/$(TOP).v
	$(EQUIV_RUN) $(ECO)/equiv_final $(ECO)/final/$(TOP).v $(ECO)/synth/stages $(ECO_RTL_FILES) \
	    > $(ECO)/equiv_final.log 2>&1 || { tail -5 $(ECO)/equiv_final.log; exit 1; }
	@tail -1 $(ECO)/equiv_final.log
include eco/flow.mk

# HAND-OFF OF RELEASE 1.1
# make handoff HANDOFF_RELEASE=1.1 builds the views of release 1.1 from the ECO's routed database.
# Release 1.0's abstract is built beside them, and the pins of the two must be equal.
ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_DB ?= $(ECO)/route/route.odb
HANDOFF_GDS ?= $(ECO_FINAL)/$(TOP).gds
HANDOFF_NETLIST ?= $(ECO_FINAL)/$(TOP).v
HANDOFF_DEF ?= $(ECO_FINAL)/$(TOP).def
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(TOP)_eco/report.json
HANDOFF_SCAN_REPORT ?= $(ECO_SCAN_REPORT)
HANDOFF_PIN_REFERENCE := build/handoff_1.0
HANDOFF_PIN_REFERENCE_SETTINGS := HANDOFF_RELEASE=1.0 HANDOFF_DB=$(BUILD)/detail_route/detail_route.odb
endif

# The written patch applied to release 1.0's netlist must give the patched synthesis.
eco-check-patch:
	$(call require,$(ECO_PATCH_TCL) $(FINAL)/$(TOP).v $(ECO)/synth/$(TOP).v)
	python3 eco/netlist_patch.py --old $(FINAL)/$(TOP).v --new $(ECO)/synth/$(TOP).v \
	    --liberty-dir $(PLATFORM_DIR)/lib/NLDM --vts $(FLOW_VTS) --out $(ECO_PATCH_TCL) --check-only
