# HAND-OFF VIEWS
# Every view comes from the routed database that the final DEF and netlist are written from.
# Another database, such as an ECO's, can be named on make's command line with its GDS, DEF and
# netlist.
HANDOFF := build/handoff
HANDOFF_DB ?= $(BUILD)/detail_route/detail_route.odb
HANDOFF_GDS ?= $(BUILD)/final/$(TOP).gds
HANDOFF_NETLIST ?= $(BUILD)/final/$(TOP).v
HANDOFF_PDN_REPORT ?= $(BUILD)/pdn/pdn.rpt
HANDOFF_SCAN_REPORT ?= $(BUILD)/scan_stitch/scan_chains.rpt
HANDOFF_DEF ?= $(BUILD)/final/$(TOP).def
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
HANDOFF_FUNC_SDC ?= constraints/rename_unit_func.sdc
HANDOFF_SDC_FILES ?= $(SDC_FILES)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_RUN = THREADS=$(HANDOFF_THREADS) TOP=$(TOP) HANDOFF_DIR=$(HANDOFF)

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(addprefix $(HANDOFF)/sdc/,$(notdir $(HANDOFF_SDC_FILES)))
HANDOFF_STANDALONE_SDCS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_STACK := $(HANDOFF)/stack/make_stack.tcl $(addprefix $(HANDOFF)/stack/,$(notdir $(STACK_FILES)))
HANDOFF_VIEWS := $(HANDOFF)/gds/$(TOP).gds $(HANDOFF)/netlist/$(TOP).v $(HANDOFF)/lef/$(TOP).lef \
                 $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_STANDALONE_SDCS) $(HANDOFF_STACK) \
                 $(HANDOFF)/scan/scan_chains.rpt $(HANDOFF_EXTRA_VIEWS)
HANDOFF_CHECKS := $(HANDOFF)/check/lef.log \
                  $(foreach check,timing boundary shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check/$(check)_$(corner).log))

.PHONY: handoff handoff-cases
# One session at a time, each on at most HANDOFF_THREADS threads.
.NOTPARALLEL: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF)/layers.rpt $(HANDOFF_CHECKS) $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/layers.rpt
	@grep -h "^PASS\|^func at\|^pins on\|^fill bus" $(HANDOFF_CHECKS)
	@for log in $(foreach check,boundary shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check/$(check)_$(corner).log)); do \
	    echo "$$log, slack in ps"; grep "^group \|^west_\|^east_\|^fill_\|^ports " $$log; done
	@cat $(addprefix $(HANDOFF)/clock_,$(addsuffix .rpt,$(HANDOFF_CORNERS))) | grep "^corner\|^flops\|^macros"

# COPIES
$(HANDOFF)/gds/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/netlist/$(TOP).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/stack/make_stack.tcl: scripts/make_stack.tcl
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/stack/%: $(BUILD)/stack/%
	@mkdir -p $(@D)
	cp $< $@

# The chain report is written with the chains, at the stage that stitched them last.
$(HANDOFF)/scan/scan_chains.rpt: $(HANDOFF_DB) $(HANDOFF_SCAN_REPORT)
	@mkdir -p $(@D)
	cp $(HANDOFF_SCAN_REPORT) $@

# ABSTRACT
$(HANDOFF)/lef/$(TOP).lef: $(HANDOFF_DB) flow/handoff_abstract.tcl flow/settings.tcl $(STACK_FILES)
	@mkdir -p $(@D) $(HANDOFF)/log
	INPUT_DB=$(HANDOFF_DB) ABSTRACT=$@ $(HANDOFF_RUN) $(PNR_RUN) flow/handoff_abstract.tcl \
	    > $(HANDOFF)/log/abstract.log 2>&1 || { tail -20 $(HANDOFF)/log/abstract.log; exit 1; }

# PARASITICS
# One extraction from the final DEF serves every corner, since the kit's rules hold one process model.
# OpenROAD stands in for the layout tool here, whose extraction gave 16% more net capacitance than sign-off's.
$(HANDOFF_SPEFS) &: $(HANDOFF_DEF) flow/handoff_extract.tcl flow/via_resistance.tcl flow/settings.tcl $(STACK_FILES)
	@mkdir -p $(HANDOFF)/spef $(HANDOFF)/log
	DEF=$(HANDOFF_DEF) SPEF=$(HANDOFF)/spef/$(TOP).spef.new $(HANDOFF_RUN) openroad -exit flow/handoff_extract.tcl \
	    > $(HANDOFF)/log/extract.log 2>&1 || { tail -20 $(HANDOFF)/log/extract.log; exit 1; }
	for spef in $(HANDOFF_SPEFS); do cp $(HANDOFF)/spef/$(TOP).spef.new $$spef; done
	rm $(HANDOFF)/spef/$(TOP).spef.new

# TIMING MODELS
# The models are written from the functional constraints without set_driving_cell, whose delay
# the model would count into every arc.
HANDOFF_MODEL_SDC := $(HANDOFF)/model/$(TOP)_func.sdc
$(HANDOFF_MODEL_SDC): $(HANDOFF_FUNC_SDC) constraints/environment.sdc
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' constraints/environment.sdc > $(@D)/environment.sdc
	sed 's|constraints/environment.sdc|$(@D)/environment.sdc|' $(HANDOFF_FUNC_SDC) > $@
	@! grep -q set_driving_cell $@ $(@D)/environment.sdc
	@grep -q '^source $(@D)/environment.sdc' $@

$(HANDOFF)/lib/$(TOP)_%.lib $(HANDOFF)/clock_%.rpt: $(HANDOFF)/spef/$(TOP)_%.spef \
        $(HANDOFF_DB) $(HANDOFF_MODEL_SDC) $(HANDOFF_SDC_FILES) flow/handoff_timing.tcl flow/settings.tcl $(PNR_HOOKS) $(STACK_FILES)
	@mkdir -p $(HANDOFF)/log
	CORNER=$* INPUT_DB=$(HANDOFF_DB) SPEF=$< MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	    $(HANDOFF_RUN) $(PNR_RUN) flow/handoff_timing.tcl \
	    > $(HANDOFF)/log/timing_$*.log 2>&1 || { tail -20 $(HANDOFF)/log/timing_$*.log; exit 1; }

# STAND-ALONE CONSTRAINTS
# Port delays as numbers read from this corner's clock tree in place of the sign-off command's
# helper, written in the timer that reads them back, one session for each mode and corner.
HANDOFF_CONSTRAINTS = CORNER=$* SPEF=$(HANDOFF)/spef/$(TOP)_$*.spef LIBRARIES=$(HANDOFF)/lib/$(TOP)_$*.libraries \
    NETLIST=$(HANDOFF)/netlist/$(TOP).v STANDALONE_SDC=$@ $(HANDOFF_RUN) openroad -no_init -exit flow/handoff_constraints.tcl
$(HANDOFF)/sdc/$(TOP)_func_%.sdc: $(HANDOFF)/spef/$(TOP)_%.spef $(HANDOFF)/lib/$(TOP)_%.lib $(HANDOFF)/netlist/$(TOP).v \
        $(HANDOFF_SDC_FILES) flow/handoff_constraints.tcl flow/handoff_standalone.tcl
	@mkdir -p $(HANDOFF)/log
	MODE_SDC=$(HANDOFF_FUNC_SDC) $(HANDOFF_CONSTRAINTS) > $(HANDOFF)/log/func_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/log/func_$*.log; exit 1; }
$(HANDOFF)/sdc/$(TOP)_shift_%.sdc: $(HANDOFF)/spef/$(TOP)_%.spef $(HANDOFF)/lib/$(TOP)_%.lib $(HANDOFF)/netlist/$(TOP).v \
        $(HANDOFF_SDC_FILES) flow/handoff_constraints.tcl flow/handoff_standalone.tcl
	@mkdir -p $(HANDOFF)/log
	MODE_SDC=constraints/rename_unit_shift.sdc $(HANDOFF_CONSTRAINTS) > $(HANDOFF)/log/shift_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/log/shift_$*.log; exit 1; }

# REMOVED LAYERS AND STRAP SHARE
$(HANDOFF)/layers.rpt: $(HANDOFF)/gds/$(TOP).gds $(HANDOFF_PDN_REPORT) scripts/check_gds_layers.py
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $< --technology $(KIT_LAYER_MAP) --removed $(REMOVED_LAYERS) \
	    --kept M7 --pdn-report $(HANDOFF_PDN_REPORT) --strap-layers M6 M7 --strap-limit $(STRAP_LIMIT) --report $@.new
	mv $@.new $@

# READ BACK
# A log is kept only when its check passed, so that a failed check runs again.
$(HANDOFF)/check/lef.log: $(HANDOFF)/lef/$(TOP).lef $(HANDOFF)/netlist/$(TOP).v flow/handoff_check_lef.tcl
	@mkdir -p $(@D)
	ABSTRACT=$< NETLIST=$(HANDOFF)/netlist/$(TOP).v REMOVED_LAYERS="$(REMOVED_LAYERS)" $(HANDOFF_RUN) \
	    openroad -exit flow/handoff_check_lef.tcl > $@.new 2>&1 || { grep FAIL $@.new || tail -20 $@.new; exit 1; }
	mv $@.new $@
$(HANDOFF)/check/timing_%.log: $(HANDOFF)/lib/$(TOP)_%.lib $(HANDOFF)/spef/$(TOP)_%.spef $(HANDOFF)/netlist/$(TOP).v \
        flow/handoff_check_timing.tcl flow/handoff_boundary.tcl $(HANDOFF_SDC_FILES)
	@mkdir -p $(@D)
	CORNER=$* MODEL=$< LIBRARIES=$(HANDOFF)/lib/$(TOP)_$*.libraries SPEF=$(HANDOFF)/spef/$(TOP)_$*.spef \
	    NETLIST=$(HANDOFF)/netlist/$(TOP).v SDC=$(HANDOFF_FUNC_SDC) $(HANDOFF_RUN) \
	    openroad -no_init -exit flow/handoff_check_timing.tcl > $@.new 2>&1 || { grep FAIL $@.new || tail -20 $@.new; exit 1; }
	mv $@.new $@

# The model with the stand-alone constraints must give each port's slack and the port groups' slack
# of the flat timing above, which the timing log holds, and the groups' slack of a whole sign-off
# run where one was made of this layout.
HANDOFF_BOUNDARY_CHECK = SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) SIGNOFF_DEF=$(HANDOFF_DEF) \
    SIGNOFF_DEF_HASH=$$(sha256sum < $(HANDOFF_DEF) | cut -d' ' -f1) $(HANDOFF_RUN) sta -no_init -exit flow/handoff_check_boundary.tcl
$(HANDOFF)/check/boundary_%.log: $(HANDOFF)/lib/$(TOP)_%.lib $(HANDOFF)/sdc/$(TOP)_func_%.sdc $(HANDOFF)/check/timing_%.log \
        $(HANDOFF)/netlist/$(TOP).v flow/handoff_check_boundary.tcl flow/handoff_boundary.tcl $(wildcard $(HANDOFF_SIGNOFF_REPORT))
	@mkdir -p $(@D)
	CORNER=$* MODEL=$< STANDALONE_SDC=$(HANDOFF)/sdc/$(TOP)_func_$*.sdc FLAT_LOG=$(HANDOFF)/check/timing_$*.log \
	    LIBRARIES=$(HANDOFF)/lib/$(TOP)_$*.libraries NETLIST=$(HANDOFF)/netlist/$(TOP).v WRAPPER=$(@D)/boundary_$*.v \
	    $(HANDOFF_BOUNDARY_CHECK) > $@.new 2>&1 || { grep FAIL $@.new || tail -20 $@.new; exit 1; }
	mv $@.new $@

# In mode shift there is no model, so the flat netlist is timed with both constraints in turn.
HANDOFF_SHIFT_CHECK = SDC=constraints/rename_unit_shift.sdc $(HANDOFF_RUN) openroad -no_init -exit flow/handoff_check_shift.tcl
$(HANDOFF)/check/shift_%.log: $(HANDOFF)/sdc/$(TOP)_shift_%.sdc $(HANDOFF)/lib/$(TOP)_%.lib $(HANDOFF)/spef/$(TOP)_%.spef \
        $(HANDOFF)/netlist/$(TOP).v flow/handoff_check_shift.tcl flow/handoff_boundary.tcl $(HANDOFF_SDC_FILES)
	@mkdir -p $(@D)
	CORNER=$* STANDALONE_SDC=$< LIBRARIES=$(HANDOFF)/lib/$(TOP)_$*.libraries SPEF=$(HANDOFF)/spef/$(TOP)_$*.spef \
	    NETLIST=$(HANDOFF)/netlist/$(TOP).v $(HANDOFF_SHIFT_CHECK) > $@.new 2>&1 || { grep FAIL $@.new || tail -20 $@.new; exit 1; }
	mv $@.new $@

# PINS AGAINST THE RELEASE BEFORE
# A later release keeps the pins of the one before it. Its abstract is built in a folder of its own.
ifdef HANDOFF_PIN_REFERENCE
.PHONY: handoff-pins
handoff: handoff-pins
handoff-pins: $(HANDOFF)/lef/$(TOP).lef scripts/compare_lef_pins.py
	$(MAKE) $(HANDOFF_PIN_REFERENCE)/lef/$(TOP).lef HANDOFF=$(HANDOFF_PIN_REFERENCE) $(HANDOFF_PIN_REFERENCE_SETTINGS)
	python3 scripts/compare_lef_pins.py $(HANDOFF_PIN_REFERENCE)/lef/$(TOP).lef $(HANDOFF)/lef/$(TOP).lef
endif

# MANIFEST
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF)/layers.rpt
	{ echo "commit $$(git describe --always --dirty)"; \
	  echo "database $(HANDOFF_DB) $$(sha256sum < $(HANDOFF_DB) | cut -c1-16)"; \
	  echo "layout $(HANDOFF_DEF) $$(sha256sum < $(HANDOFF_DEF) | cut -c1-16)"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)); } > $@

# BAD INPUTS
# Each read-back check must reject a view with a fault in it, for the reason given:
# $(1) case, $(2) text that the log must hold, $(3) command.
HANDOFF_CASES := $(HANDOFF)/cases
define handoff_rejects
	@mkdir -p $(HANDOFF_CASES)
	@if ( $(3) ) > $(HANDOFF_CASES)/$(1).log 2>&1; then echo "FAIL the check accepts $(1)"; exit 1; \
	elif ! grep -q '$(2)' $(HANDOFF_CASES)/$(1).log; then echo "FAIL $(1) failed without '$(2)'"; exit 1; \
	else echo "PASS $(1) rejected: `grep -m1 '$(2)' $(HANDOFF_CASES)/$(1).log`"; fi
endef
HANDOFF_LEF_CHECK = NETLIST=$(HANDOFF)/netlist/$(TOP).v REMOVED_LAYERS="$(REMOVED_LAYERS)" $(HANDOFF_RUN) \
                    openroad -exit flow/handoff_check_lef.tcl
HANDOFF_FF_CHECK = CORNER=FF LIBRARIES=$(HANDOFF)/lib/$(TOP)_FF.libraries NETLIST=$(HANDOFF)/netlist/$(TOP).v \
                   SDC=$(HANDOFF_FUNC_SDC) $(HANDOFF_RUN) openroad -no_init -exit flow/handoff_check_timing.tcl

handoff-cases: $(HANDOFF)/lef/$(TOP).lef $(HANDOFF)/lib/$(TOP)_FF.lib $(HANDOFF)/spef/$(TOP)_FF.spef $(HANDOFF)/netlist/$(TOP).v \
        $(HANDOFF)/sdc/$(TOP)_func_FF.sdc $(HANDOFF)/sdc/$(TOP)_shift_FF.sdc $(HANDOFF)/check/timing_FF.log
	@mkdir -p $(HANDOFF_CASES)
	sed '0,/LAYER M7 ;/s//LAYER M8 ;/' $(HANDOFF)/lef/$(TOP).lef > $(HANDOFF_CASES)/removed_layer.lef
	$(call handoff_rejects,removed_layer,FAIL .* names removed layer M8,ABSTRACT=$(HANDOFF_CASES)/removed_layer.lef $(HANDOFF_LEF_CHECK))
	awk '/PIN decode_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 20; $$4 += 20; pin = 0 } { print }' \
	    $(HANDOFF)/lef/$(TOP).lef > $(HANDOFF_CASES)/pin_off_edge.lef
	$(call handoff_rejects,pin_off_edge,FAIL pin decode_valid is not on the west edge,ABSTRACT=$(HANDOFF_CASES)/pin_off_edge.lef $(HANDOFF_LEF_CHECK))
	awk '/PIN fill_out\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.064; $$4 += 0.064; pin = 0 } { print }' \
	    $(HANDOFF)/lef/$(TOP).lef > $(HANDOFF_CASES)/fill_bit_moved.lef
	$(call handoff_rejects,fill_bit_moved,FAIL fill bit 0 enters at x,ABSTRACT=$(HANDOFF_CASES)/fill_bit_moved.lef $(HANDOFF_LEF_CHECK))
	sed 's/pin("commit_valid")/pin("commit_valid_renamed")/' $(HANDOFF)/lib/$(TOP)_FF.lib > $(HANDOFF_CASES)/pin_renamed.lib
	$(call handoff_rejects,pin_renamed,FAIL port commit_valid has no pin in the model,\
	    MODEL=$(HANDOFF_CASES)/pin_renamed.lib SPEF=$(HANDOFF)/spef/$(TOP)_FF.spef $(HANDOFF_FF_CHECK))
	awk '/^\*D_NET \*1 / { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' $(HANDOFF)/spef/$(TOP)_FF.spef \
	    > $(HANDOFF_CASES)/net_missing.spef
	$(call handoff_rejects,net_missing,has no parasitics,\
	    MODEL=$(HANDOFF)/lib/$(TOP)_FF.lib SPEF=$(HANDOFF_CASES)/net_missing.spef $(HANDOFF_FF_CHECK))
	$(call handoff_rejects,model_net_missing,has no parasitics,\
	    CORNER=FF INPUT_DB=$(HANDOFF_DB) SPEF=$(HANDOFF_CASES)/net_missing.spef MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	    $(HANDOFF_RUN) HANDOFF_DIR=$(HANDOFF_CASES) $(PNR_RUN) flow/handoff_timing.tcl)
	awk '/^set_input_delay .* -max .*fill_in/ { $$5 += 20 } { print }' $(HANDOFF)/sdc/$(TOP)_func_FF.sdc \
	    > $(HANDOFF_CASES)/delay_changed.sdc
	! cmp -s $(HANDOFF)/sdc/$(TOP)_func_FF.sdc $(HANDOFF_CASES)/delay_changed.sdc
	$(call handoff_rejects,delay_changed,FAIL fill_in setup slack,\
	    CORNER=FF MODEL=$(HANDOFF)/lib/$(TOP)_FF.lib STANDALONE_SDC=$(HANDOFF_CASES)/delay_changed.sdc \
	    FLAT_LOG=$(HANDOFF)/check/timing_FF.log LIBRARIES=$(HANDOFF)/lib/$(TOP)_FF.libraries \
	    NETLIST=$(HANDOFF)/netlist/$(TOP).v WRAPPER=$(HANDOFF_CASES)/boundary.v $(HANDOFF_BOUNDARY_CHECK))
	awk '/pin\("decode_dst_fp\[1\]"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	    setup && /"/ { split($$0, part, "\""); count = split(part[2], value, ","); row = value[1] - 8; \
	        for (i = 2; i <= count; i++) row = row "," value[i] - 8; $$0 = part[1] "\"" row "\"" part[3] } \
	    setup && /^      }$$/ { pin = 0; setup = 0 } { print }' $(HANDOFF)/lib/$(TOP)_FF.lib > $(HANDOFF_CASES)/port_optimistic.lib
	! cmp -s $(HANDOFF)/lib/$(TOP)_FF.lib $(HANDOFF_CASES)/port_optimistic.lib
	$(call handoff_rejects,port_optimistic,FAIL port decode_dst_fp.1. setup slack,\
	    CORNER=FF MODEL=$(HANDOFF_CASES)/port_optimistic.lib STANDALONE_SDC=$(HANDOFF)/sdc/$(TOP)_func_FF.sdc \
	    FLAT_LOG=$(HANDOFF)/check/timing_FF.log LIBRARIES=$(HANDOFF)/lib/$(TOP)_FF.libraries \
	    NETLIST=$(HANDOFF)/netlist/$(TOP).v WRAPPER=$(HANDOFF_CASES)/boundary.v $(HANDOFF_BOUNDARY_CHECK))
	awk '/^set_output_delay .* -max / { $$5 += 20 } { print }' $(HANDOFF)/sdc/$(TOP)_shift_FF.sdc \
	    > $(HANDOFF_CASES)/shift_delay_changed.sdc
	! cmp -s $(HANDOFF)/sdc/$(TOP)_shift_FF.sdc $(HANDOFF_CASES)/shift_delay_changed.sdc
	$(call handoff_rejects,shift_delay_changed,FAIL west_out setup slack,\
	    CORNER=FF STANDALONE_SDC=$(HANDOFF_CASES)/shift_delay_changed.sdc LIBRARIES=$(HANDOFF)/lib/$(TOP)_FF.libraries \
	    SPEF=$(HANDOFF)/spef/$(TOP)_FF.spef NETLIST=$(HANDOFF)/netlist/$(TOP).v $(HANDOFF_SHIFT_CHECK))
