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
# Detailed route, one pass at a time
# ============================================================================
# The router holds every worker of a batch in memory until the batch ends,
# each with a grid of every track coordinate of every layer over its clip
# and 2 um around it.  With the schedule's 7-gcell clips it passed 40 GB at
# a fifth of its first pass, and with 4-gcell clips it was killed for want
# of memory (49 GB) at 60%.  So the clips are cut to 3 gcells, and the
# track grids of M8, M9 and Pad, where no signal is routed, are taken out
# for the route and put back after it.  Otherwise the steps are the router's
# own schedule (costs in units of its route-shape cost 8 and marker cost 32)
# without its second and third rip-up-all passes.  The route stops after
# GFR_DRT_STEPS steps (2 by default, the first pass and one repair pass) or
# once no violation is left.
set clip_all   3
set clip_other 3
set shape      8
set mark       32
set max_steps  [expr {[info exists ::env(GFR_DRT_STEPS)] ? $::env(GFR_DRT_STEPS) : 2}]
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
}
set modes {DRC 0 ALL 1 NEARDRC 2}

# Track grids above the top signal layer, kept to be made again
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set saved_tracks {}
foreach name {M8 M9 Pad} {
    set grid [$block findTrackGrid [[$block getTech] findLayer $name]]
    if {$grid eq "NULL"} {
        continue
    }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    lappend saved_tracks [list $name $x_origin $x_step $y_origin $y_step]
    odb::dbTrackGrid_destroy $grid
}

detailed_route -single_step_dr \
    -output_drc $flow_db/6_route_drc.rpt \
    -verbose 1
set step 0
foreach row $schedule {
    lassign $row size offset maze drc marker fixed decay mode guide
    set clip [expr {$mode eq "ALL" ? $clip_all : $clip_other}]
    set size [expr {min($size, $clip)}]
    set offset [expr {max($offset, 1 - $size)}]
    drt::step_dr $size $offset $maze [expr {$drc * $shape}] [expr {int($marker * $mark)}] \
        [expr {$fixed * $shape}] $decay [dict get $modes $mode] $guide
    set violations [drt::detailed_route_num_drvs]
    puts "Step $step: $violations violations"
    incr step
    if {$violations == 0 || $step >= $max_steps} {
        break
    }
}
drt::step_end

foreach saved $saved_tracks {
    lassign $saved name x_origin x_step y_origin y_step
    make_tracks $name \
        -x_offset [expr {double($x_origin) / $dbu}] -x_pitch [expr {double($x_step) / $dbu}] \
        -y_offset [expr {double($y_origin) / $dbu}] -y_pitch [expr {double($y_step) / $dbu}]
}

# The platform has no antenna rules; the check runs and must find nothing
check_antennas -report_file $flow_db/6_route_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
save_stage 6_route
report_design_area
