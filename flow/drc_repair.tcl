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

# Repair passes
# The first pass keeps every routed net (incremental mode, 3) and only
# finds the violations left by the route; the passes after it are the
# router's own repair steps from its fourth onward.
set shape 8
set mark  32
set max_steps [expr {[info exists ::env(GFR_REPAIR_STEPS)] ? $::env(GFR_REPAIR_STEPS) : 20}]
set schedule {
    {7  0  3   1  0    1 0.950 3 0}
    {7  0  8   1  1    2 0.950 0 0}
    {7 -1  8   1  1    2 0.950 0 0}
    {7 -2  8   1  1    2 0.950 0 0}
    {7 -3  8   1  1    2 0.950 0 0}
    {7 -4  8   1  1    2 0.950 0 0}
    {7 -5  8   1  1    2 0.950 0 0}
    {7 -6  8   1  1    2 0.950 0 0}
    {7  0  8   2  1    3 0.950 0 0}
    {7 -1  8   2  1    3 0.950 0 0}
    {7 -2  8   2  1    3 0.950 0 0}
    {7 -3  8   2  1    3 0.950 0 0}
    {7 -4  8   2  1    3 0.950 0 0}
    {7 -5  8   2  1    4 0.950 0 0}
    {7 -6  8   2  1    4 0.950 0 0}
    {7  0  8   4  1    4 0.950 0 0}
    {7 -1  8   4  1    4 0.950 0 0}
    {7 -2  8   4  1   10 0.950 0 0}
    {7 -3  8   4  1   10 0.950 0 0}
    {7 -5  8   1  1   10 0.950 2 0}
}
detailed_route -single_step_dr \
    -output_drc $flow_db/6_1_repair_drc.rpt \
    -verbose 1
set step 0
foreach row $schedule {
    lassign $row size offset maze drc marker fixed decay mode guide
    set t0 [clock seconds]
    drt::step_dr $size $offset $maze [expr {$drc * $shape}] [expr {int($marker * $mark)}] \
        [expr {$fixed * $shape}] $decay $mode $guide
    set violations [drt::detailed_route_num_drvs]
    puts "Step $step: $violations violations, [expr {[clock seconds] - $t0}] s"
    incr step
    if {$violations == 0 || $step >= $max_steps} {
        break
    }
}
drt::step_end

restore_tracks $saved_tracks

save_stage 6_1_repair
check_antennas -report_file $flow_db/6_1_repair_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
