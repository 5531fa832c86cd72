# ============================================================================
# check_clock.tcl : core clock insertion delay and skew, one mode
# ============================================================================

source flow/setup.tcl

set database      $::env(CHECK_DB)
set spef_dir      $::env(CHECK_SPEF_DIR)
set mode          $::env(CHECK_MODE)
set broken        [expr {[info exists ::env(CHECK_BROKEN)] ? $::env(CHECK_BROKEN) : 0}]
set max_insertion 350.0
set max_skew      80.0

set core_clock [dict get {R400 pll_a R200 pll_b shift scan_clk} $mode]
set cp_clock   [dict get {R400 cp_clk R200 cp_clk shift scan_clk} $mode]
set reg_clock  [dict get {R400 reg_clk R200 reg_clk shift scan_clk} $mode]
set leg_port   [dict get {R400 pll_a_clk R200 pll_b_clk shift ""} $mode]

proc fail {message} {
    global mode
    puts "FAIL  $mode  $message"
    exit 1
}

# ============================================================================
# Database, constraints and parasitics
# ============================================================================
read_db $database
set block [ord::get_db_block]

# Broken copy: the clock pin of one flop is left open in memory, so the run
# must fail on an unclocked register
if {$broken} {
    set opened none
    foreach inst [$block getInsts] {
        set master    [$inst getMaster]
        set clock_pin [$inst findITerm CLK]
        if {[$master isSequential] && ![regexp {^ICG} [$master getName]] && $clock_pin ne "NULL"
            && [$clock_pin getNet] ne "NULL"} {
            set opened "[$inst getName]/CLK"
            $clock_pin disconnect
            break
        }
    }
    puts "Broken copy: clock pin $opened left open"
}

set ::clock_tree_built 1
read_stage_sdc $mode
set_propagated_clock [all_clocks]

if {$spef_dir ne ""} {
    foreach corner {SS FF} {
        if {![file readable $spef_dir/$corner.spef]} {
            fail "no $spef_dir/$corner.spef"
        }
        read_spef -corner $corner $spef_dir/$corner.spef
    }
    set parasitics "read from $spef_dir/SS.spef and FF.spef"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ============================================================================
# Trees by connectivity
# ============================================================================
# Buffers and inverters are followed, and clock gates too where asked.  Any
# other cell on a clock net is counted, because a sink behind it would be
# missed.
set other_cells [dict create]

proc tree_sinks {net follow_gates} {
    global other_cells
    set sinks {}
    set pending [list $net]
    set visited [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            set follow 0
            if {[regexp {^ICG} $name]} {
                set follow $follow_gates
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
                set follow 1
            } else {
                dict incr other_cells $name
            }
            if {$follow} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc mux_net {mux} {
    global block
    set inst [$block findInst u_clkctl.$mux.u_ao]
    if {$inst eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
        fail "no clock mux u_clkctl.$mux in the database"
    }
    return [[$inst findITerm Y] getNet]
}

set tree_of [dict create]
foreach {tree mux} {core u_core_mux cp u_cp_mux reg u_reg_mux} {
    foreach pin [tree_sinks [mux_net $mux] 1] {
        dict set tree_of $pin $tree
    }
}
foreach port {pll_a_clk pll_b_clk} {
    foreach pin [tree_sinks [[$block findBTerm $port] getNet] 0] {
        dict set tree_of $pin switch
    }
}

# ============================================================================
# Arrival at every register clock pin
# ============================================================================
# The late arrival of the sink's active edge is its insertion delay, as the
# 350 ps include the late derate.  Clock gates have no active edge.
sta::worst_slack_cmd max
set figures   [dict create]
set unplaced  [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set name  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set kind  [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "flop"}]
    set tree  [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : "none"}]
    set arrivals [::clock_arrival::edges $vertex $edge max]
    if {![dict size $arrivals]} {
        dict set unplaced $name "no clock"
    }
    dict for {key late} $arrivals {
        lassign $key clock corner
        if {$tree eq "none"} {
            dict set unplaced $name $clock
            continue
        }
        set late [expr {$late * 1e12}]
        if {[dict exists $figures $clock $tree $corner $kind $name]} {
            set late [expr {max($late, [dict get $figures $clock $tree $corner $kind $name])}]
        }
        dict set figures $clock $tree $corner $kind $name $late
    }
}

# ============================================================================
# Report
# ============================================================================
puts "Mode $mode, core clock $core_clock, parasitics $parasitics"
puts "Insertion is the late arrival at the active edge of each register clock pin,"
puts "and skew is the latest less the earliest of those arrivals."
puts ""
puts [format "%-6s %-6s %-8s %-3s %-5s %6s %8s %8s %8s %8s" \
    mode tree clock cor kind sinks min mean max skew]

proc summary {clock tree corner kinds} {
    global figures
    set values {}
    foreach kind $kinds {
        if {[dict exists $figures $clock $tree $corner $kind]} {
            lappend values {*}[dict values [dict get $figures $clock $tree $corner $kind]]
        }
    }
    if {![llength $values]} {
        return {0 {} {} {} {}}
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc print_row {tree clock corner label kinds} {
    global mode
    lassign [summary $clock $tree $corner $kinds] count low mean high skew
    if {$count == 0} {
        puts [format "%-6s %-6s %-8s %-3s %-5s %6d" $mode $tree $clock $corner $label 0]
    } else {
        puts [format "%-6s %-6s %-8s %-3s %-5s %6d %8.1f %8.1f %8.1f %8.1f" \
            $mode $tree $clock $corner $label $count $low $mean $high $skew]
    }
    return [list $count $high $skew]
}

set results {}
foreach corner {SS FF} {
    lassign [print_row core $core_clock $corner all {flop sram}] count high skew
    print_row core $core_clock $corner flop flop
    print_row core $core_clock $corner sram sram
    if {$leg_port ne ""} {
        print_row switch $core_clock $corner flop flop
    }
    print_row cp  $cp_clock  $corner all {flop sram}
    print_row reg $reg_clock $corner all {flop sram}
    lappend results $corner $count $high $skew
}

# Root of the core tree, the scan mux output
set root [sta::find_pin [get_full_name [get_pins u_clkctl.u_core_mux.u_ao/Y]]]
foreach {key late} [::clock_arrival::edges [lindex [$root vertices] 0] rise max] {
    lassign $key clock corner
    if {$clock eq $core_clock} {
        puts [format "%-6s %-6s %-8s %-3s %-5s %6s %8s %8s %8.1f" \
            $mode root $clock $corner rise "" "" "" [expr {$late * 1e12}]]
    }
}

puts ""
puts "Core tree sinks by connectivity: [llength [lsearch -all [dict values $tree_of] core]]"
if {[dict size $other_cells]} {
    puts "Other cells on the clock nets, not followed: $other_cells"
}
if {[dict size $unplaced]} {
    puts "Register clock pins unclocked or outside the trees: [dict size $unplaced], for example:"
    foreach name [lrange [dict keys $unplaced] 0 4] {
        puts "    $name ([dict get $unplaced $name])"
    }
}

# ============================================================================
# OpenSTA skew, for information
# ============================================================================
# OpenSTA's -clocks option fails here, so every clock is reported and the
# core clock's section is read.  The figure includes paths to the switch's
# own flops, which are not core sinks.
set sta_skew [dict create]
foreach corner {SS FF} {
    utl::redirectStringBegin
    report_clock_skew -setup -scenes $corner
    set text [utl::redirectStringEnd]
    set start   [string first "Clock $core_clock\n" $text]
    set end     [string first "\nClock " $text [expr {$start + 1}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {$start >= 0 && [regexp {(-?[0-9.]+) setup skew} $section -> value]} {
        dict set sta_skew $corner $value
    } else {
        dict set sta_skew $corner none
    }
}

# ============================================================================
# Verdict
# ============================================================================
# Insertion and skew are items of the pending file, judged apart from the
# run, and each ITEM line names its case as mode/corner.  The run itself
# fails on a missing sink, a sink count that disagrees with the trees, or a
# register clock pin that is unclocked or outside them.
# The insertion limit holds in the rate modes; skew is limited in every mode
# because the tree below the scan mux is the same.
puts ""
set failed 0
set expected [llength [lsearch -all [dict values $tree_of] core]]
foreach {corner count high skew} $results {
    set problems {}
    if {$count == 0} {
        lappend problems "no core sink reached by $core_clock"
    }
    if {$count != $expected} {
        lappend problems "$count of $expected core sinks have an arrival"
    }
    if {[dict size $unplaced]} {
        lappend problems "[dict size $unplaced] register clock pins unclocked or outside the trees"
    }
    set line [format "%-6s %-3s %d core sinks, insertion %s ps, skew %s ps, OpenSTA skew %s ps" $mode $corner \
        $count [expr {$count ? [format %.1f $high] : "none"}] \
        [expr {$count ? [format %.1f $skew] : "none"}] [dict get $sta_skew $corner]]
    if {[llength $problems]} {
        puts "FAIL  $line: [join $problems {, }]"
        set failed 1
    } else {
        puts "PASS  $line"
    }

    if {$count == 0} {
        continue
    }
    if {$mode ne "shift"} {
        puts [format "ITEM clock_insertion_delay %s %s/%s %.1f ps against %.0f ps" \
            [expr {$high > $max_insertion ? "FAIL" : "PASS"}] $mode $corner $high $max_insertion]
    }
    puts [format "ITEM clock_skew %s %s/%s %.1f ps against %.0f ps" \
        [expr {$skew > $max_skew ? "FAIL" : "PASS"}] $mode $corner $skew $max_skew]
}
exit $failed
