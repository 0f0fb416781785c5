# four-state simulation checks: scripts in scripts/sim, run by the simulator through simulate.sh

SIM_DIR := build/gatesim
SIM_THREADS ?= 4
SIM_MODELS := $(addprefix $(KIT)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach size,$(SRAMS),sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v))

# the final netlist once the flow writes it
FINAL_NETLIST := $(FLOW_DIR)/final/$(DESIGN).v
GATESIM_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(SYNTH_NETLIST))
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(FLOW_DIR)/place/$(DESIGN).v)

sim_check = SIMULATE=tools/simulate.sh SIM_THREADS=$(SIM_THREADS) SIM_MODELS="$(SIM_MODELS)" \
    SIM_WORK=$(SIM_DIR)/$(1) scripts/sim/check_$(1).sh

check_reset_x: $(filter $(SYNTH_NETLIST),$(GATESIM_NETLIST))
	@RTL_FILES="$(RTL)" NETLIST=$(GATESIM_NETLIST) $(call sim_check,reset_x)

check_bist_netlist: $(filter $(SYNTH_NETLIST),$(GATESIM_NETLIST))
	@NETLIST=$(GATESIM_NETLIST) $(call sim_check,bist_netlist)

check_clock_gates: $(filter $(SYNTH_NETLIST),$(GATESIM_NETLIST))
	@RTL_FILES="$(RTL)" NETLIST=$(GATESIM_NETLIST) $(call sim_check,clock_gates)

check_scan_shift: $(if $(filter $(FLOW_DIR)/place/$(DESIGN).v,$(SCAN_NETLIST)),$(PLACE_DB))
	@NETLIST=$(SCAN_NETLIST) $(call sim_check,scan_shift)

# activity of the bench's workload and idle runs for the idle-power check, dumped only within
# the windows that the bench prints
activity: $(filter $(SYNTH_NETLIST),$(GATESIM_NETLIST))
	@NETLIST=$(GATESIM_NETLIST) WORKLOAD_ACTIVITY=$(WORKLOAD_ACTIVITY) IDLE_ACTIVITY=$(IDLE_ACTIVITY) \
	    SIMULATE=tools/simulate.sh SIM_THREADS=$(SIM_THREADS) SIM_MODELS="$(SIM_MODELS)" SIM_WORK=$(SIM_DIR)/activity \
	    $(PIN) scripts/sim/write_activity.sh
