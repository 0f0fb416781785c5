read_db $::env(EM_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet VSS]

# frame buffer 2 and the middle one of its Metal5 VSS straps
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match {*u_bank2*} [$inst getName]]} {
        set macro $inst
    }
}
if {$macro eq ""} {
    error "no frame buffer 2 in $::env(EM_DB)"
}
set area [$macro getBBox]
set middle_y [expr {([$area yMin] + [$area yMax]) / 2}]
set strap ""
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getWireShapeType] ne "STRIPE"} {
            continue
        }
        if {[$box xMax] < [$area xMin] || [$box xMin] > [$area xMax]
            || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle_y)}]
        if {$strap eq "" || $distance < $best} {
            set strap $box
            set owner $swire
            set best $distance
        }
    }
}
if {$strap eq ""} {
    error "no Metal5 VSS strap over frame buffer 2"
}

# The mesh carries current round a narrowed piece, so the strap is first made the
# macro's only VSS feed. It keeps one TopVia1 stack at its west end and one Via4 stack to
# the macro's pins at its east end, and every other Via4 stack over the macro and every
# other TopVia1 stack on the strap is removed.
set west ""
set east ""
set vias {}
set removed 0
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            continue
        }
        set via [$box getBlockVia]
        set bottom [[$via getBottomLayer] getName]
        lassign [$box getViaXY] x y
        if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} {
            continue
        }
        set on_strap [expr {$y >= [$strap yMin] && $y <= [$strap yMax]}]
        if {$bottom eq "Metal4"} {
            if {$on_strap && ($east eq "" || $x > [lindex [$east getViaXY] 0])} {
                set east $box
            }
            lappend vias $box
        } elseif {$bottom eq "Metal5" && $on_strap} {
            if {$west eq "" || $x < [lindex [$west getViaXY] 0]} {
                set west $box
            }
            lappend vias $box
        }
    }
}
if {$west eq "" || $east eq ""} {
    error "no TopVia1 or Via4 stack on the chosen strap"
}
foreach box $vias {
    if {$box ne $east && $box ne $west} {
        odb::dbSBox_destroy $box
        incr removed
    }
}

# a neck of 0.1 um over 2 um half way between the two stacks
set neck_width [expr {$dbu / 10}]
set x0 [$strap xMin]
set y0 [$strap yMin]
set x1 [$strap xMax]
set y1 [$strap yMax]
set neck_x0 [expr {([lindex [$west getViaXY] 0] + [lindex [$east getViaXY] 0]) / 2 - $dbu}]
set neck_x1 [expr {$neck_x0 + 2 * $dbu}]
set neck_y0 [expr {($y0 + $y1) / 2 - $neck_width / 2}]
set neck_y1 [expr {$neck_y0 + $neck_width}]
set layer [$strap getTechLayer]
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {$box ne $strap && ![$box isVia] && [$box getTechLayer] eq $layer
            && [$box xMax] > $neck_x0 && [$box xMin] < $neck_x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            error "other Metal5 of VSS overlaps the neck"
        }
    }
}
odb::dbSBox_destroy $strap
odb::dbSBox_create $owner $layer $x0 $y0 $neck_x0 $y1 STRIPE
odb::dbSBox_create $owner $layer $neck_x0 $neck_y0 $neck_x1 $neck_y1 STRIPE
odb::dbSBox_create $owner $layer $neck_x1 $y0 $x1 $y1 STRIPE

set place [open $::env(EM_CASE_PLACE) w]
puts $place [format "VSS Metal5 %.3f %.3f %.3f %.3f" [expr {double($neck_x0) / $dbu}] \
    [expr {double($neck_y0) / $dbu}] [expr {double($neck_x1) / $dbu}] [expr {double($neck_y1) / $dbu}]]
close $place
puts [format "strap %.2f,%.2f %.2f,%.2f of %s narrowed to 0.1 um from x %.2f to %.2f, %d vias removed" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [$macro getName] [expr {double($neck_x0) / $dbu}] [expr {double($neck_x1) / $dbu}] $removed]
write_db $::env(EM_CASE_DB)
