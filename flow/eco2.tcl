source flow/setup.tcl
source flow/settings.tcl
source flow/checks.tcl

load_stage eco
set started [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/eco2
file mkdir $reports

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# a spare gate is free while its output is open and every input is on a tie cell
proc spare_is_free {spare} {
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && ![string match *tielo* [driver_name [$iterm getNet]]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Spare gates are dont_touch from their stage on, and get it back once wired.
proc rewire {inst pin_name net} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco2: [$inst getName] has no pin $pin_name"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco2: net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

global_route -start_incremental

# E4: scan_en through a delay line of spare gates
# In the capture cycle the tester may raise scan_en at the clk edge itself, and the
# scan-enable tree then reaches the nearest scan-enable pins up to 2.1 ns before the
# clock tree reaches their flops. The pad's net is cut after the pad and led through
# whole spare groups near the pad, each a mux as buffer (S stays tied low), a nand
# with both inputs joined, a nor (B stays tied low) and the inverter. That is three
# inversions a group, so an even count of groups keeps the polarity.
set pad [$block findInst u_pad_scan_en]
if {$pad eq "NULL"} {
    error "eco2: no scan_en pad"
}
set pad_net [[$pad findITerm p2c] getNet]
set loads [lmap iterm [$pad_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $loads]} {
    error "eco2: the scan_en pad drives nothing"
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
        dict lappend spares $group $inst
    }
}
set here [centre $pad]
set candidates {}
dict for {group members} $spares {
    set gates [dict create]
    foreach member $members {
        set master [[$member getMaster] getName]
        if {$master in $spare_gates && [spare_is_free $member]} {
            dict set gates $master $member
        }
    }
    if {[dict size $gates] == [llength $spare_gates]} {
        set points [lmap member [dict values $gates] {centre $member}]
        set reach [tcl::mathfunc::min {*}[lmap point $points {distance $here $point}]]
        lappend candidates [list $reach $group $gates]
    }
}
# Four groups gave 0.74 ns at the fast corner, where 0.98 ns was missing, so eight
# are taken: the nearest to the pad, visited from the pad each to the next nearest.
set delay_groups 8
if {$delay_groups % 2} {
    error "eco2: a delay line of $delay_groups groups inverts scan_en"
}
if {[llength $candidates] < $delay_groups} {
    error "eco2: fewer than $delay_groups spare groups with every gate free"
}
set nearest [lrange [lsort -real -index 0 $candidates] 0 [expr {$delay_groups - 1}]]
proc group_centre {gates} {
    set points [lmap gate [dict values $gates] {centre $gate}]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}
set chosen {}
set point $here
while {[llength $nearest]} {
    set next [lindex [lsort -real -index 0 [lmap candidate $nearest {
        list [distance $point [group_centre [lindex $candidate 2]]] $candidate}]] 0 1]
    lappend chosen $next
    set point [group_centre [lindex $next 2]]
    set nearest [lsearch -all -inline -not -exact $nearest $next]
}

# from the pad onwards, the group's inverter last, since it drives the wire to the next group
set previous $pad_net
set used_spares {}
set index 0
foreach candidate $chosen {
    lassign $candidate reach group gates
    puts [format "eco2: %s, %.1f um from the scan_en pad" $group $reach]
    foreach {master inputs output} {sg13g2_mux2_1 {A0} X sg13g2_nand2_1 {A B} Y sg13g2_nor2_1 {A} Y
                                    sg13g2_inv_2 {A} Y} {
        set gate [dict get $gates $master]
        foreach input $inputs {
            rewire $gate $input $previous
        }
        incr index
        set previous [new_net eco_scan_en_delay_$index]
        rewire $gate $output $previous
        lappend used_spares $gate
    }
}
foreach load $loads {
    rewire [$load getInst] [[$load getMTerm] getName] $previous
}

# wires of the touched nets
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The new wires stay on Metal2 to Metal4 as in the first ECO, so that Metal5 and Via4
# change only where a rerouted net had wire there before.
set eco_signal_layers Metal2-Metal4
set_routing_layers -signal $eco_signal_layers
set eco_nets [dict values $touched]
source $::env(ECO_NET_LAYERS_TCL)
global_route -end_incremental
puts "eco2: [llength $used_spares] spare cells used, [dict size $touched] nets routed again: [lsort [dict keys $touched]]"

set routed_list [open $reports/nets_routed.txt w]
puts $routed_list [join [lsort [dict keys $touched]] \n]
close $routed_list
# every spare cell that either ECO has wired, for the spare-cell check
set used_list [open $reports/spares_used.txt w]
foreach spare [lsort [lmap inst [$block getInsts] {
        expr {[string match spare_* [$inst getName]] && [$inst getMaster] ne [[ord::get_db] findMaster $spare_tie]
              && ![spare_is_free $inst] ? [$inst getName] : [continue]}}]] {
    puts $used_list $spare
}
close $used_list

# detailed route of the touched nets, antennas cured by metal alone
file delete $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -bridge_antennas

# checks of the routed layout
global_connect
check_placement
check_supplies
check_endpoints $reports/unconstrained.txt
drt::check_drc -output_file $reports/drc.rpt
set drc [violation_count $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$drc || $antennas} {
    error "eco2: $drc routing and $antennas antenna violations"
}

save_stage eco2
file copy -force $::env(FUNC_SDC) $reports/$design.sdc
file copy -force $::env(SCAN_SDC) $reports/$design.scan.sdc
file copy -force $::env(CAPTURE_SDC) $reports/$design.capture.sdc

# parasitics as for the release, without the port nets
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set port_nets [dict create]
foreach net [get_nets -of_objects [get_ports *]] {
    dict set port_nets [get_full_name $net] 1
}
set inside {}
foreach net [get_nets *] {
    if {![dict exists $port_nets [get_full_name $net]]} {
        lappend inside $net
    }
}
write_spef -nets $inside $reports/$design.spef

report_stage eco2 $started spares_used [llength $used_spares] nets_routed [dict size $touched] \
    drc_violations $drc antenna_violations $antennas
