# ============================================================================
# droute.tcl : detailed routing on the global route's guides
# ============================================================================

source flow/setup.tcl
source flow/settings.tcl
load_stage 5_2_grt
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
if {![grt::have_routes]} {
    error "5_2_grt holds no global route"
}

detailed_route \
    -output_drc $flow_db/6_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# The platform has no antenna rules; the check runs and must find nothing
check_antennas -report_file $flow_db/6_route_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
save_stage 6_route
report_design_area
