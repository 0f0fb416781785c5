set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# corners
define_corners slow fast typ
foreach corner {slow fast typ} {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_${upper}_LIB)
    read_liberty -corner $corner $::env(IO_${upper}_LIB)
    foreach lib $::env(SRAM_${upper}_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# wire models
source $::env(PLATFORM_DIR)/setRC.tcl

# cells the layout may add
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_1 sg13g2_dlh*}

# stage databases
# The netlist leaves out the pad ring's physical cells, which have no function.
proc save_stage {stage} {
    set folder $::flow_dir/$stage
    file mkdir $folder
    write_def $folder/$::design.def
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $folder/$::design.v
    write_db $folder/$::design.odb
}

proc load_stage {stage} {
    read_db $::flow_dir/$stage/$::design.odb
    read_sdc $::env(FUNC_SDC)
}
