set_thread_count $::env(THREADS)

# views at the typical corner
foreach lef [list $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(SRAM_LEFS)] {
    read_lef $lef
}
foreach lib [list $::env(STDCELL_TYP_LIB) $::env(IO_TYP_LIB) {*}$::env(SRAM_TYP_LIBS)] {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted, $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement, no routed design yet"
}

# activity of the run
# The simulator writes flat instance names as they stand (u_core/u_bist/address[0]$_DFFE_PP0P_),
# which read_vcd takes for a hierarchy and a bus. A copy with escaped scope names is read instead.
set activity $::env(POWER_ACTIVITY)
if {![file readable $activity]} {
    error "cannot read the activity file $activity"
}
set copy $::env(POWER_REPORT).vcd
set source [open $activity]
set target [open $copy w]
while {[gets $source line] >= 0} {
    if {[regexp {^(\s*\$scope\s+\S+\s+)(\S+)(\s+\$end.*)$} $line -> head name tail]} {
        set line $head[string map {/ \\/ [ \\[ ] \\]} $name]$tail
    }
    puts $target $line
    if {[string match {$enddefinitions*} [string trim $line]]} {
        break
    }
}
fconfigure $source -translation binary
fconfigure $target -translation binary
fcopy $source $target
close $source
close $target
read_vcd -scope $::env(POWER_SCOPE) $copy
file delete $copy

set report [open $::env(POWER_REPORT) w]
puts $report "design: $::env(POWER_DEF)"
puts $report "activity: $activity"
puts $report "parasitics: $parasitics"
puts $report "corner: typical, 1.20 V, 25 C"
close $report
report_activity_annotation >> $::env(POWER_REPORT)
report_power >> $::env(POWER_REPORT)
