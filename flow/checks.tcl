proc check_endpoints {report} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    check_setup -verbose -unconstrained_endpoints > $report
    set loose {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s+(\S+)$} $line -> name] || $name in $sources} {
            continue
        }
        # a bound by set_max_delay alone is a constraint too
        set pins [get_pins -quiet $name]
        if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
            continue
        }
        lappend loose $name
    }
    close $file
    if {[llength $loose]} {
        error "[llength $loose] unconstrained endpoints, such as [lrange $loose 0 4] (see $report)"
    }
}

proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# worst and total slack of every scene, setup and hold, in ns
proc scene_slacks {} {
    set figures {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend figures \
            setup_wns_${name}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene max]}]] \
            setup_tns_${name}_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]] \
            hold_wns_${name}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene min]}]] \
            hold_tns_${name}_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    return $figures
}

# figures of a stage for the run table, one per line
proc report_stage {stage started args} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu ** 2}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu ** 2}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set figures [list \
        cells $cells \
        cell_area_um2 [format %.0f $cell_area] \
        utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        {*}$args \
        runtime_s [expr {[clock seconds] - $started}]]
    set file [open $::flow_dir/$stage/summary.txt w]
    foreach {key value} $figures {
        puts $file [format "%-28s %s" $key $value]
    }
    close $file
    puts "$stage: [join $figures { }]"
}

# entries of a global or detailed router's violation report, such as gcell edges
# over their adjusted capacity or rule violations
proc violation_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
