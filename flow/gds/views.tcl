set design $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

read_db $::env(FINAL_DB)

# abstract of the chip
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# netlists for LVS, every cell with its supplies
write_verilog -include_pwr_gnd $views/$design.lvs.v

# The bond pad is metal alone and the kit has no netlist of it, so it goes in as an
# empty subcircuit and its pin joins the pad's net.
set bondpad_cdl $::env(WORK_DIR)/bondpad_70x70.cdl
set file [open $bondpad_cdl w]
puts $file ".SUBCKT bondpad_70x70 pad\n.ENDS"
close $file
write_cdl -include_fillers -masters [concat $::env(CDL_MASTERS) $bondpad_cdl] $views/$design.cdl
