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

SPARES_DB := $(FLOW_DIR)/spares/$(DESIGN).odb
CTS_DB := $(FLOW_DIR)/cts/$(DESIGN).odb
ROUTE_DB := $(FLOW_DIR)/route/$(DESIGN).odb
FINAL_DB := $(FLOW_DIR)/final/$(DESIGN).odb
TIMING_SETUP := flow/timing.tcl flow/checks.tcl

# timing and clock arrivals of a stage in each mode at the slow and fast corners,
# a session each
corner_report = @for mode in func scan; do for corner in slow fast; do \
    STAGE=$(1) MODE=$$mode CORNER=$$corner $(PIN) laypnr -exit flow/corner_report.tcl \
        > $(FLOW_DIR)/$(1)/corner_$${mode}_$${corner}.log 2>&1 \
    || { tail -20 $(FLOW_DIR)/$(1)/corner_$${mode}_$${corner}.log; exit 1; }; done; done

$(FLOW_DIR)/spares/inputs.sha: FORCE | $(PLACE_DB)
	@scripts/stamp.sh $@ $(PLACE_DB) $(FUNC_SDC) $(LAYOUT_SETUP) flow/spares.tcl flow/checks.tcl

$(SPARES_DB): $(FLOW_DIR)/spares/inputs.sha
	$(call layout_stage,spares)

$(FLOW_DIR)/cts/inputs.sha: FORCE | $(SPARES_DB)
	@scripts/stamp.sh $@ $(SPARES_DB) $(FUNC_SDC) $(SCAN_SDC) $(LAYOUT_SETUP) $(TIMING_SETUP) \
	    flow/cts.tcl flow/corner_report.tcl

$(CTS_DB): $(FLOW_DIR)/cts/inputs.sha
	$(call layout_stage,cts)
	$(call corner_report,cts)

$(FLOW_DIR)/route/inputs.sha: FORCE | $(CTS_DB)
	@scripts/stamp.sh $@ $(CTS_DB) $(FUNC_SDC) $(SCAN_SDC) $(LAYOUT_SETUP) $(TIMING_SETUP) flow/route.tcl

# The last overflow table of the log is that of the repaired design's global route.
$(ROUTE_DB): $(FLOW_DIR)/route/inputs.sha
	$(call layout_stage,route)
	@overflow=$$(grep -E '^Total +[0-9]+ +[0-9]+ ' $(FLOW_DIR)/route/route.log | tail -1 | awk '{print $$NF}'); \
	    printf '%-28s %s\n' overflow_tracks "$$overflow" >> $(FLOW_DIR)/route/summary.txt; \
	    if [ "$$overflow" != 0 ]; then echo "route: the global route ends with $$overflow tracks of overflow"; exit 1; fi

$(FLOW_DIR)/final/inputs.sha: FORCE | $(ROUTE_DB)
	@scripts/stamp.sh $@ $(ROUTE_DB) $(FUNC_SDC) $(SCAN_SDC) $(LAYOUT_SETUP) $(TIMING_SETUP) \
	    flow/final.tcl flow/corner_report.tcl

$(FINAL_DB): $(FLOW_DIR)/final/inputs.sha
	$(call layout_stage,final)
	$(call corner_report,final)
