# ============================================================================
# drc_repair.tcl : further repair passes on the routed database
# ============================================================================

source flow/setup.tcl
source flow/settings.tcl
load_stage 6_route
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# Track grids above the top signal layer, kept to be made again
set saved_tracks [remove_upper_tracks]

# Repair passes (repair_route_steps in setup.tcl)
repair_route_steps $flow_db/6_1_repair_drc.rpt GFR_REPAIR

restore_tracks $saved_tracks

save_stage 6_1_repair
check_antennas -report_file $flow_db/6_1_repair_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
