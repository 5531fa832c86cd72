# ============================================================================
# clock_report.tcl : insertion delay and skew of one mode's core clock
# ============================================================================

source flow/setup.tcl
read_db $flow_db/5_cts.odb
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_clock [dict get {R400 pll_a R200 pll_b shift scan_clk} $flow_mode]
puts "Mode $flow_mode, core clock $core_clock"

foreach scene {SS FF} {
    report_clock_latency -clocks $core_clock -scenes $scene
    report_clock_skew -setup -scenes $scene
}

# ============================================================================
# Insertion delay at flops and SRAMs
# ============================================================================
# Mean of early and late arrival at each register clock pin, as the port
# budgets count it, split into flops, SRAMs and the switch's own flops on
# the PLL port.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies $core_clock]} {
    error "$core_clock reaches no register in $flow_mode"
}
set figures [dict create]
dict for {pin corners} [dict get $latencies $core_clock] {
    set inst [$pin instance]
    if {[[$inst cell] name] eq "fakeram_256x128"} {
        set kind sram
    } elseif {[string match u_clkctl.u_leg_* [get_full_name $inst]]} {
        set kind switch
    } else {
        set kind flop
    }
    dict for {corner seconds} $corners {
        dict lappend figures "$corner $kind" [expr {$seconds * 1e12}]
    }
}
puts [format "%-10s %-6s %6s %8s %8s %8s %8s" mode corner sinks min mean max spread]
dict for {key values} $figures {
    lassign $key corner kind
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f  %s" \
        $flow_mode $corner [llength $values] $low $mean $high [expr {$high - $low}] $kind]
}
