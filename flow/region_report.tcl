# The logic regions of a stage's DEF: where each unit's cells stand (L_N between rows A and
# B, L_S between rows C and D, the corridor between the west and east macros of rows B and
# C) with each region's cell density, and the global-route use of the gcells at the
# corridor's corners by FB2 and FB3, in L_N, in L_S and in the corridor, from OpenROAD's own
# global route at the route stage's layer adjustments, read from its routing heat map for
# each direction. Writes $REPORT; the heat maps go beside it as CSV.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set design $::env(DESIGN)
set stage $::env(STAGE)
set report $::env(REPORT)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $flow_dir/$stage/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers
foreach {layers share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion

# FB2 stands west in row B; its east edge faces the corridor
proc macro_box {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return [$inst getBBox]
        }
    }
    error "corridor_use: no instance $pattern"
}
set fb2 [macro_box u_core/u_fb/u_bank2/u_macro]
set cir [macro_box u_core/u_cir_ram/u_macro]
set fb3 [macro_box u_core/u_fb/u_bank3/u_macro]
foreach value {xMin yMin xMax yMax} {
    set fb2_$value [expr {[$fb2 $value] / double($dbu)}]
    set cir_$value [expr {[$cir $value] / double($dbu)}]
    set fb3_$value [expr {[$fb3 $value] / double($dbu)}]
}
set fb0 [macro_box u_core/u_fb/u_bank0/u_macro]
set fb4 [macro_box u_core/u_fb/u_bank4/u_macro]
set core [$block getCoreArea]
set core_xMin [expr {[$core xMin] / double($dbu)}]
set core_xMax [expr {[$core xMax] / double($dbu)}]
set fb0_yMin [expr {[$fb0 yMin] / double($dbu)}]
set fb4_yMax [expr {[$fb4 yMax] / double($dbu)}]
set regions [list \
    L_N [list $core_xMin $fb2_yMax $core_xMax $fb0_yMin] \
    corridor [list $fb2_xMax $fb3_yMin $cir_xMin $fb2_yMax] \
    L_S [list $core_xMin $fb4_yMax $core_xMax $fb3_yMin]]

# cell area of each unit in each region, and each region's density over its rows
set units {}
set unit_area [dict create]
set region_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_core/(u_[a-z0-9_]+)/} $name -> unit]} {
    } elseif {[string match spare_* $name]} {
        set unit spares
    } else {
        set unit other
    }
    lassign [$inst getLocation] x y
    set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    set where elsewhere
    foreach {region box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set where $region
            break
        }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    foreach {table key} [list unit_area "$unit $where" region_area $where] {
        set before [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : 0.0}]
        dict set $table $key [expr {$before + $area}]
    }
    if {$unit ni $units} {
        lappend units $unit
    }
}
# free row area of each region: rows less the macros' keep-out blockages
proc row_area {box} {
    lassign $box x0 y0 x1 y1
    set total 0.0
    foreach row [$::block getRows] {
        set r [$row getBBox]
        set left [expr {max($x0, [$r xMin] / double($::dbu))}]
        set right [expr {min($x1, [$r xMax] / double($::dbu))}]
        set bottom [expr {[$r yMin] / double($::dbu)}]
        set top [expr {[$r yMax] / double($::dbu)}]
        if {$right > $left && $bottom >= $y0 - 1e-3 && $top <= $y1 + 1e-3} {
            set total [expr {$total + ($right - $left) * ($top - $bottom)}]
        }
    }
    return $total
}

set reach 100.0
# windows: name {x0 y0 x1 y1}
set windows [list \
    "north corner of FB2" [list $fb2_xMax [expr {$fb2_yMax - $reach}] [expr {$fb2_xMax + $reach}] [expr {$fb2_yMax + $reach}]] \
    "south corner of FB3" [list $fb3_xMax [expr {$fb3_yMin - $reach}] [expr {$fb3_xMax + $reach}] [expr {$fb3_yMin + $reach}]] \
    "corridor" [list $fb2_xMax $fb3_yMin $cir_xMin $fb2_yMax] \
    L_N [lindex $regions 1] \
    L_S [lindex $regions 5]]

set out [open $report w]
puts $out [format "stage %s, corridor %.1f um wide, FB2 east edge at x = %.2f um, FB2 %.2f to %.2f um high" \
    $stage [expr {$cir_xMin - $fb2_xMax}] $fb2_xMax $fb2_yMin $fb2_yMax]
foreach {region box} $regions {
    lassign $box x0 y0 x1 y1
    set rows [row_area $box]
    set cells [expr {[dict exists $region_area $region] ? [dict get $region_area $region] : 0.0}]
    puts $out [format "region %-9s %.2f to %.2f um high (%.1f um), rows %.0f um2, cells %.0f um2, density %.1f%%" \
        $region $y0 $y1 [expr {$y1 - $y0}] $rows $cells [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
puts $out [format "%-18s %12s %12s %12s %12s" "cell area (um2)" L_N corridor L_S elsewhere]
foreach unit [lsort $units] {
    set row [list]
    foreach where {L_N corridor L_S elsewhere} {
        lappend row [expr {[dict exists $unit_area "$unit $where"] ? [dict get $unit_area "$unit $where"] : 0.0}]
    }
    puts $out [format "%-18s %12.0f %12.0f %12.0f %12.0f" $unit {*}$row]
}
puts $out "use of the global route's capacity after the layer adjustments ($route_layer_adjustments), gcells whose centre lies in the window"
puts $out "(a gcell of no capacity, such as under a strap, reads 100%)"
puts $out [format "%-22s %-10s %7s %9s %9s %9s" window direction gcells mean_pct p90_pct at_100]
foreach direction {Horizontal Vertical} {
    gui::set_heatmap Routing Direction $direction
    gui::set_heatmap Routing rebuild
    set file [file rootname $report]_[string tolower $direction].csv
    gui::dump_heatmap Routing $file
    set stream [open $file]
    gets $stream
    set cells {}
    while {[gets $stream line] >= 0} {
        lappend cells [split $line ,]
    }
    close $stream
    if {[llength $cells] == 0} {
        error "corridor_use: the $direction heat map is empty"
    }
    foreach {name box} $windows {
        lassign $box x0 y0 x1 y1
        set count 0
        set sum 0.0
        set values {}
        set over 0
        foreach cell $cells {
            lassign $cell a b c d value
            set x [expr {($a + $c) / 2.0}]
            set y [expr {($b + $d) / 2.0}]
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                continue
            }
            incr count
            set sum [expr {$sum + $value}]
            lappend values $value
            if {$value >= 100.0} {
                incr over
            }
        }
        if {$count == 0} {
            error "corridor_use: no gcell in the window $name"
        }
        set p90 [lindex [lsort -real $values] [expr {int(0.9 * ($count - 1))}]]
        puts $out [format "%-22s %-10s %7d %9.1f %9.1f %9d" $name $direction $count [expr {$sum / $count}] $p90 $over]
    }
}
close $out
