source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc pass {text} {
    puts "pass $text"
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# utilization: standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] in {COVER COVER_BUMP}} {
        continue
    }
    if {[string match bondpad* [$master getName]]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The back end still adds its share, so the placed layout must stand where that share
# takes it to between 51% and 52% routed, the outline being frozen for this design.
set final_share [expr {1.0 + $backend_growth}]
proc placed_share {routed} {
    expr {100.0 * ($::macro_area + ($routed * $::core_area - $::macro_area) / $::final_share) / $::core_area}
}
set ceiling [placed_share $core_utilization]
set floor [placed_share [expr {$core_utilization - 0.01}]]
set text [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), %.1f%% to %.1f%% at placement for %.0f%% to %.0f%% routed" \
    $utilization $cell_area $macro_area $core_area $floor $ceiling [expr {100.0 * $core_utilization - 1.0}] [expr {100.0 * $core_utilization}]]
if {$utilization > $ceiling || $utilization < $floor} {
    fail $text
} else {
    pass $text
}
if {abs($core_utilization - 0.52) > 1e-9} {
    fail "the flow sizes the core for $core_utilization, not 0.52"
}
set width [microns [$die dx]]
set height [microns [$die dy]]
if {$width != $height} {
    fail "die $width x $height um is not square"
} else {
    pass "square die of $width um"
}

# macro rows, north to south, with their orientations and the keep-outs of each macro
if {[llength $macros] != 9} {
    fail "[llength $macros] macros, not 9"
}
set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend rows [list $inst [$box yMax]]
}
set rows [lsort -integer -decreasing -index 1 $rows]
set row_index -1
set row_top ""
set row_boxes [dict create]
set misses $failures
set expected {R0 MX R0 MX}
foreach entry $rows {
    lassign $entry inst top
    set box [$inst getBBox]
    if {$row_top eq "" || [$box yMax] < $row_top - 200 * $dbu} {
        incr row_index
        set row_top [$box yMax]
    }
    set name [plain_name $inst]
    set orientation [$inst getOrient]
    set want [lindex $expected $row_index]
    if {$orientation ne $want} {
        fail "$name is $orientation in row [string index ABCD $row_index], the plan has $want"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fail "$name is off the manufacturing grid"
    }
    dict lappend row_boxes $row_index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    # keep-out: pin edge down for R0, up for MX
    set below [expr {$orientation eq "R0" ? $pin_keepout : $side_keepout}]
    set above [expr {$orientation eq "R0" ? $side_keepout : $pin_keepout}]
    set keepout [list [expr {max([$core xMin], [$box xMin] - round($side_keepout * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round($below * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round($side_keepout * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round($above * $dbu))}]]
    lassign $keepout left bottom right upper
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $bottom && [$other yMin] < $upper} {
            fail "[plain_name $cell] stands in the keep-out of $name"
            break
        }
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set box2 [$other getBBox]
        if {[$box2 xMax] > $left && [$box2 xMin] < $right && [$box2 yMax] > $bottom && [$box2 yMin] < $upper} {
            fail "[plain_name $other] overlaps $name or its keep-out"
        }
    }
}
dict for {row boxes} $row_boxes {
    set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    if {$west != [$core xMin] || $east != [$core xMax]} {
        fail "row [string index ABCD $row] is not flush with the core's west and east edges"
    }
}
if {[lindex [dict get $row_boxes 0] 0 3] != [$core yMax] || [lindex [dict get $row_boxes 3] 0 1] != [$core yMin]} {
    fail "rows A and D are not flush with the core's north and south edges"
}
if {$row_index != 3} {
    fail "the macros stand in [expr {$row_index + 1}] rows, not 4"
} elseif {$failures == $misses} {
    pass "macros in rows A to D, R0 and MX as planned, keep-outs $pin_keepout um on pin edges and $side_keepout um on sides"
}

# supply straps over each macro: Metal5 share of the macro's height
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
                    continue
                }
                if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax] && [$wire getDX] > [$wire getDY]} {
                    incr covered [$wire getDY]
                }
            }
        }
    }
    set share [expr {double($covered) / [$box getDY]}]
    if {$share > 0.25} {
        fail [format "Metal5 straps take %.0f%% of [plain_name $inst]" [expr {100 * $share}]]
    } elseif {$covered == 0} {
        fail "no Metal5 strap crosses [plain_name $inst]"
    }
}

# pad ring: sides by interface, supplies on every side
set sides [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad] || ![string match u_pad_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set name [string range [$inst getName] 6 end]
    dict lappend sides $side $name
    switch -glob $name {
        adc_* {set want west}
        dec_* {set want east}
        vdd_* - vss_* - iovdd_* - iovss_* {set want [lindex [regexp -inline {_(west|east|south|north)\d+$} $name] 1]}
        default {set want south}
    }
    if {$side ne $want} {
        fail "pad $name is on the $side side, the plan has $want"
    }
}
set counts [dict create]
dict for {side names} $sides {
    foreach kind {vdd vss iovdd iovss} {
        dict set counts $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict incr counts $kind [llength [lsearch -all -glob $names ${kind}_*]]
    }
    if {![llength [lsearch -glob $names vdd_*]] || ![llength [lsearch -glob $names vss_*]]} {
        fail "the $side side has no VDD or no VSS pad"
    }
}
if {[dict get $counts vdd] != 6 || [dict get $counts vss] != 6 || [dict get $counts iovdd] + [dict get $counts iovss] != 8} {
    fail "supply pads $counts, the plan has 6 VDD, 6 VSS and 8 I/O supply pads"
}
set total [tcl::mathop::+ {*}[lmap {side names} $sides {llength $names}]]
if {$total != 59} {
    fail "$total pads, not 59"
} else {
    pass "59 pads, sample bus west, decoder bus east, control south, supplies on every side"
}

# scan chains: from each adc_data pad through SCD pins and lock-up latches to the scan mux
set flops 0
set plain 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master eq $scan_flop} {
        incr flops
    } elseif {[string match sg13g2_dfr* $master] || [string match sg13g2_sdfr* $master]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops are not $scan_flop"
}
# what a scan net reaches through buffers and inverters: scan flops, lock-up latches, the scan mux
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match sg13g2_sdfr* $master]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && $master eq $::lockup_latch} {
                lappend found [list latch $inst]
            } elseif {$pin eq "A1" && [string match u_core/u_scan_mux/* [plain_name $inst]]} {
                lappend found [list end $inst]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend nets [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
    }
    return $found
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[[$block findInst u_pad_adc_data_$chain] findITerm p2c] getNet]
    set length 0
    set last ""
    set ended 0
    while {$length <= $flops} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        lassign [lindex $loads 0] kind inst
        if {$kind eq "end"} {
            set ended 1
            break
        }
        if {$kind eq "flop"} {
            incr length
            set last [plain_name $inst]
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
        fail "chain $chain from adc_data\[$chain\] does not reach the scan mux after $length flops"
    }
    if {[string match *stage1* $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[llength $lengths] != 8 || $longest - $shortest > 1 || [tcl::mathop::+ {*}$lengths] != $flops} {
    fail "chains of $lengths flops for $flops scan flops, not 8 chains balanced within one flop"
} else {
    pass "8 chains of $shortest to $longest flops hold all $flops scan flops"
}

# routing layers for signals
if {![regexp {^Metal(\d)-Metal(\d)$} $signal_layers -> low high] || $low < 1 || $high > 5 || $top_signal_layer ne "Metal5"} {
    fail "signal layers $signal_layers, the plan allows Metal1 to Metal5"
} else {
    pass "signals routed on $signal_layers"
}

if {$failures} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: all targets met"
