# layout stages, each a laypnr run of its script in flow/

FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(DESIGN).odb
PLACE_DB := $(FLOW_DIR)/place/$(DESIGN).odb
GRT_DB := $(FLOW_DIR)/grt/$(DESIGN).odb
LAYOUT_SETUP := flow/setup.tcl flow/settings.tcl
export SYNTH_NETLIST

# laypnr's warnings for a constraint that names nothing or does nothing
UNMATCHED := STA-0351|STA-0363|STA-0364|STA-0365|STA-0366|STA-0471

# runs one stage script, log in the stage folder, and fails on an unmatched constraint
layout_stage = @mkdir -p $(FLOW_DIR)/$(1) && \
    $(PIN) laypnr -exit flow/$(1).tcl > $(FLOW_DIR)/$(1)/$(1).log 2>&1 \
    || { tail -30 $(FLOW_DIR)/$(1)/$(1).log; exit 1; } ; \
    if grep -E '$(UNMATCHED)' $(FLOW_DIR)/$(1)/$(1).log; then \
        echo "$(1): a constraint matches nothing"; exit 1; fi

$(FLOW_DIR)/floorplan/inputs.sha: FORCE | $(SYNTH_NETLIST)
	@scripts/stamp.sh $@ $(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_SETUP) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan/inputs.sha
	$(call layout_stage,floorplan)

$(FLOW_DIR)/place/inputs.sha: FORCE | $(FLOORPLAN_DB)
	@scripts/stamp.sh $@ $(FLOORPLAN_DB) $(FUNC_SDC) $(LAYOUT_SETUP) flow/place.tcl flow/scan.tcl flow/checks.tcl

$(PLACE_DB): $(FLOW_DIR)/place/inputs.sha
	$(call layout_stage,place)

$(FLOW_DIR)/grt/inputs.sha: FORCE | $(PLACE_DB)
	@scripts/stamp.sh $@ $(PLACE_DB) $(FUNC_SDC) $(LAYOUT_SETUP) flow/grt.tcl

$(GRT_DB): $(FLOW_DIR)/grt/inputs.sha
	$(call layout_stage,grt)
