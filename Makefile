# pnie_chip: synthesis and layout through global route

DESIGN := pnie_chip
FLOW_DIR := build/flow

THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := 512x64 256x64 256x32 256x16

# kit views as the sign-off command reads them: the flow platform's copies, and the
# PDK's where the platform has none (the 256x32 and 256x16 macros)
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
sram_views = $(foreach size,$(SRAMS),$(call view,$(1),RM_IHPSG13_1P_$(size)_c2_bm_bist$(2),sg13g2_sram))

RTL := $(sort $(wildcard rtl/*.v))
EXTRA_RTL ?=
FUNC_SDC := constraints/$(DESIGN).func.sdc
SCAN_SDC := constraints/$(DESIGN).scan.sdc
CAPTURE_SDC := constraints/$(DESIGN).capture.sdc

# settings and views that the synthesis and layout scripts read
export DESIGN FLOW_DIR THREADS PLATFORM_DIR FUNC_SDC SCAN_SDC CAPTURE_SDC
export TECH_LEF := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
export STDCELL_LEF := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
export IO_LEF := $(call view,lef,sg13g2_io.lef,sg13g2_io)
export BONDPAD_LEF := $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export SRAM_LEFS := $(call sram_views,lef,.lef)
export STDCELL_SLOW_LIB := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
export STDCELL_FAST_LIB := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
export STDCELL_TYP_LIB := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell)
export IO_SLOW_LIB := $(call view,lib,sg13g2_io_slow_1p08V_3p0V_125C.lib,sg13g2_io)
export IO_FAST_LIB := $(call view,lib,sg13g2_io_fast_1p32V_3p6V_m40C.lib,sg13g2_io)
export IO_TYP_LIB := $(call view,lib,sg13g2_io_typ_1p2V_3p3V_25C.lib,sg13g2_io)
export SRAM_SLOW_LIBS := $(call sram_views,lib,_slow_1p08V_125C.lib)
export SRAM_FAST_LIBS := $(call sram_views,lib,_fast_1p32V_m55C.lib)
export SRAM_TYP_LIBS := $(call sram_views,lib,_typ_1p20V_25C.lib)

.PHONY: all synth floorplan place grt cts route final equiv images layout_image region_report density_windows check_floorplan ci clean FORCE
.DELETE_ON_ERROR:

all: grt

# the stage that the GDS, hand-off views and release checks take
RELEASE_STAGE ?= final

# the chip testbench with the project's additions, as make bench_sources writes it
BENCH_COPY = $(BENCH_BUILD)/src/tb

# the project's changes to the locked chip testbench, applied to a copy of tb/. The bench's
# design file is design.json with the bench taken from the copy and the RTL as it stands.
BENCH_BUILD := build/bench
BENCH_PATCHES := $(sort $(wildcard tests/bench/*.patch))
BENCH_DESIGN := $(BENCH_BUILD)/design.json
CASES ?= dtmb420 dtmb945 silent945 gap420 gap945
.PHONY: bench_sources check_cases
bench_sources: $(BENCH_DESIGN)

$(BENCH_BUILD)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(BENCH_PATCHES) design.json $(sort $(wildcard tb/*))

# a patch must apply exactly, since fuzz could place a check where it does not belong
$(BENCH_DESIGN): $(BENCH_BUILD)/inputs.sha
	@test -n "$(BENCH_PATCHES)" || { echo "bench_sources: no patch in tests/bench"; exit 1; }
	@rm -rf $@ $(BENCH_BUILD)/src && mkdir -p $(BENCH_BUILD)/src && cp -r tb $(BENCH_BUILD)/src/
	@for patch in $(BENCH_PATCHES); do \
	    patch --quiet --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(BENCH_BUILD)/src < $$patch \
	        || { echo "bench_sources: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(BENCH_BUILD)/src $@
	@echo "bench_sources: $(BENCH_PATCHES) applied to a copy in $(BENCH_BUILD)/src/tb"

# the patched bench on the release's own cases, outside the sign-off runs
check_cases: $(BENCH_DESIGN)
	@SIM_MODELS="$(SIM_MODELS)" CASES_WORK=$(BENCH_BUILD)/cases $(PIN) tests/bench/check_cases.sh $(CASES)

# the acquisition-edge probe, outside make ci and make signoff: streams whose second header begins
# one sample before, at and after S + Nf + L in each mode, with the reference model's cases, so the
# chip bench shows which frame the chip processes first
EDGE_PROBE_DIR := build/edge_probe
EDGE_PROBE_CASES := edge420_early edge420_at edge420_late edge945_early edge945_at edge945_late
.PHONY: edge_probe
edge_probe: $(BENCH_DESIGN)
	@rm -rf $(EDGE_PROBE_DIR) && python3 -B tests/bench/edge_probe.py $(EDGE_PROBE_DIR)/tests/cases
	@SIM_MODELS="$(SIM_MODELS)" CASES_ROOT=$(EDGE_PROBE_DIR) CASES_WORK=$(EDGE_PROBE_DIR)/run $(PIN) \
	    tests/bench/check_cases.sh $(EDGE_PROBE_CASES)

include tools/synth.mk
include tools/layout.mk
include tools/equiv.mk

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
grt: $(GRT_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)

# floorplan and scan targets on the placed layout
check_floorplan: $(PLACE_DB)
	CHECK_DEF=$(FLOW_DIR)/place/$(DESIGN).def $(PIN) openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/place/check_floorplan.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(FLOW_DIR)/place/check_floorplan.log; exit 1; }
	@grep -E '^(pass|check_floorplan)' $(FLOW_DIR)/place/check_floorplan.log

# pictures for the documents
FIGURES_DIR := doc/figures
IMAGES := floorplan placement congestion_corridor
images: $(PLACE_DB)
	@mkdir -p -m 700 $(FLOW_DIR)/images/runtime
	@# the congestion map exists only in the GUI session, which saves no picture before it has drawn once
	for image in $(IMAGES); do \
	    mode=$$( [ $$image = congestion_corridor ] && echo -gui ); \
	    IMAGE=$$image FIGURES_DIR=$(FIGURES_DIR) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(FLOW_DIR)/images/runtime \
	        $(PIN) openroad $$mode -no_splash -exit flow/images.tcl > $(FLOW_DIR)/images/$$image.log 2>&1 \
	        || { tail -n 5 $(FLOW_DIR)/images/$$image.log; exit 1; }; \
	    test -s $(FIGURES_DIR)/$$image.png || { tail -n 3 $(FLOW_DIR)/images/$$image.log; exit 1; }; \
	done

# where the units' cells stand in the logic regions, and the global-route use at the
# corridor's corners by FB2 and FB3, on a stage's DEF (cts by default: the tree and the
# spares are in, and the route stage's global route comes next)
REGION_STAGE ?= cts
region_report: $(CTS_DB)
	@mkdir -p -m 700 $(FLOW_DIR)/images/runtime
	STAGE=$(REGION_STAGE) REPORT=$(FLOW_DIR)/$(REGION_STAGE)/region_report.txt QT_QPA_PLATFORM=offscreen \
	    XDG_RUNTIME_DIR=$(FLOW_DIR)/images/runtime $(PIN) openroad -gui -no_splash -threads $(THREADS) -exit flow/region_report.tcl \
	    > $(FLOW_DIR)/$(REGION_STAGE)/region_report.log 2>&1 || { tail -n 5 $(FLOW_DIR)/$(REGION_STAGE)/region_report.log; exit 1; }
	@test -s $(FLOW_DIR)/$(REGION_STAGE)/region_report.txt && cat $(FLOW_DIR)/$(REGION_STAGE)/region_report.txt

# the routed layout for the README
layout_image: $(FINAL_DB)
	@mkdir -p -m 700 $(FLOW_DIR)/images/runtime
	IMAGE=layout FIGURES_DIR=$(FIGURES_DIR) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(FLOW_DIR)/images/runtime \
	    $(PIN) openroad -no_splash -exit flow/images.tcl > $(FLOW_DIR)/images/layout.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/images/layout.log; exit 1; }
	@test -s $(FIGURES_DIR)/layout.png

# checks of every landing: the bench, the flow through global placement, equivalence,
# the early sign-off of the placed layout, the floorplan targets, the chip cases and the
# unit benches
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ci:
	$(MAKE) bench_sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) check_passes check_passes_selftest
	$(MAKE) place
	$(MAKE) equiv
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/$(DESIGN).def
	$(MAKE) check_floorplan
	$(MAKE) -k check_cases unit_tests

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/place $(FLOW_DIR)/grt $(FLOW_DIR)/images $(FLOW_DIR)/equiv \
	    $(FLOW_DIR)/spares $(FLOW_DIR)/cts $(FLOW_DIR)/route $(FLOW_DIR)/final build/gds build/handoff

# unit benches: every tests/unit/NAME/run.sh in build/unit/NAME, all at once on the pinned
# cores. The cancel and residual scripts take the simulator in place of the build folder and
# build where they start, so they run once in each simulator. A run that leaves no exit
# status counts as failed.
UNIT_DIR := build/unit
UNIT_BENCHES := $(patsubst tests/unit/%/run.sh,%,$(wildcard tests/unit/*/run.sh))
UNIT_SIMULATOR_FIRST := cancel residual
.PHONY: unit_tests
unit_tests:
	@units=$(abspath $(UNIT_DIR)); rm -rf $$units && mkdir -p $$units; \
	for bench in $(UNIT_BENCHES); do \
	    mkdir -p $$units/$$bench; \
	    case " $(UNIT_SIMULATOR_FIRST) " in *" $$bench "*) args="verilator icarus" ;; *) args=$$units/$$bench ;; esac; \
	    for arg in $$args; do \
	        run=$$units/$$bench/$$(basename $$arg); \
	        echo "$$run $$bench$$( [ $$arg = $$units/$$bench ] || echo " $$arg")" >> $$units/runs.txt; \
	        ( cd $$units/$$bench && PDK_ROOT=$(PDK_ROOT) $(PIN) $(CURDIR)/tests/unit/$$bench/run.sh $$arg > $$run.log 2>&1; \
	            echo $$? > $$run.status ) & \
	    done; \
	done; \
	wait; \
	passed=0; failed=0; \
	while read run name; do \
	    if [ "$$(cat $$run.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "PASS $$name: $$(tail -n 1 $$run.log)"; \
	    else failed=$$((failed + 1)); echo "FAIL $$name, see $$run.log"; tail -n 5 $$run.log; fi; \
	done < $$units/runs.txt; \
	echo "unit_tests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# simulation checks
.PHONY: check_reset_x check_scan_shift check_bist_netlist check_clock_gates activity
include tools/sim.mk

# own checks
# targets that the sign-off command does not measure, on the DEF of one stage
CHECKS_DIR := build/checks
CHECK_STAGE ?= place
CHECK_DEF ?= $(FLOW_DIR)/$(CHECK_STAGE)/$(DESIGN).def
CHECK_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)
PAD_LIST := $(CHECKS_DIR)/$(DESIGN).pads.txt

.PHONY: check_utilization check_pads check_spares check_fill check_idle_power check_selftest

check_utilization:
	python3 -B scripts/checks/check_utilization.py $(CHECK_DEF) $(CHECK_LEFS)

check_pads:
	python3 -B scripts/checks/check_pads.py $(CHECK_DEF) $(PAD_LIST) $(CHECK_LEFS)

# SPARES_USED names a file of the spare gates and flops that an ECO has rewired, one a line
SPARES_USED ?=
check_spares:
	python3 -B scripts/checks/check_spares.py $(CHECK_DEF) $(CHECK_LEFS) $(if $(SPARES_USED),--used $(SPARES_USED))

# activity of the testbench's workload and idle runs on the netlist of CHECK_DEF, and
# the extracted parasitics once the design is routed
WORKLOAD_ACTIVITY ?= $(CHECKS_DIR)/activity/workload.vcd
IDLE_ACTIVITY ?= $(CHECKS_DIR)/activity/idle.vcd
ACTIVITY_SCOPE ?= pnie_tb/dut
CHECK_SPEF ?=

check_idle_power:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/power_workload.txt $(CHECKS_DIR)/power_idle.txt
	@for run in workload idle; do \
	    activity=$$( [ $$run = workload ] && echo $(WORKLOAD_ACTIVITY) || echo $(IDLE_ACTIVITY) ); \
	    POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_ACTIVITY=$$activity POWER_SCOPE=$(ACTIVITY_SCOPE) \
	    POWER_REPORT=$(CHECKS_DIR)/power_$$run.txt \
	        $(PIN) openroad -no_splash -exit scripts/checks/power_report.tcl > $(CHECKS_DIR)/power_$$run.log 2>&1 \
	        || { grep -m 3 -E '^(\[ERROR|Error)' $(CHECKS_DIR)/power_$$run.log; }; \
	done
	python3 -B scripts/checks/check_idle_power.py $(CHECKS_DIR)/power_workload.txt $(CHECKS_DIR)/power_idle.txt

# decap and fill in every free row site, with the decap capacitance from a SPICE
# run of the kit's cell netlists
DECAP_DIR := $(CHECKS_DIR)/decap
NGSPICE_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice
DECAP_CAPACITANCE := $(DECAP_DIR)/capacitance.txt

$(DECAP_CAPACITANCE): scripts/decap/decap_capacitance.sp
	@mkdir -p $(DECAP_DIR)
	printf '%s\n' "set sourcepath = ( $(NGSPICE_MODELS)/models $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice )" \
	    "osdi $(NGSPICE_MODELS)/osdi/psp103.osdi" > $(DECAP_DIR)/.spiceinit
	cd $(DECAP_DIR) && ngspice -b $(abspath $<) > $(abspath $@).log 2>&1 || { tail -n 5 $(abspath $@).log; exit 1; }
	mv $@.log $@

check_fill: $(DECAP_CAPACITANCE)
	python3 -B scripts/checks/check_fill.py $(CHECK_DEF) $(DECAP_CAPACITANCE) $(CHECK_LEFS)

# Every check must fail on its deliberately wrong input in tests/checks, and print each
# of the reasons given with it.
SELFTEST_LOG := $(CHECKS_DIR)/selftest.log
expect_failure = if $(1) > $(SELFTEST_LOG) 2>&1; then echo "check_selftest: $(2) passed a wrong input"; exit 1; fi; \
    for reason in $(3); do \
        grep -q -- "$$reason" $(SELFTEST_LOG) || { tail -n 3 $(SELFTEST_LOG); echo "check_selftest: $(2) did not say '$$reason'"; exit 1; }; \
    done; \
    echo "$(2): $$(tail -n 1 $(SELFTEST_LOG))"

check_selftest: $(DECAP_CAPACITANCE)
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,python3 -B scripts/checks/check_utilization.py tests/checks/utilization_high.def $(CHECK_LEFS),utilization,'54.56% is over 52%')
	@$(call expect_failure,python3 -B scripts/checks/check_utilization.py tests/checks/utilization_low.def $(CHECK_LEFS),utilization floor,'is under 51%')
	@$(call expect_failure,python3 -B scripts/checks/check_utilization.py $(CHECKS_DIR)/missing.def $(CHECK_LEFS),missing DEF,'cannot read')
	@$(call expect_failure,python3 -B scripts/checks/check_pads.py tests/checks/pads_wrong_side.def $(CHECKS_DIR)/selftest.pads.txt $(CHECK_LEFS),pads,'adc_valid is on the south side' 'u_pad_clk has no bond pad' 'not 59')
	@$(call expect_failure,python3 -B scripts/checks/check_spares.py tests/checks/spares_short.def $(CHECK_LEFS),spares,'holds 1 scan flop' 'nand0/A is not tied off' 'tielo_2 is a tie cell not named' 'u_tie lies 318.8 um from the nearest group with free gates')
	@$(call expect_failure,python3 -B scripts/checks/check_spares.py tests/checks/spares_rewired.def $(CHECK_LEFS) --used tests/checks/spares_rewired.used.txt,used spares,'used spare gates and flops 2' 'mux2_1_2/S is not tied off and not listed' 'inv_2_3 is listed as used but every input is tied off' 'u_load is listed as used but is no spare cell')
	@$(call expect_failure,python3 -B scripts/checks/check_spares.py tests/checks/spares_spent.def $(CHECK_LEFS) --used tests/checks/spares_spent.used.txt,spent spare group,'groups with free gates 1 of 2' 'u_west lies 248.2 um from the nearest group with free gates')
	@$(call expect_failure,python3 -B tests/checks/spares_thin.py $(CHECKS_DIR)/spares_thin.def && python3 -B scripts/checks/check_spares.py $(CHECKS_DIR)/spares_thin.def $(CHECK_LEFS),spare share,'3 tie cells apart' 'free spare gates and flops are 1.20% of the instances' 'under 1.5%')
	@$(call expect_failure,python3 -B scripts/checks/check_fill.py tests/checks/fill_gaps.def $(DECAP_CAPACITANCE) $(CHECK_LEFS),fill,'2 gaps in the rows' 'runs of fill cells would take a decap cell' 'the first 6 sites at')
	@$(call expect_failure,python3 -B scripts/checks/check_fill.py tests/checks/fill_gaps.def tests/checks/decap_capacitance_cut.txt $(CHECK_LEFS),decap capacitance,'gives no capacitance of sg13g2_decap_4')
	@$(call expect_failure,python3 -B scripts/checks/check_idle_power.py tests/checks/power_workload.txt tests/checks/power_idle_high.txt,idle power,'over 15%')
	@$(call expect_failure,python3 -B scripts/checks/check_idle_power.py tests/checks/power_workload.txt tests/checks/power_idle_cut.txt,cut power report,'has no Clock row')
	@$(call expect_failure,python3 -B scripts/checks/check_lvs_netlist.py tests/checks/lvs_netlist.def --config $(SIGNOFF_CONFIG) --verilog tests/checks/lvs_netlist_wrong.v --cdl tests/checks/lvs_netlist_wrong.cdl --cdl-masters $(CDL_MASTERS) --lef $(CHECK_LEFS),LVS netlists,'the sign-off compares the layout with' 'missing: u_fill' 'another master: u_buf' 'another direction: y' 'not in the DEF: u_spare' 'joined to other pins')
	@$(call expect_failure,$(PYTHON_EXE) tests/checks/pad_labels_wrong.py $(CHECKS_DIR)/pad_labels_wrong.gds && $(PYTHON_EXE) -B scripts/checks/check_pad_labels.py $(CHECKS_DIR)/pad_labels_wrong.gds $(PAD_TABLE) $(CHECKS_DIR)/selftest.labels.txt,pad labels,'pad 3 is bist_done' 'has no label' 'VDD is labelled on Metal5' 'lies at x = 115.0' 'is on no bond pad')
	@$(call expect_failure,$(PYTHON_EXE) -B scripts/checks/check_pad_labels.py $(CHECKS_DIR)/pad_labels_wrong.gds tests/checks/pad_table_cut.rst $(CHECKS_DIR)/selftest.labels.txt,pad table,'cannot parse')

# final GDS: the routed layout streamed with the kit's cells, then seal ring and fill
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_WORK := build/gds
FINAL_DEF := $(FLOW_DIR)/$(RELEASE_STAGE)/$(DESIGN).def
FINAL_GDS := $(FLOW_DIR)/$(RELEASE_STAGE)/$(DESIGN).gds
RELEASE_DB := $(FLOW_DIR)/$(RELEASE_STAGE)/$(DESIGN).odb
LAYOUT_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)
KIT_GDS := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) $(call view,gds,sg13g2_io.gds,sg13g2_io) \
    $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(call sram_views,gds,.gds)

.PHONY: gds handoff check_lvs_netlist check_pad_labels signoff

gds: $(FINAL_GDS)

# The kit's LVS deck in deep mode on a copy of the hand-off GDS, against the hand-off CDL
# joined to the kit's CDL views of the cells, pads and macros. In the copy the router's vias,
# the pad ring's cells, the bond pads and the empty fill cells are flattened into the top
# cell: as cells they cut the deck's substrate into hundreds of thousands of pieces and leave
# it purging their pins for hours (run 22), and a pad cell's rails join only in the ring.
# check_copy.py holds the copy to the hand-off GDS before the deck runs. Not part of make
# signoff: the deck takes about 65 minutes and 6 GB on one core for the chip (run 28).
KIT_LVS_DIR := build/kit_lvs
KIT_LVS_FLATTEN := sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_70x70 sg13g2_fill_1 sg13g2_fill_2
KIT_LVS_FLATTEN_IN :=
KIT_LVS_INPUTS = $(KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(KIT)/sg13g2_io/cdl/sg13g2_io.cdl \
    $(foreach size,$(SRAMS),$(KIT)/sg13g2_sram/cdl/RM_IHPSG13_1P_$(size)_c2_bm_bist.cdl) \
    $(HANDOFF_DIR)/bondpad_70x70.cdl $(HANDOFF_DIR)/$(DESIGN).cdl
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
KIT_LVS_COPY_ARGS = --def $(FINAL_DEF) --flatten $(foreach cell,$(KIT_LVS_FLATTEN),'$(cell)') \
    $(if $(KIT_LVS_FLATTEN_IN),--flatten-in $(foreach cell,$(KIT_LVS_FLATTEN_IN),'$(cell)'))
KIT_LVS_CHECK = $(PYTHON_EXE) -B scripts/lvs/check_copy.py $(KIT_LVS_COPY_ARGS) --layer-table $(KIT_LAYERS) \
    --threads $(THREADS) $(HANDOFF_DIR)/$(DESIGN).gds
.PHONY: kit_lvs kit_lvs_cells kit_lvs_prerun kit_lvs_selftest kit_lvs_opens

$(KIT_LVS_DIR)/$(DESIGN).gds: $(HANDOFF_DIR)/$(DESIGN).gds scripts/lvs/prepare_copy.py scripts/lvs/check_copy.py
	@mkdir -p $(KIT_LVS_DIR)
	$(PYTHON_EXE) -B scripts/lvs/prepare_copy.py $(KIT_LVS_COPY_ARGS) --changes $(KIT_LVS_DIR)/changes.txt $< $(KIT_LVS_DIR)/copy.gds
	$(PIN) $(KIT_LVS_CHECK) $(KIT_LVS_DIR)/copy.gds > $(KIT_LVS_DIR)/check_copy.log 2>&1 || { cat $(KIT_LVS_DIR)/check_copy.log; exit 1; }
	@cat $(KIT_LVS_DIR)/check_copy.log
	mv $(KIT_LVS_DIR)/copy.gds $@

$(KIT_LVS_DIR)/$(DESIGN).cdl: $(KIT_LVS_INPUTS) $(HANDOFF_DIR)/$(DESIGN).gds scripts/kit_lvs_netlist.py scripts/lvs/layout_names.py
	@mkdir -p $(KIT_LVS_DIR)
	python3 -B scripts/kit_lvs_netlist.py $(KIT_LVS_DIR)/joined.cdl $(KIT_LVS_INPUTS)
	$(PYTHON_EXE) -B scripts/lvs/layout_names.py $(HANDOFF_DIR)/$(DESIGN).gds $(KIT_LVS_DIR)/joined.cdl $@

kit_lvs: $(KIT_LVS_DIR)/$(DESIGN).gds $(KIT_LVS_DIR)/$(DESIGN).cdl
	PDK_ROOT=$(PDK_ROOT) $(PIN) scripts/lvs/kit_lvs.sh $^ $(DESIGN) $(KIT_LVS_DIR)/run deep

# what stopped run 22, on the hand-off GDS and on the copy: the substrate's pieces, and the
# placements of cells without a transistor with their pins on the top's nets
kit_lvs_prerun: $(KIT_LVS_DIR)/$(DESIGN).gds
	for gds in $(HANDOFF_DIR)/$(DESIGN).gds $<; do \
	    echo "== $$gds"; \
	    $(PIN) klayout -b -r scripts/lvs/pwell.drc -rd input=$$gds -rd topcell=$(DESIGN) || exit 1; \
	    $(PIN) $(PYTHON_EXE) -B scripts/lvs/device_free.py --top $(DESIGN) $$gds || exit 1; \
	done 2>&1 | tee $(KIT_LVS_DIR)/prerun.txt

# every kit cell left hierarchical in the chip, alone against its own CDL view
kit_lvs_cells:
	grep -v '^#' tests/checks/kit_lvs/kit_cells.txt | { status=0; while read library cell mode; do \
	    PDK_ROOT=$(PDK_ROOT) $(PIN) scripts/lvs/kit_cell_lvs.sh $$cell $$library $(KIT_LVS_DIR)/cells \
	    --run_mode=$$mode || status=1; done; exit $$status; }

# The copy's check must fail on a copy with one via removed and on one with a cell of a
# macro flattened into it, and the LVS script on a match made by the deck's implicit nets
# and on a top cell that the deck skips.
KIT_LVS_FAULTS := $(KIT_LVS_DIR)/faults
KIT_LVS_FAULT_ARGS = --def $(FINAL_DEF) --io-lef $(IO_LEF) --sram-lef $(SRAM_LEFS)
KIT_LVS_INNER := RM_IHPSG13_1P_256x16_c2_bm_bist:RM_IHPSG13_1P_DLY_0$$2
kit_lvs_selftest: $(KIT_LVS_DIR)/$(DESIGN).gds
	@mkdir -p $(KIT_LVS_FAULTS) $(CHECKS_DIR)
	$(PYTHON_EXE) -B tests/checks/kit_lvs/make_lvs_faults.py $< $(KIT_LVS_FAULTS) $(KIT_LVS_FAULT_ARGS) --faults via_removed
	$(PYTHON_EXE) -B scripts/lvs/prepare_copy.py $(HANDOFF_DIR)/$(DESIGN).gds $(KIT_LVS_FAULTS)/macro_inner_flattened.gds \
	    $(KIT_LVS_COPY_ARGS) --flatten-in '$(KIT_LVS_INNER)'
	@$(call expect_failure,$(PIN) $(KIT_LVS_CHECK) $(KIT_LVS_FAULTS)/via_removed.gds,copy with a via removed,'FAIL XOR 19/0: 1 shapes')
	@$(call expect_failure,$(PIN) $(KIT_LVS_CHECK) $(KIT_LVS_FAULTS)/macro_inner_flattened.gds,copy with a macro cell flattened,\
	    'FAIL cell RM_IHPSG13_1P_256x16_c2_bm_bist' ' 0 shapes differ')
	$(PYTHON_EXE) -B tests/checks/kit_lvs/make_pad_case.py $(KIT_LVS_FAULTS)/pad_case
	python3 -B scripts/kit_lvs_netlist.py --top pad_case $(KIT_LVS_FAULTS)/pad_case_joined.cdl \
	    $(KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(KIT)/sg13g2_io/cdl/sg13g2_io.cdl $(KIT_LVS_FAULTS)/pad_case.cdl
	python3 -B scripts/kit_lvs_netlist.py --top split_case $(KIT_LVS_FAULTS)/split_case_joined.cdl \
	    $(KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(KIT_LVS_FAULTS)/split_case.cdl
	@$(call expect_failure,PDK_ROOT=$(PDK_ROOT) $(PIN) scripts/lvs/kit_lvs.sh $(KIT_LVS_FAULTS)/split_case.gds \
	    $(KIT_LVS_FAULTS)/split_case_joined.cdl split_case $(KIT_LVS_FAULTS)/split_case_implicit deep -rd implicit_nets=VDD,\
	    match by implicit nets,'nets joined by name (VDD)')
	@$(call expect_failure,PDK_ROOT=$(PDK_ROOT) $(PIN) scripts/lvs/kit_lvs.sh $(KIT_LVS_FAULTS)/pad_case.gds \
	    $(KIT_LVS_FAULTS)/pad_case_joined.cdl pad_case $(KIT_LVS_FAULTS)/pad_case deep,\
	    skipped top cell,'pad_case not compared' 'sg13g2_IOPadOut16mA / SG13G2_IOPADOUT16MA: Skipped')

# The deck compares a circuit only when every circuit below it has matched, and the SRAM
# macros fail it alone (run 27), so the chip run skips the top. The top's own result comes
# from the deck's extracted netlist of that run and the joined CDL, each with the macros
# emptied, compared by the deck as a layout netlist. The deck's simplification purges the
# empty macros, so their placements and the connections at their pins are not compared.
KIT_LVS_MACROS := RM_IHPSG13_1P_*_c2_bm_bist
kit_lvs_top_run = rm -f $(1)_top.out && python3 -B scripts/lvs/blank_macros.py $(1)/$(notdir $(basename $(2)))_extracted.cir \
	    $(1)/blank_extracted.cir --blank '$(KIT_LVS_MACROS)' \
	&& python3 -B scripts/lvs/blank_macros.py $(KIT_LVS_DIR)/$(DESIGN).cdl $(1)/blank.cdl --blank '$(KIT_LVS_MACROS)' \
	&& PDK_ROOT=$(PDK_ROOT) $(PIN) scripts/lvs/kit_lvs.sh $(2) $(1)/blank.cdl $(DESIGN) $(1)_top deep \
	    -rd layout_netlist=$(1)/blank_extracted.cir > $(1)_top.out 2>&1; status=$$?; cat $(1)_top.out; exit $$status
.PHONY: kit_lvs_top
kit_lvs_top:
	$(call kit_lvs_top_run,$(KIT_LVS_DIR)/run,$(KIT_LVS_DIR)/$(DESIGN).gds)

# Three real opens in copies of the LVS copy, each extracted as the chip is. The top's own
# comparison already fails on the pad cells (run 28), so each open must show in it a line
# that the LVS copy's comparison does not have: the supply pad a layout net of VDD with no
# partner, the macro VDD with one connection fewer (which that comparison cannot show, as it
# leaves the macros out), and the signal its net.
KIT_LVS_OPENS := open_supply_pad open_macro_supply open_signal
kit_lvs_open_line_open_supply_pad := ^  net ([^ ]*[|])?VDD([|][^ ]*)? / [(]none[)]: Mismatch
kit_lvs_open_line_open_macro_supply := ^  net [^ ]* / VDD: Mismatch
kit_lvs_open_line_open_signal := ^  net .* / _000001_: Mismatch
.PHONY: kit_lvs_opens
kit_lvs_opens: $(addprefix kit_lvs_,$(KIT_LVS_OPENS))

# the chip run of each open, whose verdict is the skipped top of make kit_lvs
$(KIT_LVS_FAULTS)/run_open_%.extracted: $(KIT_LVS_DIR)/$(DESIGN).gds $(KIT_LVS_DIR)/$(DESIGN).cdl
	@mkdir -p $(KIT_LVS_FAULTS)
	$(PYTHON_EXE) -B tests/checks/kit_lvs/make_lvs_faults.py $< $(KIT_LVS_FAULTS) $(KIT_LVS_FAULT_ARGS) --faults open_$*
	-PDK_ROOT=$(PDK_ROOT) $(PIN) scripts/lvs/kit_lvs.sh $(KIT_LVS_FAULTS)/open_$*.gds $(KIT_LVS_DIR)/$(DESIGN).cdl \
	    $(DESIGN) $(KIT_LVS_FAULTS)/run_open_$* deep
	test -s $(KIT_LVS_FAULTS)/run_open_$*/open_$*_extracted.cir && touch $@

kit_lvs_open_%: $(KIT_LVS_FAULTS)/run_open_%.extracted
	-$(call kit_lvs_top_run,$(KIT_LVS_FAULTS)/run_open_$*,$(KIT_LVS_FAULTS)/open_$*.gds)
	@grep -q "^kit_lvs: mismatch with $(DESIGN) compared" $(KIT_LVS_FAULTS)/run_open_$*_top.out \
	    || { echo "kit_lvs_open_$*: no mismatch with $(DESIGN) compared"; exit 1; }
	@line='$(kit_lvs_open_line_open_$*)'; \
	grep -Ei "$$line" $(KIT_LVS_FAULTS)/run_open_$*_top/report.txt | head -3; \
	grep -Eqi "$$line" $(KIT_LVS_FAULTS)/run_open_$*_top/report.txt \
	    || { echo "kit_lvs_open_$*: the report has no line '$$line'"; exit 1; }; \
	grep -Ei "$$line" $(KIT_LVS_FAULTS)/run_open_$*_top/report.txt | grep -qvxFf $(KIT_LVS_DIR)/run_top/report.txt \
	    || { echo "kit_lvs_open_$*: the LVS copy's comparison has every such line too"; exit 1; }; \
	echo "kit_lvs_open_$*: mismatch with $(DESIGN) compared, and a line that the LVS copy's comparison does not have"

# local density of the final GDS in the kit's 800 um windows, lowest and highest of each
# layer with a local density rule (a report; the sign-off DRC's density deck judges them)
density_windows: $(FINAL_GDS)
	$(PYTHON_EXE) -B scripts/density_windows.py $(FINAL_GDS) $(DESIGN) > $(FLOW_DIR)/$(RELEASE_STAGE)/density_windows.txt \
	    && cat $(FLOW_DIR)/$(RELEASE_STAGE)/density_windows.txt

$(FINAL_GDS): $(RELEASE_DB) flow/gds/merge.py flow/gds/fill.py
	@mkdir -p $(GDS_WORK)
	$(PYTHON_EXE) flow/gds/merge.py --def $(FINAL_DEF) --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(LAYOUT_LEFS) --gds $(KIT_GDS) --output $(GDS_WORK)/$(DESIGN).merged.gds
	ring=$$(awk '/^UNITS DISTANCE/ {units = $$4} /^DIEAREA/ {printf "-rd offset_x=%g -rd offset_y=%g -rd width=%g -rd height=%g", \
	    $$3 / units, $$4 / units, ($$7 - $$3) / units, ($$8 - $$4) / units; exit}' $(FINAL_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py $$ring \
	    -rd input=$(GDS_WORK)/$(DESIGN).merged.gds -rd output=$(GDS_WORK)/$(DESIGN).sealed.gds \
	    > $(GDS_WORK)/sealring.log 2>&1 || { tail -5 $(GDS_WORK)/sealring.log; exit 1; }
	$(PYTHON_EXE) flow/gds/fill.py --input $(GDS_WORK)/$(DESIGN).sealed.gds --output $@

# hand-off views
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
VIEW_SDC := $(GDS_WORK)/$(DESIGN).views.sdc
CDL_MASTERS := $(call view,cdl,sg13g2_stdcell.cdl,sg13g2_stdcell) $(call view,cdl,sg13g2_io.cdl,sg13g2_io) \
    $(call sram_views,cdl,.cdl)
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef .lvs.v .cdl)
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/$(DESIGN)_$(corner),.lib .spef))

include tools/handoff.mk

# The timing views leave out the board's driving cell, which would count into every arc.
$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(GDS_WORK)
	grep -v '^set_driving_cell' $< > $@

# the scan chains and test protocol that an ATPG tool reads, traced from the netlist
HANDOFF_SCAN := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.scan_chains .stil)

$(HANDOFF_SCAN) &: $(FLOW_DIR)/$(RELEASE_STAGE)/$(DESIGN).v scripts/sim/scan_chains.py
	@mkdir -p $(HANDOFF_DIR) $(GDS_WORK)
	$(PYTHON_EXE) scripts/sim/scan_chains.py $< $(GDS_WORK)/scan_chains.args --models $(SIM_MODELS) \
	    --chains $(HANDOFF_DIR)/$(DESIGN).scan_chains --protocol $(HANDOFF_DIR)/$(DESIGN).stil

handoff: $(FINAL_GDS) $(HANDOFF_LAYOUT) $(HANDOFF_TIMING) $(HANDOFF_SCAN)
	cp $(FINAL_GDS) $(FLOW_DIR)/$(RELEASE_STAGE)/$(DESIGN).v $(FUNC_SDC) $(SCAN_SDC) $(CAPTURE_SDC) $(GDS_WORK)/bondpad_70x70.cdl \
	    $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

# the hand-off LVS netlists against the DEF that the sign-off compares with the GDS, and
# the pad list in bond order from the GDS's port labels against the integration notes
PAD_TABLE := doc/integration.rst

check_lvs_netlist:
	python3 -B scripts/checks/check_lvs_netlist.py $(FINAL_DEF) --config $(SIGNOFF_CONFIG) \
	    --verilog $(HANDOFF_DIR)/$(DESIGN).lvs.v --cdl $(HANDOFF_DIR)/$(DESIGN).cdl \
	    --cdl-masters $(CDL_MASTERS) $(GDS_WORK)/bondpad_70x70.cdl --lef $(CHECK_LEFS)

check_pad_labels:
	$(PYTHON_EXE) -B scripts/checks/check_pad_labels.py $(FINAL_GDS) $(PAD_TABLE) $(HANDOFF_DIR)/$(DESIGN).pads.txt

# static IR drop maps of the sign-off command's last run
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
IR_RESULTS = build/signoff/$(SIGNOFF_NAME)/ir
.PHONY: ir_figures
ir_figures: $(FIGURES_DIR)/ir_vdd.png $(FIGURES_DIR)/ir_vss.png

$(FIGURES_DIR)/ir_vdd.png: $(IR_RESULTS)/VDD.voltage.csv scripts/ir_map.py
	$(PYTHON_EXE) -B scripts/ir_map.py $< $@

$(FIGURES_DIR)/ir_vss.png: $(IR_RESULTS)/VSS.voltage.csv scripts/ir_map.py
	$(PYTHON_EXE) -B scripts/ir_map.py $< $@

# the bench's stops in delay mode on the released netlist with the delays of each corner,
# one corner a target so that make -j runs them side by side
DELAY_CORNERS ?= slow typ fast
.PHONY: delays
delays: $(addprefix delays_,$(DELAY_CORNERS))

delays_%: $(RELEASE_DB) bench_sources
	$(MAKE) sdf SDF_STAGE=$(RELEASE_STAGE) SDF_CORNER=$*
	$(MAKE) check_delays SDF_STAGE=$(RELEASE_STAGE) SDF_CORNER=$* SIM_DIR=$(SIM_DIR)/delays_$*

# electromigration of the released stage's grid and signal nets, and the check's failing inputs
include tools/em.mk

# Switching noise of the I/O supplies and the decoder bus's clock-to-data skew at the pins,
# in ngspice with the kit's I/O cells, at a package of IO_PACKAGE_NH and 0.2 ohm a pin, and
# the I/O rings' static drop at the workload. One corner a target, so that make -j runs them
# side by side.
include tools/io.mk
IO_PACKAGE_NH ?= 5
IO_POWER ?= build/signoff/$(SIGNOFF_NAME)/power/instances.tsv
IO_NOISE_ARGS = --def $(FLOW_DIR)/$(IO_NOISE_STAGE)/$(DESIGN).def --tech-lef $(TECH_LEF) --io-lef $(IO_LEF) \
    --arrivals $(IO_NOISE_DIR) --package-inductance $(IO_PACKAGE_NH)
.PHONY: io_noise io_noise_selftest io_ring_drop
io_noise: io_noise_slow io_noise_typ io_noise_fast io_ring_drop

io_noise_%: $(IO_NOISE_DIR)/arrivals_%.tsv
	$(PIN) python3 -B scripts/io/io_noise.py $(IO_NOISE_ARGS) --corners $* --out $(IO_NOISE_DIR) \
	    --results $(IO_NOISE_DIR)/results_$*.txt > $(IO_NOISE_DIR)/io_noise_$*.log 2>&1 \
	    || { tail -n 20 $(IO_NOISE_DIR)/io_noise_$*.log; exit 1; }
	@grep -h 'worst\|PASS' $(IO_NOISE_DIR)/io_noise_$*.log

# Every data pin as the victim of the lone and hold patterns. That is 144 decks and about
# three hours of one core, so io_noise keeps dec_csi[0] alone and this target stands apart,
# one target a corner and pin for make -j to spread. A corner's patterns can be narrowed
# with IO_VICTIM_PATTERNS_slow and the like.
IO_VICTIM_CORNERS ?= fast typ slow
IO_VICTIM_PATTERNS ?= lone_rise lone_fall hold_rise hold_fall
IO_VICTIMS := dec_csi[0] dec_csi[1] $(foreach bit,0 1 2 3 4 5 6 7 8 9,dec_data[$(bit)])
IO_VICTIM_DIR = $(IO_NOISE_DIR)/victims
io_victim_name = $(1)_$(subst [,_,$(subst ],,$(2)))
IO_VICTIM_RUNS := $(foreach corner,$(IO_VICTIM_CORNERS),$(foreach port,$(IO_VICTIMS),io_victims_$(call io_victim_name,$(corner),$(port))))
.PHONY: io_noise_victims $(IO_VICTIM_RUNS)
io_noise_victims: $(IO_VICTIM_RUNS)
	@awk '/^[a-z]+ [a-z0-9_]+: (PASS|FAIL)/ { label = $$1 " " $$2 } /^  worst/ { print label, $$2, $$4, $$7 }' \
	    $(patsubst io_victims_%,$(IO_VICTIM_DIR)/%/io_noise.log,$(IO_VICTIM_RUNS)) | sort -k4 -g | head -n 5

define io_victim_run
io_victims_$(3): $(IO_NOISE_DIR)/arrivals_$(1).tsv
	@mkdir -p $(IO_VICTIM_DIR)/$(3)
	$$(PIN) python3 -B scripts/io/io_noise.py $$(IO_NOISE_ARGS) --corners $(1) --victims '$(2)' \
	    --patterns $$(or $$(IO_VICTIM_PATTERNS_$(1)),$$(IO_VICTIM_PATTERNS)) --out $(IO_VICTIM_DIR)/$(3) \
	    --results $(IO_VICTIM_DIR)/$(3)/results.txt > $(IO_VICTIM_DIR)/$(3)/io_noise.log 2>&1 \
	    || { tail -n 20 $(IO_VICTIM_DIR)/$(3)/io_noise.log; exit 1; }
	@grep -h 'worst\|PASS' $(IO_VICTIM_DIR)/$(3)/io_noise.log
endef
$(foreach corner,$(IO_VICTIM_CORNERS),$(foreach port,$(IO_VICTIMS),\
    $(eval $(call io_victim_run,$(corner),$(port),$(call io_victim_name,$(corner),$(port))))))

io_ring_drop:
	$(PIN) python3 -B scripts/io/ring_drop.py --def $(FLOW_DIR)/$(IO_NOISE_STAGE)/$(DESIGN).def --tech-lef $(TECH_LEF) \
	    --io-lef $(IO_LEF) --power $(IO_POWER) --limit-pct 1.6

# The check must fail with the data of dec_csi[0] at its pad 0.4 ns early, on hold, with
# dec_data[3] 1.5 ns early in its own lone deck, and with 100 nH a pin, on a quiet output.
io_noise_selftest: $(IO_NOISE_DIR)/arrivals_fast.tsv
	@$(call expect_failure,$(PIN) python3 -B scripts/io/io_noise.py $(IO_NOISE_ARGS) --corners fast --patterns hold_rise \
	    --shift 'dec_csi[0]=-0.4' --out $(IO_NOISE_DIR)/selftest_early,early decoder data,'hold slack -')
	@$(call expect_failure,$(PIN) python3 -B scripts/io/io_noise.py $(IO_NOISE_ARGS) --corners fast --patterns lone_fall \
	    --victims 'dec_csi[0]' 'dec_data[3]' --shift 'dec_data[3]=-1.5' \
	    --out $(IO_NOISE_DIR)/selftest_victim,early lone victim,'lone_fall_dec_data_3: hold slack -')
	@$(call expect_failure,$(PIN) python3 -B scripts/io/io_noise.py $(IO_NOISE_ARGS) --corners fast --patterns hold_rise \
	    --package-inductance 100 --out $(IO_NOISE_DIR)/selftest_100nH,100 nH package,'quiet high output')

# The reset watch must fail where BIST takes the macros too early (the RTL with the
# BIST controller's hold cut from six cycles to one, in the bench's bist run) and where the
# sample FIFO is kept through a datapath hold (its reset no longer follows dp_run, in the
# resets run)
WATCH_FAULT_DIR := $(CHECKS_DIR)/watch_fault
.PHONY: reset_watch_selftest
reset_watch_selftest: bench_sources
	@rm -rf $(WATCH_FAULT_DIR) && mkdir -p $(WATCH_FAULT_DIR)/rtl
	@cp $(RTL) $(WATCH_FAULT_DIR)/rtl/
	@sed -i 's/localparam HOLD_CYCLES = 4.d6;/localparam HOLD_CYCLES = 4'"'"'d1;/' $(WATCH_FAULT_DIR)/rtl/pnie_bist.v
	@grep -q "HOLD_CYCLES = 4'd1;" $(WATCH_FAULT_DIR)/rtl/pnie_bist.v || { echo "reset_watch_selftest: no hold to cut"; exit 1; }
	@$(call expect_failure,env RTL_FILES="$(addprefix $(WATCH_FAULT_DIR)/rtl/,$(notdir $(RTL)))" NETLIST=$(RESET_WATCH_NETLIST) \
	    BENCH_DIR=$(BENCH_COPY) $(subst $(SIM_DIR)/reset_watch,$(WATCH_FAULT_DIR)/sim,$(call sim_check,reset_watch)) bist,reset watch with a short BIST hold,'rtl bist' 'A_BIST_EN')
	@rm -rf $(WATCH_FAULT_DIR)/rtl && mkdir -p $(WATCH_FAULT_DIR)/rtl
	@cp $(RTL) $(WATCH_FAULT_DIR)/rtl/
	@sed -i 's/sample_core_run <= dp_run & ~sample_reset_bit;/sample_core_run <= ~sample_reset_bit;/' $(WATCH_FAULT_DIR)/rtl/pnie_clock_reset.v
	@grep -q "sample_core_run <= ~sample_reset_bit;" $(WATCH_FAULT_DIR)/rtl/pnie_clock_reset.v || { echo "reset_watch_selftest: no sample hold to cut"; exit 1; }
	@$(call expect_failure,env RTL_FILES="$(addprefix $(WATCH_FAULT_DIR)/rtl/,$(notdir $(RTL)))" NETLIST=$(RESET_WATCH_NETLIST) \
	    BENCH_DIR=$(BENCH_COPY) $(subst $(SIM_DIR)/reset_watch,$(WATCH_FAULT_DIR)/sim,$(call sim_check,reset_watch)) resets,reset watch with the sample FIFO kept through a hold,'rtl resets' 'left the FIFO after the hold')

# sign-off from a clean checkout: the bench sources, the flow from synthesis through its GDS
# and hand-off views, the sign-off command's release run and the project's own checks on
# the released layout, its netlist and the RTL.
# A release run compares its figures with runs/signoff.csv and refuses --record, so
# SIGNOFF_ARGS=--record first renews the record in a run of the checks that give its figures.
# The release run leaves the kit's extra rule decks out for a design of over 10,000 cells,
# so a DRC run of its own (main, density and extra decks) checks the same GDS once the
# release run has ended, beside the project's checks. Two DRC runs side by side on this
# die took more than 47 GB, and the kernel stopped some of their KLayout runs. The
# delay-mode runs of the three corners go beside them on cores of their own.
SIGNOFF_ARGS ?=
RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions
EXTRA_DRC_OUT := build/signoff_drc_extra
DELAY_CPUS ?= 8-13
DELAY_LOG := build/delays.log
SIGNOFF_CHECKS := check_floorplan check_utilization check_pads check_spares check_fill activity check_idle_power \
    check_reset_x check_scan_shift check_bist_netlist check_clock_gates check_passes check_lvs_netlist check_pad_labels
RELEASE_CHECKS := check_reset_watch reset_watch_selftest check_scan_capture check_scan_capture_selftest \
    em_report em_selftest check_cases unit_tests
RELEASE_NETLIST = $(FLOW_DIR)/$(RELEASE_STAGE)/$(DESIGN).v
RELEASE_CHECK_ARGS = CHECK_STAGE=$(RELEASE_STAGE) CHECK_SPEF=$(FLOW_DIR)/$(RELEASE_STAGE)/$(DESIGN).spef \
    GATESIM_NETLIST=$(RELEASE_NETLIST) SCAN_NETLIST=$(RELEASE_NETLIST)
# The line that runs the release checks and gathers their status calls make through
# SUBMAKE, so that make -n prints it rather than starting the sign-off command.
SUBMAKE = $(MAKE)
signoff:
	$(MAKE) bench_sources synth floorplan place grt cts route final gds
	status=0; \
	$(SUBMAKE) handoff || status=1; \
	$(if $(filter --record,$(SIGNOFF_ARGS)),signoff run $(SIGNOFF_CONFIG) --only $(RECORD_CHECKS) \
	    --out build/signoff_record $(SIGNOFF_ARGS) || status=1;) \
	signoff run $(SIGNOFF_CONFIG) --release $(filter-out --record,$(SIGNOFF_ARGS)) || status=1; \
	rm -f $(EXTRA_DRC_OUT).log; \
	signoff run $(SIGNOFF_CONFIG) --only drc --out $(EXTRA_DRC_OUT) > $(EXTRA_DRC_OUT).log 2>&1 & extra_drc=$$!; \
	$(SUBMAKE) -k -j3 delays CPUS=$(DELAY_CPUS) SIM_THREADS=2 > $(DELAY_LOG) 2>&1 & delays=$$!; \
	$(SUBMAKE) -k final_corner_report capture_report ir_figures || status=1; \
	$(SUBMAKE) -k $(SIGNOFF_CHECKS) $(RELEASE_CHECK_ARGS) || status=1; \
	$(SUBMAKE) -k $(RELEASE_CHECKS) $(RELEASE_CHECK_ARGS) || status=1; \
	if wait $$delays; then grep -h '^PASS\|^FAIL' $(DELAY_LOG); \
	else tail -n 20 $(DELAY_LOG); echo "signoff: a delay-mode run failed"; status=1; fi; \
	if wait $$extra_drc; then tail -n 3 $(EXTRA_DRC_OUT).log; \
	else tail -n 20 $(EXTRA_DRC_OUT).log; echo "signoff: the DRC run with the extra rule decks failed"; status=1; fi; \
	exit $$status
