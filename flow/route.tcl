# ============================================================================
# route.tcl : global routing, repair on its parasitics, antenna check
# ============================================================================

source flow/setup.tcl
source flow/settings.tcl
load_stage 5_cts
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Layers
# ============================================================================
# Signals and clocks stay at or below M7; M8 and M9 carry the grid only.
# Clocks start on M4.  The platform's adjustment of 0.25 on every layer,
# with more held back on M2 and M3: the detailed route of run route_reflow
# left 71,623 violations after its first step, 86% of them on M2 and M3,
# where the global route had used 54.5% of M2 and 16.0% to 2.0% of M5 to M7.
set_routing_layers -signal M2-$top_signal_layer -clock $clock_tree_layer-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

pin_access
global_route -congestion_iterations 100 \
    -congestion_report_file $flow_db/5_2_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "Global route, before repair"
report_core_sinks "on the global route"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
set quick [expr {[info exists ::env(GFR_QUICK)] && $::env(GFR_QUICK)}]
if {!$quick} {
    # Slew and capacitance first, with 20% of slew margin and 10% of
    # capacitance margin, as routed wires come out slower still (259 pins
    # over the limit at SS in run signoff_reflow).  In run pass3_trial this
    # repair ran last, after the setup repair had reached +0.03 ps; with the
    # hold round between them the stage ended at -116.1 ps.  The setup
    # repair now comes right after it, and no repair that buffers for slew
    # follows it.
    repair_design -slew_margin 20 -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $flow_db/5_2_congestion_repair_design.rpt
    estimate_parasitics -global_routing

    # Setup to GFR_GRT_SETUP_MARGIN ps of slack (default 20): in run
    # pass3_trial the routed layout read 23 ps worse than the global route
    # on the u_reasm output select, whose buffer chains ran longer wires.
    # The setup repair comes before the scan hold cells and outside the
    # router's incremental mode: after the cells, which are added through
    # the database, it stopped with EST-0104 (inconsistent parasitics
    # state), inside the mode as well as outside.
    set grt_setup_margin [expr {[info exists ::env(GFR_GRT_SETUP_MARGIN)] ? $::env(GFR_GRT_SETUP_MARGIN) : 20.0}]
    repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_passes 1000
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $flow_db/5_2_congestion_repair_timing.rpt
    estimate_parasitics -global_routing

    # Scan inputs get their hold cells at the pin (scan_hold_at_loads).  The
    # resizer's hold round on global-route parasitics runs only with
    # GFR_GRT_HOLD=1.  In run pass3_trial it took 55 of the stage's 103
    # minutes for 21 buffers, as the setup slack of the paths that still
    # missed left it no room; the ECO repairs hold on extracted parasitics
    # with cells at the pins that miss (eco.tcl).  With GFR_GRT_HOLD=1 no
    # cell leaves a path under GFR_GRT_HOLD_SETUP_MARGIN ps of setup slack
    # (default 40).
    global_route -start_incremental
    scan_hold_at_loads 2 scan_hold_route
    global_route -end_incremental
    if {[info exists ::env(GFR_GRT_HOLD)] && $::env(GFR_GRT_HOLD)} {
        set grt_hold_setup_margin [expr {[info exists ::env(GFR_GRT_HOLD_SETUP_MARGIN)] ? $::env(GFR_GRT_HOLD_SETUP_MARGIN) : 40.0}]
        estimate_parasitics -global_routing
        repair_hold_rounds 5 0 $grt_hold_setup_margin
    }
}
global_connect
check_placement -verbose
save_stage 5_2_grt

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes SS -group_path_count 10 -format end
report_checks -path_delay min -scenes FF -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_paths_by_unit
check_antennas -report_file $flow_db/5_2_antennas.rpt
