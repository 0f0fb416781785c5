set out $::env(EM_DIR)
file mkdir $out

foreach lef [list $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) {*}$::env(SRAM_LEFS)] {
    read_lef $lef
}
foreach lib [list $::env(STDCELL_TYP_LIB) $::env(IO_TYP_LIB) {*}$::env(SRAM_TYP_LIBS)] {
    read_liberty $lib
}
read_def $::env(EM_DEF)
read_sdc $::env(FUNC_SDC)
read_spef $::env(EM_SPEF)

# workload activity
# The scope names are escaped in a copy first, because read_vcd would split the flat names
# of the simulator's dump (u_core/u_bist/address[0]$_DFFE_PP0P_) into scopes and buses.
set activity $::env(EM_ACTIVITY)
if {![file readable $activity]} {
    error "cannot read the activity file $activity"
}
set copy $out/activity.vcd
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
read_vcd -scope $::env(EM_SCOPE) $copy
file delete $copy
report_activity_annotation
report_power

# power of every instance
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set powers [open $out/instance_power.txt w]
puts $powers [join [list activity $activity] "\t"]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} {
        error "no timing instance for $name"
    }
    puts $powers [join [list $name [[$inst getMaster] getType] [lindex [sta::instance_power $cell $scene] 3]] "\t"]
}
close $powers

# switched capacitance and toggle rate of every signal net
set signals [open $out/signals.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set timing_net [sta::find_net $name]
    if {$timing_net eq "NULL" || $timing_net eq ""} {
        error "no timing net for $name"
    }
    set drivers [sta::net_driver_pins $timing_net]
    if {[llength $drivers] == 0} {
        puts $signals [join [list $name [$net getSigType] - 0 0 -] "\t"]
        continue
    }
    set driver [lindex $drivers 0]
    set toggles [get_property $driver activity]
    puts $signals [join [list $name [$net getSigType] [get_full_name $driver] \
        [$timing_net capacitance $scene max] [lindex $toggles 0] [lindex $toggles 2]] "\t"]
}
close $signals
puts "activity done"
