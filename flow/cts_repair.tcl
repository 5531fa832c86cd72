# ============================================================================
# cts_repair.tcl : setup and hold repair on the built clock trees
# ============================================================================

source flow/setup.tcl
read_db $flow_db/5_1_tree.odb
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Repair on the built trees, SS for setup and FF for hold
# ============================================================================
# Hold is repaired with a 5 ps margin.  Most misses are scan paths between
# flops on two gated branches of the tree, which the builder balances only
# coarsely: 23,400 endpoints and -166 ps on the first attempt.  A cap of 5%
# stopped the repair after 8,847 buffers, so the cap is 20% and a repair
# that reaches it leaves its figures for the reports instead of stopping.
set quick [expr {[info exists ::env(GFR_QUICK)] && $::env(GFR_QUICK)}]
if {!$quick} {
    repair_design
    repair_timing -setup -repair_tns 100 -max_passes 2000

    # The platform's dont-use list (*xp*) bars the hold cells HB1xp67 to
    # HB4xp67.  With BUFx2 alone the repair stopped at -81 ps (RSZ-0064)
    # after 17,548 buffers; a repair with them then closed it (run
    # hold_cells).
    # One call stops with RSZ-0064 once a pass leaves misses (-40 ps after
    # 17,238 buffers); a second call went on from there and closed.  Up to
    # three calls, while each gains (repair_hold_rounds in setup.tcl).
    # No hold cell leaves a path under GFR_TREE_HOLD_SETUP_MARGIN ps of
    # setup slack (default 80).  Without that margin, run pass3_trial gave
    # the MAC input paths two HB4xp67 here, whose setup on placement
    # estimates stood 56 ps better than at global route.
    scan_hold_at_loads 2 scan_hold_tree
    estimate_parasitics -placement
    set tree_hold_setup_margin [expr {[info exists ::env(GFR_TREE_HOLD_SETUP_MARGIN)] ? $::env(GFR_TREE_HOLD_SETUP_MARGIN) : 80.0}]
    repair_hold_rounds 20 0 $tree_hold_setup_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 5_cts

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_design_area
report_clock_latency -clocks pll_a
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes SS -group_path_count 10 -format end
report_checks -path_delay min -scenes FF -group_path_count 10 -format end
report_checks -path_delay min -scenes FF
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_paths_by_unit
