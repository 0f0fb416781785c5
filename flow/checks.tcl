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
