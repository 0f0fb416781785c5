source flow/setup.tcl
source flow/settings.tcl
source flow/checks.tcl

load_stage final
set started [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/eco
file mkdir $reports

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "eco: no instance $name"
    }
    return $found
}

proc pin {inst_name pin_name} {
    set iterm [[inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc pin_net {inst_name pin_name} {
    set net [[pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin_name is on no net"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# spare groups and their gates, every input still on a tie cell
set groups [dict create]
foreach spare [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_} [$spare getName] -> group]} {
        dict lappend groups $group $spare
    }
}
set group_centres [dict create]
dict for {group members} $groups {
    set points [lmap member $members {centre $member}]
    dict set group_centres $group [list \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

proc spare_is_free {spare} {
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && ![string match *tielo* [[driver [$iterm getNet]] getName]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# the free spare gates of one master in the group nearest a cell
set used_spares {}
proc take_spares {anchor masters} {
    set here [centre [inst $anchor]]
    set order [lsort -real -index 1 [lmap {group point} $::group_centres {list $group [distance $here $point]}]]
    foreach entry $order {
        lassign $entry group reach
        set taken {}
        foreach master $masters {
            foreach spare [dict get $::groups $group] {
                if {[[$spare getMaster] getName] eq $master && $spare ni $taken && $spare ni $::used_spares
                        && [spare_is_free $spare]} {
                    lappend taken $spare
                    break
                }
            }
        }
        if {[llength $taken] == [llength $masters]} {
            lappend ::used_spares {*}$taken
            puts [format "eco: %s from %s, %.1f um from %s" [lmap spare $taken {$spare getName}] $group $reach $anchor]
            return [lmap spare $taken {$spare getName}]
        }
    }
    error "eco: no spare group has $masters free"
}

# nets whose pins change lose their wires and are routed again
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Spare gates are dont_touch from their stage on, and get it back once wired.
proc rewire {inst_name pin_name net} {
    set iterm [pin $inst_name $pin_name]
    [$iterm getInst] setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    if {[string match spare_* $inst_name]} {
        [$iterm getInst] setDoNotTouch 1
    }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

global_route -start_incremental

# E1: the datapath run flag takes its new value only where the divider wraps
# The select is the divider's present div_count == 3 decode, which also sets
# divider_ready, and never the div_count[1] net at the root of the clk_div4 tree.
set dp_run u_core/u_clock_reset/dp_run\$_DFF_PN0_
set divider_ready u_core/u_clock_reset/divider_ready\$_DFFE_PN0P_
set div_count0 [pin_net {u_core/u_clock_reset/div_count[0]$_DFF_PN0_} Q]
set ready_logic [driver [pin_net $divider_ready D]]
set wrap_decode {}
foreach iterm [$ready_logic getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set candidate [driver [$iterm getNet]]
    foreach input [$candidate getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $div_count0} {
            set wrap_decode [$iterm getNet]
        }
    }
}
if {$wrap_decode eq ""} {
    error "eco: no div_count == 3 decode feeds divider_ready"
}
if {[[driver $wrap_decode] getMaster] ne [[ord::get_db] findMaster sg13g2_nand2_1]} {
    error "eco: the divider decode [$wrap_decode getName] is not the inverted decode of a nand2"
}
set dp_run_next [pin_net $dp_run D]
set dp_run_net [pin_net $dp_run Q]
lassign [take_spares $dp_run sg13g2_mux2_1] dp_run_mux
set dp_run_hold [new_net eco_dp_run_next]
rewire $dp_run_mux S $wrap_decode
rewire $dp_run_mux A0 $dp_run_next
rewire $dp_run_mux A1 $dp_run_net
rewire $dp_run_mux X $dp_run_hold
rewire $dp_run D $dp_run_hold

# E2: a datapath reset or a BIST run while locked raises the lock-loss event
# lock_lost_on_hold = locked & (control[1] | bist_running), built as
#   control_n = !control[1]; hold_request = nand(control_n, bist_running_n)
#   lost_n = nand(locked, hold_request)
# The event clears the irq_status[2] logic's hold term (its B input) through a mux
# with the group's tie-low on A0, and the clock request of the register file takes
# hold_request where lost_n is low, so neither touches the sequencer's shared nets.
set irq_flop {u_core/u_spi_regs/irq_status[2]$_DFF_PN0_}
set irq_logic [[driver [pin_net $irq_flop D]] getName]
if {[[[inst $irq_logic] getMaster] getName] ne "sg13g2_nand2b_1"
        || [pin_net $irq_logic A_N] ne [pin_net {u_core/u_sequencer/lock_lost$_DFF_PN0_} Q]} {
    error "eco: irq_status\[2\] is not set by lock_lost through a nand2b"
}
set control1 [pin_net {u_core/u_spi_regs/control[1]$_DFFE_PN0P_} Q]
set locked [pin_net {u_core/u_sequencer/locked$_DFFE_PN0P_} Q]
set regs_gate u_core/u_clock_reset/u_gate_regs/u_gate
set regs_request [pin_net $regs_gate GATE]

# bist_running from the inverter on its net nearest the register file
set bist_running [pin_net {u_core/u_bist/bist_running$_DFFE_PN0P_} Q]
set best {}
foreach iterm [$bist_running getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$load getMaster] getName]]} {
        set reach [distance [centre $load] [centre [inst $irq_flop]]]
        if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach [[$load findITerm Y] getNet]]
        }
    }
}
if {$best eq ""} {
    error "eco: no inverter on bist_running"
}
set bist_running_n [lindex $best 1]
puts [format "eco: bist_running_n is %s, %.1f um from %s" [$bist_running_n getName] [lindex $best 0] $irq_flop]

lassign [take_spares $irq_flop {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_mux2_1}] control_inv request_nand event_mux
lassign [take_spares $regs_gate {sg13g2_nand2_1 sg13g2_mux2_1}] lost_nand gate_mux
set control_n [new_net eco_control_n]
set hold_request [new_net eco_hold_request]
set lost_n [new_net eco_lock_lost_on_hold_n]
set irq_hold [new_net eco_irq_hold]
set regs_enable [new_net eco_regs_clk_en]
set irq_hold_term [pin_net $irq_logic B]

rewire $control_inv A $control1
rewire $control_inv Y $control_n
rewire $request_nand A $control_n
rewire $request_nand B $bist_running_n
rewire $request_nand Y $hold_request
rewire $lost_nand A $locked
rewire $lost_nand B $hold_request
rewire $lost_nand Y $lost_n
rewire $event_mux S $lost_n
rewire $event_mux A1 $irq_hold_term
rewire $event_mux X $irq_hold
rewire $irq_logic B $irq_hold
rewire $gate_mux S $lost_n
rewire $gate_mux A0 $hold_request
rewire $gate_mux A1 $regs_request
rewire $gate_mux X $regs_enable
rewire $regs_gate GATE $regs_enable

# wires of the touched nets
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The new branches stay on Metal2 to Metal4, where the corridor's nets already run,
# so that Metal5 and Via4 change only where a split net had wire there before. The
# router's hook holds each rerouted net to that range in detailed routing too.
set eco_signal_layers Metal2-Metal4
set_routing_layers -signal $eco_signal_layers
set eco_nets [dict values $touched]
source $::env(ECO_NET_LAYERS_TCL)
global_route -end_incremental
puts "eco: [llength $used_spares] spare cells used, [dict size $touched] nets routed again: [lsort [dict keys $touched]]"

set routed_list [open $reports/nets_routed.txt w]
puts $routed_list [join [lsort [dict keys $touched]] \n]
close $routed_list
set used_list [open $reports/spares_used.txt w]
foreach spare [lsort [lmap spare $used_spares {$spare getName}]] {
    puts $used_list $spare
}
close $used_list

# detailed route of the touched nets; an antenna is cured by metal alone, since
# every free site holds decap or fill and a diode would change the base layers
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
    error "eco: $drc routing and $antennas antenna violations"
}

save_stage eco
file copy -force $::env(FUNC_SDC) $reports/$design.sdc
file copy -force $::env(SCAN_SDC) $reports/$design.scan.sdc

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

report_stage eco $started spares_used [llength $used_spares] nets_routed [dict size $touched] \
    drc_violations $drc antenna_violations $antennas
