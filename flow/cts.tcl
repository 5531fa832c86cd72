# ============================================================================
# cts.tcl : clock-tree trial on the placed database
# ============================================================================

source flow/setup.tcl
load_stage 4_place

# ============================================================================
# Tree
# ============================================================================
# SLVT buffers keep the tree inside its share of the insertion limit
# The trees start below the scan muxes, and every stage clock gate's output
# is listed too.  The PLL port nets get no tree: left to the builder, the
# switch's own flops on them were delayed by 620 ps to match the core
# tree, 500 ps after their clock gate.
set tree_nets {}
foreach mux {u_core_mux u_cp_mux u_reg_mux} {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins u_clkctl.$mux.u_ao/Y]]]
}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    if {![string match u_clkctl.* [get_full_name $gate]]} {
        lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
    }
}
puts "Clock trees on [llength $tree_nets] nets"

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -clk_nets $tree_nets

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
