# Every failing path of the scan capture cycle at one corner, sorted by class. In that
# cycle every test clock mux selects the clk pad, so the functional domains meet on one
# clock through different branches of the tree. One session for each corner.
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER)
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
set upper [string toupper $corner]
read_liberty $::env(STDCELL_${upper}_LIB)
read_liberty $::env(IO_${upper}_LIB)
foreach lib $::env(SRAM_${upper}_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/$stage/$design.odb
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]

# parasitics: the sign-off extraction of this corner where given, else the stage's own
set spef $flow_dir/$stage/$design.spef
if {[info exists ::env(PARASITICS_DIR)] && $::env(PARASITICS_DIR) ne ""} {
    set spef [glob $::env(PARASITICS_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
        error "$::env(PARASITICS_DIR) holds no single SPEF of corner $corner"
    }
}
read_spef $spef

# functional domain of a register: the first test clock mux up its clock net,
# through buffers, inverters and clock gates, or the core clock where there is none
set block [ord::get_db_block]
proc domain_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
            set net [$iterm getNet]
            break
        }
    }
    if {![info exists net]} {
        return none
    }
    for {set depth 0} {$depth < 200} {incr depth} {
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return clk
        }
        set source [$driver getInst]
        set name [string map {\\ {}} [$source getName]]
        if {[regexp {u_clock_reset/(u_[a-z0-9_]+_mux)/u_mux$} $name -> mux]} {
            return $mux
        }
        if {[[$source getMaster] isPad]} {
            return clk
        }
        set next NULL
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    error "the clock net of [$inst getName] loops"
}

proc pin_inst {pin} {
    set name [get_full_name $pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
        return NULL
    }
    $::block findInst [string map {\\ {}} [get_full_name $cell]]
}

proc class_of {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {$start_name eq "scan_en"} {
        return "scan enable"
    }
    if {$start_name eq "rst_n" || [regexp {/RESET_B$} $end_name]} {
        return reset
    }
    set start_inst [pin_inst $start]
    set end_inst [pin_inst $end]
    if {$start_inst eq "NULL" || $end_inst eq "NULL"} {
        return port
    }
    if {[[$end_inst getMaster] getName] eq $::clock_gate_cell} {
        return "clock gate"
    }
    if {[[$start_inst getMaster] isBlock] || [[$end_inst getMaster] isBlock]} {
        return macro
    }
    set from [domain_of $start_inst]
    set to [domain_of $end_inst]
    if {$from ne $to} {
        return "crossing $from>$to"
    }
    return "register $from"
}

set report_dir $flow_dir/$stage
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
    set report_dir $::env(REPORT_DIR)
}
set report_file $report_dir/capture_$corner.txt
set report [open $report_file.part w]
puts $report "scan capture, corner $corner, ns"
puts $report "parasitics $spef"

# every endpoint's worst path, with its class
set rows {}
foreach {kind delay} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e9}]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            incr failing
        }
        lappend rows [list $kind [class_of $path] $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts $report [format "%-6s worst %8.3f  endpoints %d  failing %d" $kind $worst [llength $paths] $failing]
}
if {![llength $rows]} {
    error "no path is timed in the capture mode"
}

# endpoints by class, with the worst path of each
set classes [dict create]
foreach row $rows {
    lassign $row kind class slack start end
    set key [list $kind $class]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 0 $row]
    }
    lassign [dict get $classes $key] count failing worst
    incr count
    if {$slack < 0} {
        incr failing
    }
    if {$slack < [lindex $worst 2]} {
        set worst $row
    }
    dict set classes $key [list $count $failing $worst]
}
puts $report "\nendpoints by class"
puts $report [format "%-6s %-36s %9s %8s %9s  %s" check class endpoints failing worst "startpoint  endpoint"]
foreach key [lsort [dict keys $classes]] {
    lassign [dict get $classes $key] count failing worst
    puts $report [format "%-6s %-36s %9d %8d %9.3f  %s  %s" {*}$key $count $failing [lindex $worst 2] \
        [lindex $worst 3] [lindex $worst 4]]
}

# every failing endpoint
puts $report "\nfailing endpoints"
foreach row [lsort -real -index 2 $rows] {
    lassign $row kind class slack start end
    if {$slack >= 0} {
        break
    }
    puts $report [format "%-6s %-36s %8.3f  %s  %s" $kind $class $slack $start $end]
}
close $report
file rename -force $report_file.part $report_file
