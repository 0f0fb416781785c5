set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries, slow corner, macros last
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(IO_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# Pad cells come only from the RTL. Scan flops, latches and delay cells are left to
# the layout flow, and every flop is the one size whose scan twin the flow swaps in.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf* sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_*
}

# registers keep their names and polarity for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_flatten_separator /
read_rtl -top $::env(DESIGN) -language 1364-2005 {*}$::env(SYNTH_SOURCES)
read_sdc $::env(SYNTH_SDC)

# the scan enable pad has no reader until scan insertion
set_dont_touch [get_cells u_pad_scan_en]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(DESIGN).v

# cell counts and areas, logic cells without buffers and ties
set figures [dict create cells 0 logic_cells 0 flops 0 cell_area 0.0 macro_area 0.0 pads 0]
set usage [open $out/cells.txt]
foreach line [split [read $usage] \n] {
    if {[scan $line {%d %f %s} count area cell] != 3} {
        continue
    }
    if {[string match RM_IHPSG13_* $cell]} {
        dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[string match sg13g2_IOPad* $cell]} {
        dict incr figures pads $count
    } elseif {[string match sg13g2_* $cell]} {
        dict incr figures cells $count
        dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
        if {![regexp {^sg13g2_(buf|tie|dlygate)} $cell]} {
            dict incr figures logic_cells $count
        }
        if {[regexp {^sg13g2_s?dfr} $cell]} {
            dict incr figures flops $count
        }
    }
}
close $usage
set report [open $out/figures.txt w]
dict for {name value} $figures {
    puts $report [format "%-12s %.0f" $name $value]
}
close $report
