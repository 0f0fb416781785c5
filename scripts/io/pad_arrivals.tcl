# One session per corner, because a session of several corners mixes their
# latencies on generated clocks.
foreach name {IO_LIBS IO_DB IO_SPEF IO_SDC IO_ARRIVALS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

foreach lib $::env(IO_LIBS) {
    read_liberty $lib
}
read_db $::env(IO_DB)
read_spef $::env(IO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(IO_SDC)
set_propagated_clock [all_clocks]

# Each report is parsed for the pad input (c2p) of the data pin. Input pins are
# listed so that the pad's own delay stands apart from the wire in front of it.
set scratch $::env(IO_ARRIVALS).report
proc path_lines {delay edge direction pad port} {
    report_checks -path_delay $delay -${edge}_from [get_clocks clk_div4] \
        -${direction}_through [get_pins $pad/c2p] -to [get_ports $port] \
        -format full_clock_expanded -fields {input_pins slew} -digits 4 > $::scratch
    set file [open $::scratch]
    set text [read $file]
    close $file
    return [split $text \n]
}

# The capture clock is reported by its latency at the port alone, so dec_clk's
# own pad input is read from its vertex, per edge and per early or late path.
proc clock_arrival {pin edge delay} {
    set vertex [[get_pins $pin] vertices]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
    if {$path eq "NULL" || $path eq ""} {
        error "$pin has no $delay $edge arrival"
    }
    set arrival [expr {[$path arrival] * 1e9}]
    if {$edge eq "fall"} {
        set arrival [expr {$arrival - [get_property [get_clocks clk_div4] period] / 2.0}]
    }
    return [format %.4f $arrival]
}

set out [open $::env(IO_ARRIVALS) w]
puts $out "port\tcheck\tlaunch\tdirection\tdata_c2p_ns\tdata_c2p_slew_ns\tdata_pin_ns\tclock_edge_ns\tclock_pin_ns\tslack_ns"

# dec_clk itself, as the rows of the port dec_clk
foreach edge {rise fall} {
    foreach delay {min max} {
        set slew [get_property [get_pins u_pad_dec_clk/c2p] slew_${delay}_${edge}]
        puts $out [join [list dec_clk $delay $edge $edge [clock_arrival u_pad_dec_clk/c2p $edge $delay] \
            [format %.4f $slew] [clock_arrival u_pad_dec_clk/pad $edge $delay] 0 0 0] \t]
    }
}

set ports {}
foreach port [get_ports {dec_valid dec_sof dec_data[*] dec_csi[*]}] {
    lappend ports [get_full_name $port]
}

foreach port [lsort -dictionary $ports] {
    regsub -all {\[|\]} $port {_} pad
    set pad u_pad_[string trimright $pad _]
    foreach check {min max} {
        foreach edge {rise fall} {
            foreach direction {rise fall} {
                set section data
                set found [dict create]
                foreach line [path_lines $check $edge $direction $pad $port] {
                    set fields [regexp -all -inline {\S+} $line]
                    if {[string match "*data arrival time*" $line]} {
                        set section capture
                    }
                    if {[regexp {clock dec_clk \((rise|fall) edge\)} $line] && $section eq "capture"} {
                        dict set found clock_edge [lindex $fields 1]
                    }
                    if {[string match "*$pad/c2p *" $line] && $section eq "data"} {
                        dict set found data_c2p [lindex $fields end-3]
                        dict set found data_slew [lindex $fields end-5]
                    }
                    if {[string first " $port (out)" $line] >= 0 && $section eq "data"} {
                        dict set found data_pin [lindex $fields end-3]
                    }
                    if {[string match "*clock network delay*" $line] && $section eq "capture"} {
                        dict set found clock_pin [lindex $fields 1]
                    }
                    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
                        dict set found slack $slack
                    }
                }
                set row [list $port $check $edge $direction]
                foreach key {data_c2p data_slew data_pin clock_edge clock_pin slack} {
                    if {![dict exists $found $key]} {
                        error "$port $check $edge $direction: no $key in the report"
                    }
                    lappend row [dict get $found $key]
                }
                puts $out [join $row \t]
            }
        }
    }
}
close $out
file delete $scratch
puts "pad arrivals: [expr {[llength $ports] * 8}] paths written to $::env(IO_ARRIVALS)"
