# pad-input arrivals of the decoder bus at the slow, typical and fast corners, one laypnr
# session a corner, on a stage's database with the sign-off command's extraction of that corner

IO_NOISE_STAGE ?= $(RELEASE_STAGE)
IO_NOISE_DIR ?= build/io_noise/$(IO_NOISE_STAGE)
IO_NOISE_SPEF_DIR ?= build/signoff/$(SIGNOFF_NAME)/parasitics
IO_SPEF_slow := slow_1p08V_125C
IO_SPEF_typ := typ_1p20V_25C
IO_SPEF_fast := fast_1p32V_m40C
IO_LIBS_slow = $(STDCELL_SLOW_LIB) $(IO_SLOW_LIB) $(SRAM_SLOW_LIBS)
IO_LIBS_typ = $(STDCELL_TYP_LIB) $(IO_TYP_LIB) $(SRAM_TYP_LIBS)
IO_LIBS_fast = $(STDCELL_FAST_LIB) $(IO_FAST_LIB) $(SRAM_FAST_LIBS)

$(IO_NOISE_DIR)/arrivals_%.tsv: $(FLOW_DIR)/$(IO_NOISE_STAGE)/$(DESIGN).odb scripts/io/pad_arrivals.tcl
	@mkdir -p $(IO_NOISE_DIR)
	IO_LIBS="$(IO_LIBS_$*)" IO_DB=$< IO_SPEF=$(IO_NOISE_SPEF_DIR)/$(IO_SPEF_$*).spef IO_SDC=$(FUNC_SDC) \
	    IO_ARRIVALS=$@ $(PIN) laypnr -exit scripts/io/pad_arrivals.tcl > $(IO_NOISE_DIR)/arrivals_$*.log 2>&1 \
	    || { tail -20 $(IO_NOISE_DIR)/arrivals_$*.log; rm -f $@; exit 1; }
