proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

# the net of an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
    set net [pin_net $inst $pin]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

proc scan_enable_net {} {
    output_net [[ord::get_db_block] findInst u_pad_scan_en] p2c
}

proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $::scan_flop]
    set enable [scan_enable_net]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_dfrbpq_* [$master getName]]} {
            continue
        }
        set name [$inst getName]
        set flop [odb::dbInst_create $block $scan_master "${name}_scan"]
        foreach pin {D CLK RESET_B Q} {
            set net [pin_net $inst $pin]
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $flop rename $name
        incr swapped
    }
    puts "scan: $swapped flops replaced by $::scan_flop"
}

# A flop's clock branch is the first cell before its clock pin that is not a
# buffer or inverter, such as a clock gate, a test clock mux or the clock pad.
proc clock_branch {inst} {
    set net [pin_net $inst CLK]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# instance name without the escapes of flattened hierarchy
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The dec_data bit that a scan mux tie cell feeds, found through the mux and any buffers.
proc scan_out_bit {tie} {
    set net [pin_net $tie L_LO]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^u_pad_dec_data_(\d+)$} [$inst getName] -> bit]} {
                return $bit
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set next [$out getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    error "scan: [$tie getName] reaches no dec_data pad"
}

proc synchronizer_second_stage {first} {
    foreach iterm [[output_net $first Q] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::scan_flop && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
    }
    return ""
}

proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::scan_flop} {
            lassign [location $inst] x y
            lappend flops [list $inst $x $y [clock_branch $inst]]
        }
    }
    set total [llength $flops]
    set chains $::scan_chains

    # A synchronizer's first stage may feed only its second stage, so the second stage
    # follows it in the chain. The pair is ordered as one member at the first stage's
    # place and opened up once the chains are ordered.
    set second_of [dict create]
    set seconds [dict create]
    foreach flop $flops {
        set first [lindex $flop 0]
        if {![string match *stage1* [$first getName]]} {
            continue
        }
        set second [synchronizer_second_stage $first]
        if {$second ne ""} {
            dict set second_of $first $second
            dict set seconds $second 1
        }
    }
    set members {}
    foreach flop $flops {
        if {![dict exists $seconds [lindex $flop 0]]} {
            lappend members $flop
        }
    }

    # bands of equal count from south to north, in the order of the scan pads on the
    # west and east sides; a pair that would overfill a band waits for the next one
    set members [lsort -integer -index 2 $members]
    set bands {}
    set next 0
    set waiting {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
        set band {}
        set count 0
        set queue $waiting
        set waiting {}
        while {$count < $size} {
            if {[llength $queue]} {
                set queue [lassign $queue member]
            } elseif {$next < [llength $members]} {
                set member [lindex $members $next]
                incr next
            } else {
                break
            }
            set weight [expr {[dict exists $second_of [lindex $member 0]] ? 2 : 1}]
            if {$count + $weight > $size} {
                lappend waiting $member
                continue
            }
            lappend band $member
            incr count $weight
        }
        if {$count != $size} {
            error "scan: chain $chain holds $count flops, not $size"
        }
        set waiting [concat $waiting $queue]
        lappend bands $band
    }
    if {[llength $waiting] || $next < [llength $members]} {
        error "scan: flops left over after the chains"
    }

    # scan outputs: the tie cells of the scan mux, by the dec_data bit they feed
    set outputs [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [string match u_core/u_scan_mux/* [plain_name $inst]]} {
            dict set outputs [scan_out_bit $inst] $inst
        }
    }
    if {[dict size $outputs] != $chains} {
        error "scan: found [dict size $outputs] scan mux inputs for $chains chains"
    }

    set latch_master [[ord::get_db] findMaster $::lockup_latch]
    set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
    set row [expr {100 * $dbu}]
    set latches 0
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        # within a band, one clock branch after the other from west to east,
        # each in rows of 100 um that turn at their ends
        set branches [dict create]
        foreach flop [lindex $bands $chain] {
            dict lappend branches [lindex $flop 3] $flop
        }
        set ordered {}
        dict for {branch members} $branches {
            set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
            lappend ordered [list $mean $members]
        }
        set order {}
        foreach group [lsort -real -index 0 $ordered] {
            set members [lindex $group 1]
            set rows [dict create]
            foreach member $members {
                dict lappend rows [expr {[lindex $member 2] / $row}] $member
            }
            set turn 0
            foreach key [lsort -integer [dict keys $rows]] {
                set sorted [lsort -integer -index 1 [dict get $rows $key]]
                if {$turn} {
                    set sorted [lreverse $sorted]
                }
                lappend order {*}$sorted
                set turn [expr {!$turn}]
            }
        }

        lappend orders $order
    }

    # each synchronizer pair opened up, the second stage right after the first
    set opened {}
    foreach order $orders {
        set chain_order {}
        foreach member $order {
            lappend chain_order $member
            set first [lindex $member 0]
            if {[dict exists $second_of $first]} {
                lappend chain_order [lreplace $member 0 0 [dict get $second_of $first]]
            }
        }
        lappend opened $chain_order
    }
    set orders $opened

    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [lindex $orders $chain]

        set serial_in [output_net [$block findInst u_pad_adc_data_$chain] p2c]
        set previous ""
        foreach member $order {
            lassign $member flop x y branch
            if {$previous eq ""} {
                [$flop findITerm SCD] connect $serial_in
            } else {
                lassign $previous before - - before_branch
                set data [output_net $before Q]
                if {$branch ne $before_branch} {
                    # lock-up latch, open while the launching clock is low
                    set name "scan_lockup_${chain}_$latches"
                    set latch [odb::dbInst_create $block $latch_master $name]
                    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
                    [$latch findITerm D] connect $data
                    [$latch findITerm GATE_N] connect [pin_net $before CLK]
                    [$latch findITerm RESET_B] connect [output_net $tie L_HI]
                    set data [output_net $latch Q]
                    incr latches
                }
                [$flop findITerm SCD] connect $data
            }
            set previous $member
        }

        # the chain's end takes the place of the tie cell at the scan mux
        set tie [dict get $outputs $chain]
        set tie_net [pin_net $tie L_LO]
        set serial_out [output_net [lindex $previous 0] Q]
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $serial_out
            }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        puts "scan: chain $chain has [llength $order] flops, from adc_data\[$chain\] to dec_data\[$chain\]"
    }
    puts "scan: $total flops in $chains chains, $latches lock-up latches"
}
