# ============================================================================
# drc_repair.tcl : further repair passes on the routed database
# ============================================================================
# GFR_REPAIR_FROM and GFR_REPAIR_TO name the stages read and written
# (6_route and 6_1_repair; the ECO's routing reads 6_2_eco_edit and writes
# 6_2_eco).

source flow/setup.tcl
source flow/settings.tcl
set from [expr {[info exists ::env(GFR_REPAIR_FROM)] ? $::env(GFR_REPAIR_FROM) : "6_route"}]
set to   [expr {[info exists ::env(GFR_REPAIR_TO)] ? $::env(GFR_REPAIR_TO) : "6_1_repair"}]
load_stage $from
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_signal_layer -clock $clock_tree_layer-$top_signal_layer

# A route whose last step left no violation of the router's own check
# writes its report empty; such a route is saved unchanged (run
# route_reflow ended so).  Any other route gets the repair passes
# (repair_route_steps in setup.tcl), on the track grids up to the top
# signal layer.
set route_report $flow_db/${from}_drc.rpt
if {[file exists $route_report] && [file size $route_report] == 0} {
    puts "$route_report is empty: the route left no violation, no repair pass"
} else {
    set saved_tracks [remove_upper_tracks]
    repair_route_steps $flow_db/${to}_drc.rpt GFR_REPAIR
    restore_tracks $saved_tracks
}

save_stage $to
check_antennas -report_file $flow_db/${to}_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
