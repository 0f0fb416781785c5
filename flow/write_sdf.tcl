# Delays of one corner from a routed stage, for timed simulation of its netlist. One
# corner a session, as in the corner report.
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER)
set sdf $::env(SDF_FILE)
if {$corner ni {slow typ fast}} {
    error "corner $corner is none of slow, typ and fast"
}
source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
define_corners $corner
set upper [string toupper $corner]
read_liberty -corner $corner $::env(STDCELL_${upper}_LIB)
read_liberty -corner $corner $::env(IO_${upper}_LIB)
foreach lib $::env(SRAM_${upper}_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $flow_dir/$stage/$design.odb
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The timer leaves the set and clear arcs out, and the file would give them no delay. A
# datapath reset reaches the decoder pins through the output registers' clears, so they
# are timed here.
set sta_preset_clear_arcs_enabled 1

# parasitics
# PARASITICS_DIR may hold the sign-off extraction of each corner (CORNER_*.spef);
# otherwise the stage's own SPEF is read. A stage without either has no wires to time.
set spef $flow_dir/$stage/$design.spef
if {[info exists ::env(PARASITICS_DIR)] && $::env(PARASITICS_DIR) ne ""} {
    set extracted [glob -nocomplain $::env(PARASITICS_DIR)/${corner}_*.spef]
    if {[llength $extracted] != 1} {
        error "$::env(PARASITICS_DIR) holds [llength $extracted] SPEF files of corner $corner"
    }
    set spef [lindex $extracted 0]
}
if {![file exists $spef]} {
    error "the stage $stage has no SPEF ($spef)"
}
read_spef -corner $corner $spef

file mkdir [file dirname $sdf]
write_sdf -corner $corner -divider . $sdf
puts "write_sdf: $sdf, corner $corner, parasitics $spef"
