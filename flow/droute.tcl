# ============================================================================
# droute.tcl : detailed routing on the global route's guides
# ============================================================================

source flow/setup.tcl
source flow/settings.tcl

# The router's memory and allocator (check_router_memory, setup.tcl)
check_router_memory

set from [expr {[info exists ::env(GFR_ROUTE_FROM)] ? $::env(GFR_ROUTE_FROM) : "5_2_grt"}]
set to   [expr {[info exists ::env(GFR_ROUTE_TO)] ? $::env(GFR_ROUTE_TO) : "6_route"}]
load_stage $from
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_signal_layer -clock $clock_tree_layer-$top_signal_layer
if {![grt::have_routes]} {
    error "$from holds no global route"
}

# Wires of a routed database
# With GFR_ROUTE_KEEP=1 the wires stay, and the first step runs in the
# router's incremental mode (INCR), which routes only the nets that have no
# wire and leaves every routed net as it is; the repair steps then work
# where markers are.  Without it, every signal and clock wire is cleared
# and the block is routed again from its guides.  Routed in place with the
# first step in ALL mode, which rips up every net of each clip, the ECO's
# route left 5,286 violations after its first step and its third step
# stopped with DRT-1231 on a scan enable pin that no edit had touched (run
# eco_tree).
set keep [expr {[info exists ::env(GFR_ROUTE_KEEP)] && $::env(GFR_ROUTE_KEEP)}]
set cleared 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    } elseif {!$keep} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "Wires cleared: $cleared nets; nets without wires before: $unrouted"
if {$keep && $unrouted == 0} {
    puts "No net lacks its wires: the first step has nothing to route"
}

# ============================================================================
# Detailed route, one pass at a time
# ============================================================================
# The router's memory follows its batches of clips (check_router_memory in
# setup.tcl).  The track grids of M8, M9 and Pad, where no signal
# is routed, are taken out of the router's grid for the route and put back
# after it.  The steps are the router's own schedule (costs in units of its
# route-shape cost 8 and marker cost 32) without its second and third
# rip-up-all passes, on clips of at most router_clip gcells.  The
# route stops once no violation is left, after GFR_DRT_STEPS steps (29 by
# default), or, with GFR_DRT_MINUTES set, before a step that would end past
# that many minutes if it took as long as the step before it; the database
# is saved in every case, and the violations left are reported.
set shape      8
set mark       32
set max_steps  [expr {[info exists ::env(GFR_DRT_STEPS)] ? $::env(GFR_DRT_STEPS) : 29}]
set budget     [expr {[info exists ::env(GFR_DRT_MINUTES)] ? 60.0 * $::env(GFR_DRT_MINUTES) : 0}]
set schedule {
    {7  0  3   1  0    1 0.950 ALL     1}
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
    {7 -4  8   8  2   10 0.950 DRC     0}
}
set modes {DRC 0 ALL 1 NEARDRC 2 INCR 3}

# Track grids above the top signal layer, kept to be made again
set saved_tracks [remove_upper_tracks]

detailed_route -single_step_dr \
    -output_drc $flow_db/${to}_drc.rpt \
    -verbose 1
set step 0
set started [clock seconds]
set last 0
foreach row $schedule {
    set elapsed [expr {[clock seconds] - $started}]
    if {$budget > 0 && $step > 0 && $elapsed + $last > $budget} {
        puts "Route stopped before step $step: $elapsed s spent, the last step took $last s, budget [expr {int($budget)}] s"
        break
    }
    lassign $row size offset maze drc marker fixed decay mode guide
    if {$keep && $mode eq "ALL" && $step == 0} {
        set mode INCR
    }
    lassign [router_step_clip $size $offset] size offset
    set t0 [clock seconds]
    drt::step_dr $size $offset $maze [expr {$drc * $shape}] [expr {int($marker * $mark)}] \
        [expr {$fixed * $shape}] $decay [dict get $modes $mode] $guide
    set last [expr {[clock seconds] - $t0}]
    set violations [drt::detailed_route_num_drvs]
    puts "Step $step ($size-gcell clips, offset $offset, $mode): $violations violations, $last s"
    incr step
    if {$violations == 0 || $step >= $max_steps} {
        break
    }
}
drt::step_end

restore_tracks $saved_tracks

save_stage $to
report_design_area
# The platform has no antenna rules; the check runs and must find nothing
check_antennas -report_file $flow_db/${to}_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
