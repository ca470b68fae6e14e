# DROP-IN CHECKS
# The grade takes release 1.1's place in the chip: the package lands on the same M7 straps, and
# the top's tree is balanced to the same insertion delay. Every input can be named on make's
# command line, so that the checks run on any layout.
DROPIN ?= $(GRADE)/dropin
.PHONY: grade-dropin-checks grade-check-straps grade-check-insertion grade-dropin-cases
.NOTPARALLEL: grade-dropin-checks grade-dropin-cases
grade-dropin-checks: grade-check-straps grade-check-insertion

# M7 SUPPLY STRAPS
# Release 1.1's final DEF is made by make eco-final.
STRAP_REFERENCE ?= $(ECO_FINAL)/$(TOP).def
STRAP_LAYOUT ?= $(GRADE_FINAL)/$(TOP).def
STRAP_LAYER := M7
STRAP_NETS := VDD VSS
grade-check-straps:
	$(call require,$(STRAP_REFERENCE) $(STRAP_LAYOUT))
	python3 scripts/check_straps.py --reference $(STRAP_REFERENCE) --layout $(STRAP_LAYOUT) \
	    --layer $(STRAP_LAYER) --nets $(STRAP_NETS)

# CLOCK INSERTION
# Release 1.1's mean arrival at the flops in ps, as make handoff measured it on the ECO's layout
# in run 016 (integration notes, "Clock").
INSERTION_REFERENCE := SS=219.9 TT=165.5 FF=135.4
INSERTION_TOLERANCE := 10
INSERTION_CORNERS := $(foreach entry,$(INSERTION_REFERENCE),$(firstword $(subst =, ,$(entry))))

# The netlist and parasitics are the grade's sign-off run's, whose extraction is the one that the
# hand-off makes (one for every corner). The run's layout script must name this layout, and its
# report must give the layout's present hash, so that a layout routed again after sign-off
# is not judged by its old figures. A layout path is relative to the project, as sign-off gives it.
INSERTION_SIGNOFF ?= build/signoff/$(TOP)_900
INSERTION_LAYOUT ?= $(GRADE_FINAL)/$(TOP).def
INSERTION_NETLIST ?= $(INSERTION_SIGNOFF)/layout/final.v
INSERTION_PARASITICS ?= $(INSERTION_SIGNOFF)/parasitics
INSERTION_SDC ?= $(GRADE_FUNC_SDC)

# As in the hand-off's figures, the clock port has no driving cell, since the top's tree drives it.
grade-check-insertion:
	$(call require,$(INSERTION_LAYOUT) $(INSERTION_SIGNOFF)/report.json $(INSERTION_SIGNOFF)/layout/export.tcl \
	    $(INSERTION_NETLIST) $(INSERTION_SDC) $(foreach corner,$(INSERTION_CORNERS),$(INSERTION_PARASITICS)/$(corner).spef))
	@grep -q '^set ::so::def ".*/$(INSERTION_LAYOUT)"$$' $(INSERTION_SIGNOFF)/layout/export.tcl \
	    && grep -qF "\"$(INSERTION_LAYOUT)\": \"$$(sha256sum < $(INSERTION_LAYOUT) | cut -d' ' -f1)\"" $(INSERTION_SIGNOFF)/report.json \
	    || { echo "FAIL sign-off run $(INSERTION_SIGNOFF) is not of $(INSERTION_LAYOUT) as it stands"; exit 1; }
	@mkdir -p $(DROPIN)
	sed '/^\s*set_driving_cell/d' constraints/environment.sdc > $(DROPIN)/environment.sdc
	sed 's|constraints/environment.sdc|$(DROPIN)/environment.sdc|' $(INSERTION_SDC) > $(DROPIN)/func.sdc
	@grep -q '^source $(DROPIN)/environment.sdc' $(DROPIN)/func.sdc
	@status=0; for entry in $(INSERTION_REFERENCE); do \
	    corner=$${entry%%=*}; log=$(DROPIN)/insertion_$$corner.log; \
	    CORNER=$$corner REFERENCE=$${entry#*=} TOLERANCE=$(INSERTION_TOLERANCE) THREADS=$(CHECKS_THREADS) \
	        NETLIST=$(INSERTION_NETLIST) SPEF=$(INSERTION_PARASITICS)/$$corner.spef SDC=$(DROPIN)/func.sdc \
	        $(PNR_RUN) scripts/check_clock_insertion.tcl > $$log 2>&1 || status=1; \
	    grep "^corner\|^PASS\|^FAIL" $$log; \
	    grep -q "^PASS\|^FAIL" $$log || { echo "FAIL insertion at $$corner: no figure, see $$log"; tail -3 $$log; status=1; }; \
	done; exit $$status

# BAD INPUTS
# Release 1.1's layout with one VDD strap moved 0.576 um sideways, and its sign-off netlist and
# parasitics with a buffer added ahead of the clock root, which delays every flop. Both checks
# must reject them, the second at every corner.
# Release 1.1's sign-off run, by default that of make signoff, with its layout and constraints.
DROPIN_CASE_SIGNOFF ?= build/signoff/$(TOP)_eco
DROPIN_CASE_LAYOUT ?= $(ECO_FINAL)/$(TOP).def
DROPIN_CASE_SDC ?= constraints/rename_unit_func.sdc
DROPIN_CASES := $(DROPIN)/cases
grade-dropin-cases: CHECKS = $(DROPIN)
grade-dropin-cases:
	$(call require,$(STRAP_REFERENCE) $(DROPIN_CASE_SIGNOFF)/layout/final.v)
	@mkdir -p $(DROPIN_CASES)
	python3 tests/cases/make_strap_shift.py --def $(STRAP_REFERENCE) --net VDD --layer $(STRAP_LAYER) --shift 0.576 \
	    --out $(DROPIN_CASES)/strap_shifted.def
	$(call check_rejects,strap_shifted,FAIL $(STRAP_LAYER) straps of .*: 2 shapes differ,\
	    python3 scripts/check_straps.py --reference $(STRAP_REFERENCE) --layout $(DROPIN_CASES)/strap_shifted.def \
	    --layer $(STRAP_LAYER) --nets $(STRAP_NETS))
	python3 tests/cases/make_clock_root_buffer.py --netlist $(DROPIN_CASE_SIGNOFF)/layout/final.v \
	    --parasitics $(DROPIN_CASE_SIGNOFF)/parasitics --corners $(INSERTION_CORNERS) --out $(DROPIN_CASES)/clock_root_buffer
	$(call check_rejects,clock_root_buffer,FAIL insertion at SS,\
	    $(MAKE) --no-print-directory grade-check-insertion DROPIN=$(DROPIN_CASES)/insertion \
	    INSERTION_SIGNOFF=$(DROPIN_CASE_SIGNOFF) INSERTION_LAYOUT=$(DROPIN_CASE_LAYOUT) \
	    INSERTION_NETLIST=$(DROPIN_CASES)/clock_root_buffer/final.v INSERTION_PARASITICS=$(DROPIN_CASES)/clock_root_buffer \
	    INSERTION_SDC=$(DROPIN_CASE_SDC))
	@test `grep -c "^FAIL insertion at" $(DROPIN_CASES)/clock_root_buffer.log` -eq $(words $(INSERTION_CORNERS)) \
	    && echo "PASS clock_root_buffer rejected at every corner" || { echo "FAIL clock_root_buffer passed at a corner"; exit 1; }
