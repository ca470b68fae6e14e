# ECO LAYOUT STAGES
# Release 1.0's routed database takes the patch of the new cones, and each stage after that
# touches only the new cells and the nets that the change reaches.
ECO_PATCH_TCL := $(ECO)/patch/patch.tcl
ECO_FINAL := $(ECO)/final
.PHONY: eco-patch eco-netlist eco-place eco-repair eco-route eco-final

$(ECO)/stamps/patch: eco/netlist_patch.py $(FINAL)/$(TOP).v $(ECO)/synth/$(TOP).v FORCE
	$(stamp)
$(ECO_PATCH_TCL): $(ECO)/stamps/patch
	@mkdir -p $(@D)
	python3 eco/netlist_patch.py --old $(FINAL)/$(TOP).v --new $(ECO)/synth/$(TOP).v \
	    --liberty-dir $(PLATFORM_DIR)/lib/NLDM --vts $(FLOW_VTS) --check \
	    --out $@ --report $(@D)/patch.rpt > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
eco-patch: $(ECO_PATCH_TCL)

# $(1) stage, $(2) database it starts from
define eco_stage
$(ECO)/stamps/$(1): eco/flow/$(1).tcl eco/flow/procs.tcl flow/settings.tcl $(PNR_HOOKS) $(SDC_FILES) $(STACK_FILES) \
                    $(ECO_PATCH_TCL) $(2) FORCE
	$$(stamp)
$(ECO)/$(1)/$(1).odb: $(ECO)/stamps/$(1)
	@mkdir -p $$(@D)
	INPUT_DB=$(2) PATCH=$(ECO_PATCH_TCL) RESULTS=$$(@D) \
	    $$(PNR_RUN) eco/flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
endef
$(eval $(call eco_stage,netlist,$(BUILD)/detail_route/detail_route.odb))
$(eval $(call eco_stage,place,$(ECO)/netlist/netlist.odb))
$(eval $(call eco_stage,repair,$(ECO)/place/place.odb))
$(eval $(call eco_stage,route,$(ECO)/repair/repair.odb))

eco-netlist: $(ECO)/netlist/netlist.odb
	@head -5 $(ECO)/netlist/netlist.rpt
eco-place: $(ECO)/place/place.odb
	@head -3 $(ECO)/place/place.rpt
eco-repair: $(ECO)/repair/repair.odb
	@head -4 $(ECO)/repair/repair.rpt
	@grep "^new cells" $(ECO)/repair/repair.rpt
$(ECO)/route/new_cells.txt: $(ECO)/route/route.odb ;
eco-route: $(ECO)/route/route.odb
	@head -4 $(ECO)/route/route.rpt
	@grep "violations" $(ECO)/route/route.rpt

# FINAL VIEWS
# Written as release 1.0's are, by the same scripts, from the ECO's routed database.
$(ECO)/stamps/final: $(ECO)/route/route.odb flow/finish.tcl flow/settings.tcl FORCE
	$(stamp)
$(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v &: $(ECO)/stamps/final
	@mkdir -p $(ECO_FINAL)
	INPUT_DB=$(ECO)/route/route.odb RESULTS=$(ECO_FINAL) $(PNR_RUN) flow/finish.tcl > $(ECO_FINAL)/finish.log 2>&1 \
	    || { tail -20 $(ECO_FINAL)/finish.log; exit 1; }
$(ECO)/stamps/gds: $(ECO_FINAL)/$(TOP).def scripts/merge_gds.py $(STACK_FILES) FORCE
	$(stamp)
$(ECO_FINAL)/$(TOP).gds: $(ECO)/stamps/gds
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_FINAL)/$(TOP).def --technology $(BUILD)/stack/asap7_m7.lyt \
	    --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty '^fakeregfile_' --pin-datatypes 251 0 --output $@

# The picture marks the cells that the ECO added, listed by the route stage.
$(ECO)/stamps/picture: $(ECO_FINAL)/$(TOP).def $(ECO)/route/new_cells.txt eco/flow/picture.tcl FORCE
	$(stamp)
$(ECO_FINAL)/$(TOP).png: $(ECO)/stamps/picture
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(ECO_FINAL)/$(TOP).def NEW_CELLS=$(ECO)/route/new_cells.txt PICTURE=$(abspath $@) \
	    openroad -exit eco/flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 || { tail -20 $(ECO_FINAL)/picture.log; exit 1; }
eco-final: $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).png
