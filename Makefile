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

# settings and views that the synthesis and layout scripts read
export DESIGN FLOW_DIR THREADS PLATFORM_DIR FUNC_SDC SCAN_SDC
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

.PHONY: all synth floorplan place grt equiv images check_floorplan ci clean FORCE
.DELETE_ON_ERROR:

all: grt

include tools/synth.mk
include tools/layout.mk
include tools/equiv.mk

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
grt: $(GRT_DB)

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

# checks of every landing: the bench, the flow through global placement, equivalence,
# the early sign-off of the placed layout and the floorplan targets
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) equiv
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/$(DESIGN).def
	$(MAKE) check_floorplan

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/place $(FLOW_DIR)/grt $(FLOW_DIR)/images $(FLOW_DIR)/equiv

# simulation checks
.PHONY: check_reset_x check_scan_shift check_bist_netlist
include tools/sim.mk
