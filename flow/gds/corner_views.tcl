set design $::env(DESIGN)
set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

# technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# One corner a session. With several corners loaded, a generated clock's latency
# and the written clock-to-output mix them.
set upper [string toupper $corner]
read_liberty $::env(STDCELL_${upper}_LIB)
read_liberty $::env(IO_${upper}_LIB)
foreach lib $::env(SRAM_${upper}_LIBS) {
    read_liberty $lib
}

read_db $::env(FINAL_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics
# The kit's extraction rules hold one typical model. The max and min RC corners
# scale its capacitance through the SPEF's unit, as the sign-off timing reads them.
set spef $views/${design}_$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {$scale != 1.0} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
        error "corner_views: $spef has no capacitance unit of 1 PF"
    }
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
}
read_spef $spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
