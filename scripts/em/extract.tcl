set out $::env(EM_DIR)
file mkdir $out
set scale $::env(EM_SCALE)

read_db $::env(EM_DB)
foreach lib [list $::env(STDCELL_TYP_LIB) $::env(IO_TYP_LIB) {*}$::env(SRAM_TYP_LIBS)] {
    read_liberty $lib
}
read_sdc $::env(FUNC_SDC)

# instance currents at the judged condition
# The powers are those of the project's power report on the workload activity. The I/O
# cells are left at zero on the core supplies, because their drivers draw from IOVDD and
# IOVSS and their Liberty power does not say which supply it comes from.
set block [ord::get_db_block]
set powers [open $::env(EM_POWER)]
gets $powers header
set core_watts 0.0
set pad_watts 0.0
set count 0
while {[gets $powers line] >= 0} {
    lassign [split $line "\t"] name type watts
    if {[$block findInst $name] eq "NULL"} {
        error "$::env(EM_POWER) names $name, which is not in $::env(EM_DB)"
    }
    if {![string is double -strict $watts]} {
        error "$::env(EM_POWER): no power in the line '$line'"
    }
    if {[string match PAD* $type]} {
        set pad_watts [expr {$pad_watts + $watts}]
        set watts 0.0
    } else {
        set core_watts [expr {$core_watts + $watts}]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
    incr count
}
close $powers
if {$count != [llength [$block getInsts]]} {
    error "$::env(EM_POWER) has $count instances, $::env(EM_DB) [llength [$block getInsts]]"
}
set summary [open $out/summary.txt w]
puts $summary "database $::env(EM_DB)"
puts $summary "powers $::env(EM_POWER)"
puts $summary "[lindex [split $header \t] 0] [lindex [split $header \t] 1]"
puts $summary "corner typical 1.20 V 25 C"
puts $summary "core_power_w $core_watts"
puts $summary "pad_power_w $pad_watts"
puts $summary "scale $scale"
close $summary

# supplies enter at the bond pads
set dbu [$block getDbUnitsPerMicron]
foreach {supply volts} {VDD 1.2 VSS 0.0} {
    set net [$block findNet $supply]
    set sources [open $out/$supply.vsrc w]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $sources [format "%.3f, %.3f, %.3f, %s" \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                    [expr {([$box xMax] - [$box xMin]) / double($dbu)}] $volts]
            }
        }
    }
    close $sources
    set_pdnsim_net_voltage -net $supply -voltage $volts
}

foreach supply {VDD VSS} {
    analyze_power_grid -net $supply -vsrc $out/$supply.vsrc -enable_em \
        -em_outfile $out/$supply.em.csv -voltage_file $out/$supply.voltage.csv
}

# drawn metal of each supply net, in database units
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set shapes [open $out/$supply.shapes.txt w]
    puts $shapes "dbu $dbu"
    set vias [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                dict set vias [$via getName] $via
                puts $shapes "via [$via getName] [$box getViaXY]"
            } else {
                puts $shapes "wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    dict for {name via} $vias {
        foreach box [$via getBoxes] {
            puts $shapes "viabox $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $shapes "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box isVia]} {
                    puts $shapes "pinvia [$inst getName] [[$box getTechVia] getName]"
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] == 0} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                puts $shapes "pin [$inst getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
            }
        }
    }
    close $shapes
}

# places named in the report: macros and the clock tree's cells
set places [open $out/places.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] eq "BLOCK"} {
        puts $places [join [list macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            puts $places [join [list clock [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
        }
    }
}
close $places
puts "extract done"
