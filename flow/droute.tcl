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

# ============================================================================
# Detailed route, one iteration at a time
# ============================================================================
# The router holds every worker of a batch in memory until the batch ends.  With its 7-gcell clips for the rip-up-all passes it
# grew by about 17 GB for each tenth of the die and passed 40 GB at 20% of
# the first pass, so those passes run on 4-gcell clips here.  Otherwise the
# steps are the router's own schedule (sizes, offsets, costs in units of its
# route-shape cost 8 and marker cost 32), except that its third rip-up-all
# pass is left out, and the search stops once no violation is left.
set clip  4
set shape 8
set mark  32
set schedule {
    {7  0  3   1  0    1 0.950 ALL     1}
    {7 -2  3   1  0.25 1 0.950 ALL     1}
    {7  0  8   1  1    2 0.950 DRC     0}
    {7 -1  8   1  1    2 0.950 DRC     0}
    {7 -2  8   1  1    2 0.950 DRC     0}
    {7 -3  8   1  1    2 0.950 DRC     0}
    {7 -4  8   1  1    2 0.950 DRC     0}
    {7 -5  8   1  1    2 0.950 DRC     0}
    {7 -6  8   1  1    2 0.950 DRC     0}
    {7  0  8   2  1    3 0.950 DRC     0}
    {7 -1  8   2  1    3 0.950 DRC     0}
    {7 -2  8   2  1    3 0.950 DRC     0}
    {7 -3  8   2  1    3 0.950 DRC     0}
    {7 -4  8   2  1    3 0.950 DRC     0}
    {7 -5  8   2  1    4 0.950 DRC     0}
    {7 -6  8   2  1    4 0.950 DRC     0}
    {7 -3  8   1  1    4 0.950 ALL     0}
    {7  0  8   4  1    4 0.950 DRC     0}
    {7 -1  8   4  1    4 0.950 DRC     0}
    {7 -2  8   4  1   10 0.950 DRC     0}
    {7 -3  8   4  1   10 0.950 DRC     0}
    {7 -4  8   4  1   10 0.950 DRC     0}
    {7 -5  8   1  1   10 0.950 NEARDRC 0}
    {7 -6  8   4  1   10 0.950 DRC     0}
    {5 -2  8   1  1   10 0.950 ALL     0}
    {7  0  8   8  2   10 0.950 DRC     0}
    {7 -1  8   8  2   10 0.950 DRC     0}
    {7 -2  8   8  2   10 0.950 DRC     0}
    {7 -3  8   8  2   10 0.950 DRC     0}
    {7 -4  8   1  1   50 0.950 NEARDRC 0}
    {7 -5  8   8  2   50 0.950 DRC     0}
    {7 -6  8   8  2   50 0.950 DRC     0}
    {3 -1  8   1  1   50 0.950 ALL     0}
}
set modes {DRC 0 ALL 1 NEARDRC 2}

detailed_route -single_step_dr \
    -output_drc $flow_db/6_route_drc.rpt \
    -verbose 1
set step 0
foreach row $schedule {
    lassign $row size offset maze drc marker fixed decay mode guide
    if {$mode eq "ALL"} {
        set size [expr {min($size, $clip)}]
        set offset [expr {max($offset, 1 - $size)}]
    }
    drt::step_dr $size $offset $maze [expr {$drc * $shape}] [expr {int($marker * $mark)}] \
        [expr {$fixed * $shape}] $decay [dict get $modes $mode] $guide
    set violations [drt::detailed_route_num_drvs]
    puts "Step $step: $violations violations"
    incr step
    if {$step >= 2 && $violations == 0} {
        break
    }
}
drt::step_end

# The platform has no antenna rules; the check runs and must find nothing
check_antennas -report_file $flow_db/6_route_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
save_stage 6_route
report_design_area
