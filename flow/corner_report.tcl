# One session for each mode and corner, because a session of several corners
# mixes their latencies on generated clocks.
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
set upper [string toupper $corner]
read_liberty $::env(STDCELL_${upper}_LIB)
read_liberty $::env(IO_${upper}_LIB)
foreach lib $::env(SRAM_${upper}_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/$stage/$design.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]

# extracted wires once the stage has them, else the placement's estimate
set spef $flow_dir/$stage/$design.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The latency of a register's clock pin is its arrival less the time of the
# launching edge, which is half a period for a register behind an inverter.
# There the falling edge arrives first.
proc latency {pin clock} {
    set rise [get_property $pin arrival_max_rise]
    if {$rise < [get_property $pin arrival_max_fall]} {
        return $rise
    }
    expr {$rise - [get_property $clock period] / 2.0}
}

set report [open $flow_dir/$stage/corner_${mode}_$corner.txt w]

# slack
puts $report "slack, mode $mode, corner $corner, ns"
foreach {kind delay} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%-6s worst %8.3f  total %9.3f  failing endpoints %d" $kind $worst $total $failing]
}

# every clock at the clock pins of its registers, macros and clock gates left out
puts $report "\nclock arrivals at the register clock pins, late, ns"
puts $report [format "%-34s %6s %8s %8s %8s %8s" clock pins least mean most skew]
set latencies [dict create]
set by_clock [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $clock_gate_cell || [string match RM_* [get_property $cell ref_name]]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        set value [latency $pin $clock]
        dict set latencies [get_full_name $pin] $value
        dict lappend by_clock [get_name $clock] $value
    }
}
set means [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $by_clock $name]} {
        puts $report [format "%-34s %6d" $name 0]
        continue
    }
    set values [dict get $by_clock $name]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    dict set means $name [mean $values]
    puts $report [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] $least [mean $values] $most \
        [expr {$most - $least}]]
}

# registers on the paths of ports with a clock, which leaves out the asynchronous
# ones that set_max_delay bounds
puts $report "\nregisters on port paths, offset from the mean of their clock, ns"
puts $report [format "%-34s %6s %8s %8s" clock registers least most]
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[llength [get_property $path startpoint_clock]]} {
        lappend port_pins [get_property $path endpoint]
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[llength [get_property $path endpoint_clock]]} {
        lappend port_pins [get_property $path startpoint]
    }
}
set offsets [dict create]
foreach cell [lsort -unique [lmap pin $port_pins {get_full_name [get_cells -of_objects $pin]}]] {
    foreach pin [get_pins -quiet $cell/* -filter "is_register_clock==1"] {
        if {![dict exists $latencies [get_full_name $pin]]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            dict lappend offsets $name [expr {[dict get $latencies [get_full_name $pin]] - [dict get $means $name]}]
        }
    }
}
dict for {name values} $offsets {
    puts $report [format "%-34s %6d %8.3f %8.3f" $name [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# SRAM clock pins against the registers that feed and capture them
puts $report "\nSRAM clock pins against their registers, ns"
puts $report [format "%-44s %8s %8s %8s" pin arrival registers advance]
set advances {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set inputs [get_pins [list $name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN]]
    set registers [concat \
        [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells -flat]]
    set values {}
    foreach cell [lsort -unique $registers] {
        foreach pin [get_pins -quiet [get_full_name $cell]/* -filter "is_register_clock==1"] {
            if {[dict exists $latencies [get_full_name $pin]]} {
                lappend values [dict get $latencies [get_full_name $pin]]
            }
        }
    }
    foreach pin_name $sram_clock_pins {
        set pin [get_pins $name/$pin_name]
        set arrival [latency $pin [lindex [get_property $pin clocks] 0]]
        set advance [expr {[mean $values] - $arrival}]
        lappend advances $advance
        puts $report [format "%-44s %8.3f %8.3f %8.3f" $name/$pin_name $arrival [mean $values] $advance]
    }
}
puts $report [format "SRAM clock advance least %.3f ns, most %.3f ns" \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]

# worst failing endpoints
puts $report ""
close $report
report_checks -path_delay min_max -slack_max 0 -format end -group_path_count 20 -digits 3 \
    >> $flow_dir/$stage/corner_${mode}_$corner.txt
