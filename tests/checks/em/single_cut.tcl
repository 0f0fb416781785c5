read_db $::env(EM_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet VSS]

# frame buffer 2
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
set middle_x [expr {([$area xMin] + [$area xMax]) / 2}]
set middle_y [expr {([$area yMin] + [$area yMax]) / 2}]

# The mesh shares a stack's current with its neighbours, so the stack nearest the
# macro's centre is left as the only Via4 stack between the Metal5 straps and the
# macro's VSS pins, and then cut down to one cut.
set kept ""
set stacks {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] || [[[$box getBlockVia] getBottomLayer] getName] ne "Metal4"} {
            continue
        }
        lassign [$box getViaXY] x y
        if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} {
            continue
        }
        lappend stacks $box
        set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$kept eq "" || $distance < $best} {
            set kept $box
            set owner $swire
            set best $distance
        }
    }
}
if {$kept eq ""} {
    error "no Via4 stack on the VSS pins of frame buffer 2"
}
foreach box $stacks {
    if {$box ne $kept} {
        odb::dbSBox_destroy $box
    }
}

# the same array with one cut
set array [$kept getBlockVia]
set params [$array getViaParams]
$params setNumCutRows 1
$params setNumCutCols 1
set single [odb::dbVia_create $block [$array getName]_1cut]
$single setViaParams $params
lassign [$kept getViaXY] x y
odb::dbSBox_destroy $kept
odb::dbSBox_create $owner $single $x $y STRIPE

set cut_box ""
foreach box [$single getBoxes] {
    if {[[$box getTechLayer] getName] eq "Via4"} {
        set cut_box [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
}
if {[llength $cut_box] != 4} {
    error "the one-cut via has no single Via4 cut"
}
set place [open $::env(EM_CASE_PLACE) w]
puts $place [format "VSS Via4 %.3f %.3f %.3f %.3f" {*}[lmap value $cut_box {expr {double($value) / $dbu}}]]
close $place
puts [format "kept the Via4 stack at %.2f,%.2f on %s with one cut, %d stacks removed" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$macro getName] [expr {[llength $stacks] - 1}]]
write_db $::env(EM_CASE_DB)
