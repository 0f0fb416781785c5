set flow_dir $::env(FLOW_DIR)
set design $::env(DESIGN)
set figures $::env(FIGURES_DIR)
set image $::env(IMAGE)
file mkdir $figures

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# the grid is dropped in the picture's session only, so that cells and congestion show
proc drop_grid {} {
    foreach name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

switch $image {
    floorplan {
        read_def $flow_dir/floorplan/$design.def
        save_image -width 1400 $figures/floorplan.png
    }
    placement {
        read_def $flow_dir/place/$design.def
        drop_grid
        save_image -width 1400 $figures/placement.png
    }
    layout {
        read_def $flow_dir/final/$design.def
        save_image -width 1400 $figures/layout.png
    }
    eco - eco2 {
        # an ECO: its rewired spare gates and the nets routed again, framed by the area
        # of the spares on those nets
        read_def $flow_dir/$image/$design.def
        drop_grid
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set used [split [string trim [read [open $flow_dir/$image/spares_used.txt]]] \n]
        set routed [split [string trim [read [open $flow_dir/$image/nets_routed.txt]]] \n]
        set left 1e9
        set bottom 1e9
        set right -1e9
        set top -1e9
        set shown {}
        foreach name $used {
            set inst [$block findInst $name]
            set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
            if {![llength [lmap net $nets {expr {[string map {\\ {}} $net] in [string map {\\ {}} $routed] ? $net : [continue]}}]]} {
                continue
            }
            lappend shown $name
            set box [$inst getBBox]
            set left [expr {min($left, [$box xMin] / double($dbu))}]
            set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
            set right [expr {max($right, [$box xMax] / double($dbu))}]
            set top [expr {max($top, [$box yMax] / double($dbu))}]
        }
        if {![llength $shown]} {
            error "no used spare of $image is on a rerouted net"
        }
        foreach name $shown {
            select -type Inst -name $name -highlight 0
        }
        foreach name $routed {
            select -type Net -name $name -highlight 1
        }
        save_image -width 600 -area [list [expr {$left - 60}] [expr {$bottom - 60}] [expr {$right + 60}] [expr {$top + 60}]] \
            -display_option {{Nets/Signal} false} $figures/$image.png
    }
    congestion_corridor {
        # openroad draws congestion only from its own global route, so the
        # placed design is routed again here with the flow's layer settings
        source flow/settings.tcl
        read_def $flow_dir/place/$design.def
        set_routing_layers -signal $signal_layers
        set_global_routing_layer_adjustment Metal2 0.65
        set_global_routing_layer_adjustment Metal3 0.5
        set_global_routing_layer_adjustment Metal4-Metal5 0.15
        global_route -allow_congestion
        gui::set_heatmap Routing rebuild
        gui::set_heatmap Routing ShowLegend 1
        gui::set_heatmap Routing DisplayMin 50
        drop_grid

        # the corridor between rows B and C, with the pin edges of the rows around it
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
        set low [expr {([$core yMin] + 0.25 * [$core dy]) / $dbu}]
        set high [expr {([$core yMin] + 0.85 * [$core dy]) / $dbu}]
        set half [expr {0.35 * ($high - $low)}]
        save_image -width 1000 -area [list [expr {$middle - $half}] $low [expr {$middle + $half}] $high] \
            -display_option {{Heat Maps/Routing Congestion} true} $figures/congestion_corridor.png
    }
}
