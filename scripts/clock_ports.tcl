# ============================================================================
# clock_ports.tcl : clock arrival of the port registers at one corner
# ============================================================================
# A probe for the flow's routed stages, between sign-off runs: the spread
# of the core clock's arrival over the registers on port paths, which
# sign-off bars at 5% of the period from their mean at every corner.
# Port registers are the far ends of the paths from the inputs and the
# launch points of the worst path to each output, as the ECO finds them,
# with the clock and scan-enable ports left out.  It is not the sign-off
# check: its list of registers may differ from sign-off's by a few.
#
#   env FLOW_DB=DIR GFR_CORNERS=SS FLOW_HOME=... PROBE_STAGE=6_3_eco_swap \
#       PROBE_SPEF=FILE openroad -exit -no_init scripts/clock_ports.tcl
source flow/setup.tcl
set corner $::env(GFR_CORNERS)
read_db $flow_db/$::env(PROBE_STAGE).odb
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
set clock [dict get {R400 pll_a R200 pll_b shift scan_clk} $flow_mode]

set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {scan_en pll_a_clk pll_b_clk cp_clk reg_clk scan_clk}} {
        lappend inputs $port
    }
}
set registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set registers [get_full_name $cell] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        dict set registers [get_full_name $cell] 1
    }
}
# Registers clocked ahead of the core tree's root, the clock switch's own
# synchronizers, are left out: their port paths are asynchronous crossings
# with a bound, and sign-off's list leaves them out too.
set root [get_property [sta::find_pin core_root/Y] arrival_max_rise]
set arrivals [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]
        && [get_property $pin arrival_max_rise] > $root} {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}
if {[dict size $arrivals] == 0} {
    error "no port register of $clock was found"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set worst 0.0
set worst_pin ""
set over 0
set bar [expr {0.05 * [get_property [get_clocks $clock] period]}]
dict for {pin arrival} $arrivals {
    set apart [expr {abs($arrival - $mean)}]
    if {$apart > $bar} {
        incr over
    }
    if {$apart > $worst} {
        set worst $apart
        set worst_pin $pin
    }
}
puts [format "Port registers of %s at %s: %d, mean %.1f ps, farthest %.1f ps from it at %s; %d over %.1f ps" \
    $clock $corner [dict size $arrivals] $mean $worst $worst_pin $over $bar]
foreach {pin arrival} [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 9] {
    puts [format "  %-70s %.1f ps (%+.1f)" $pin $arrival [expr {$arrival - $mean}]]
}
