source flow/setup.tcl
source flow/settings.tcl
source flow/scan.tcl
source flow/checks.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers

# The corridor between the west and east macros of rows B and C carries every route
# between L_N and L_S, so its own cells are held below the logic regions' density
# while the placer spreads them. The blockage goes once the cells stand, so that the
# spares and the repairs may use the corridor's rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc macro_box {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return [lmap value [list xMin yMin xMax yMax] {expr {[[$inst getBBox] $value] / double($::dbu)}}]
        }
    }
    error "place: no instance $pattern"
}
lassign [macro_box u_core/u_fb/u_bank2/u_macro] - - fb2_right fb2_top
lassign [macro_box u_core/u_fb/u_bank3/u_macro] - fb3_bottom
lassign [macro_box u_core/u_cir_ram/u_macro] cir_left
set corridor [list [expr {$fb2_right + $side_keepout}] $fb3_bottom [expr {$cir_left - $side_keepout}] $fb2_top]
set corridor_blockage [create_blockage -region $corridor -max_density $corridor_max_density]
puts [format "place: corridor %.2f %.2f %.2f %.2f um held at %g%% density while placing" {*}$corridor $corridor_max_density]

# a first placement gives the flops the places that the chains follow
global_placement -density 0.55
scan_stitch_chains

global_placement -timing_driven -incremental -density 0.55
odb::dbBlockage_destroy $corridor_blockage
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

set reports $flow_dir/place
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/wns.txt
report_tns -digits 3 >> $reports/wns.txt
report_checks -path_delay max -group_path_count 1 -digits 3 > $reports/paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 3 > $reports/ends.txt
report_checks -path_delay min -group_path_count 1 -digits 3 > $reports/hold.txt

check_endpoints $reports/unconstrained.txt
check_supplies

save_stage place
