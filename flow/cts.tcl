# ============================================================================
# cts.tcl : clock-tree trial on the placed database
# ============================================================================

source flow/setup.tcl
load_stage 4_place

# ============================================================================
# Tree
# ============================================================================
# SLVT buffers keep the tree inside its share of the insertion limit
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable

# Port budgets move to the built tree's mean arrival
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
check_placement -verbose
save_stage 5_cts

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_clock_latency -clocks pll_a
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_paths_by_unit
