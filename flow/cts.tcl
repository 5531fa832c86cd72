# ============================================================================
# cts.tcl : clock trees on the placed database
# ============================================================================

source flow/setup.tcl
read_db $flow_db/4_place.odb

# The builder balances a tree's branches by the arrival of clock paths that
# start on the tree's root net, and finds none for a clock defined on a port
# ahead of the switch (CTS-0179 on every sink).  The trees are built with
# their clocks defined at the scan mux outputs, and the mode's constraints
# are read again after the tree.
foreach {clock mux period} {core_clk u_core_mux 853.333 cp_clk_t u_cp_mux 2000.0 reg_clk_t u_reg_mux 10000.0} {
    create_clock -name $clock -period $period [get_pins u_clkctl.$mux.u_ao/Y]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ============================================================================
# Stage clock gates split by location
# ============================================================================
# A stage gate with thousands of flops gets a subtree six levels deep beside
# two-level ones, and the builder does not balance them (run cts_trial).
# Each gate over the limit is cloned, its flops are split into columns and
# rows by location, and each clone is placed at its group's centre.
set gate_fanout 256
set block [ord::get_db_block]
set clones 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]] || [string match u_clkctl.* [$gate getName]]} {
        continue
    }
    set gclk_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    set count [llength $sinks]
    if {$count <= $gate_fanout} {
        continue
    }
    set groups  [expr {int(ceil(double($count) / $gate_fanout))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set rows    [expr {int(ceil(double($groups) / $columns))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set sorted [lsort -integer -index 1 $sinks]
    set group_list {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lsort -integer -index 2 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        set per_row [expr {int(ceil(double([llength $slice]) / $rows))}]
        for {set row 0} {$row < $rows} {incr row} {
            set members [lrange $slice [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
            if {[llength $members]} {
                lappend group_list $members
            }
        }
    }
    set clk_net [[$gate findITerm CLK] getNet]
    set ena_net [[$gate findITerm ENA] getNet]
    set se_net  [[$gate findITerm SE] getNet]
    set index 0
    foreach members $group_list {
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set name "[$gate getName]_split$index"
            set clone [odb::dbInst_create $block $master $name]
            [$clone findITerm CLK] connect $clk_net
            [$clone findITerm ENA] connect $ena_net
            [$clone findITerm SE] connect $se_net
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr index
    }
    puts "[$gate getName]: $count flops on [llength $group_list] gates"
}
puts "Stage clock gates: $clones clones added"
global_connect
detailed_placement

# ============================================================================
# Tree
# ============================================================================
# SLVT buffers keep the tree inside its share of the insertion limit
# The trees start below the scan muxes, and every stage clock gate's output
# is listed too.  The PLL port nets get no tree: left to the builder, the
# switch's own flops on them were delayed by 620 ps to match the core
# tree, 500 ps after their clock gate (run cts_trial).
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

# The builder moves the driver of each net it builds.  It took split stage
# gates up to 36 um away from their flops, whose branches then came 50 ps
# late, and the scan muxes away from the clock pins: the gates are fixed
# while it runs (the switch cells are fixed from placement on).
set held_gates {}
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]] && [$gate getPlacementStatus] eq "PLACED"} {
        $gate setPlacementStatus FIRM
        lappend held_gates $gate
    }
}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -clk_nets $tree_nets
foreach gate $held_gates {
    $gate setPlacementStatus PLACED
}

# Port budgets move to the built tree's mean arrival.  The tree clocks are
# deleted first: the constraints find each scan port's clock on its chain's
# flop, and would otherwise meet the tree clock there.
delete_clock [get_clocks {core_clk cp_clk_t reg_clk_t}]
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long wires of the trees are buffered before the arrivals are balanced:
# the cp tree's flops read 373 ps before this and 259 ps after it.
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ============================================================================
# SRAM clock pins
# ============================================================================
# The builder puts the SRAMs on the tree of the stage gates, four levels
# deep, where they were clocked 68 ps ahead of the flops' mean at SS
# (run clock_probe).  Buffers ahead of each SRAM's clock pin bring it to
# that mean, within one buffer.
proc core_arrival {pin} {
    global core_clock
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set late ""
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock corner
        if {$clock eq $core_clock && $corner eq "SS"} {
            set late [expr {$time * 1e12}]
        }
    }
    if {$late eq ""} {
        error "$pin has no arrival of $core_clock at SS"
    }
    return $late
}
# Mean late arrival of a clock's active edge at the flops, at SS
proc flop_mean {clock} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        dict for {key time} [::clock_arrival::edges $vertex $edge max] {
            lassign $key name corner
            if {$name eq $clock && $corner eq "SS"} {
                set sum [expr {$sum + $time * 1e12}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "no flop has an arrival of $clock at SS"
    }
    return [expr {$sum / $count}]
}
set core_clock [dict get {R400 pll_a R200 pll_b shift scan_clk} $flow_mode]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# One clock buffer ahead of a clock pin, 1 um west of it
proc delay_clock_pin {iterm name} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL \
        -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]] \
        -buffer_name $name
}

# ============================================================================
# Stage gate branches
# ============================================================================
# The builder balances the gated branches against each other only coarsely:
# the flops of the earliest gates were clocked 110 ps before the latest
# ones at SS (run clock_probe).  Each gate whose flops come early gets
# buffers ahead of its clock pin, enough to bring its earliest flop to
# within 72 ps of the latest flop of the tree, as long as its own latest
# flop stays 2 ps inside that.  The count rounds up from 70% of a buffer.
proc gate_sinks {gate} {
    set sinks {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}
proc flop_arrival {pin} {
    global core_clock
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set late ""
    if {$edge ne ""} {
        dict for {key time} [::clock_arrival::edges $vertex $edge max] {
            lassign $key clock corner
            if {$clock eq $core_clock && $corner eq "SS"} {
                set late [expr {$time * 1e12}]
            }
        }
    }
    return $late
}
set gates {}
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]] && ![string match u_clkctl.* [$gate getName]]} {
        lappend gates [list $gate [gate_sinks $gate]]
    }
}
set gate_step 12.0
set gate_buffers 0
for {set round 0} {$round < 5} {incr round} {
    sta::worst_slack_cmd max
    set latest 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set late [flop_arrival [get_full_name $pin]]
        if {$late ne ""} {
            set latest [expr {max($latest, $late)}]
        }
    }
    set floor [expr {$latest - 72.0}]
    set added_ps 0.0
    set added 0
    set plan {}
    foreach entry $gates {
        lassign $entry gate sinks
        set arrivals {}
        foreach pin $sinks {
            set late [flop_arrival $pin]
            if {$late ne ""} {
                lappend arrivals $late
            }
        }
        if {![llength $arrivals]} {
            continue
        }
        set early [tcl::mathfunc::min {*}$arrivals]
        set late  [tcl::mathfunc::max {*}$arrivals]
        set want [expr {min($floor - $early, $latest - 2.0 - $late)}]
        set count [expr {min(4, int(floor($want / $gate_step + 0.3)))}]
        if {$count > 0} {
            lappend plan [list $gate $count $early]
        }
    }
    if {![llength $plan]} {
        break
    }
    foreach item $plan {
        lassign $item gate count early
        for {set index 0} {$index < $count} {incr index} {
            delay_clock_pin [$gate findITerm CLK] gate_clk_delay_$gate_buffers
            incr gate_buffers
        }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    # The delay of one buffer, from what this round's buffers gave
    set gained 0.0
    set count_all 0
    foreach item $plan {
        lassign $item gate count early
        foreach entry $gates {
            if {[lindex $entry 0] eq $gate} {
                set arrivals {}
                foreach pin [lindex $entry 1] {
                    set late [flop_arrival $pin]
                    if {$late ne ""} {
                        lappend arrivals $late
                    }
                }
                set gained [expr {$gained + [tcl::mathfunc::min {*}$arrivals] - $early}]
                incr count_all $count
                break
            }
        }
    }
    if {$count_all > 0 && $gained > 0} {
        set gate_step [expr {$gained / $count_all}]
    }
    puts [format "Gate round %d: %d gates, %d buffers, %.1f ps a buffer, latest flop %.1f ps" \
        $round [llength $plan] $count_all $gate_step $latest]
}
puts "Stage gate delay buffers: $gate_buffers"
set flop_mean [flop_mean $core_clock]
set delay_cells 0
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
# One buffer for each SRAM still early, then one timing update, per round
for {set round 0} {$round < 8} {incr round} {
    sta::worst_slack_cmd max
    set early {}
    foreach inst $srams {
        if {[core_arrival [$inst getName]/clk] < $flop_mean - 6.0} {
            lappend early $inst
        }
    }
    if {![llength $early]} {
        break
    }
    foreach inst $early {
        delay_clock_pin [$inst findITerm clk] sram_clk_delay_$delay_cells
        incr delay_cells
    }
    estimate_parasitics -placement
}
sta::worst_slack_cmd max
foreach inst $srams {
    puts [format "%s/clk: %.1f ps against the flops' mean of %.1f ps at SS" \
        [$inst getName] [core_arrival [$inst getName]/clk] $flop_mean]
}
puts "SRAM clock delay buffers: $delay_cells"

# ============================================================================
# cp and reg tree roots
# ============================================================================
# In shift all three trees carry scan_clk, and the cp and reg trees, a few
# hundred flops each, reached their flops about 165 and 210 ps before the
# core tree: hold in shift then missed by 75 ps from the cp tree's FIFO
# pointers into their synchronizers on the core tree (run signoff_repair2).
# Buffers after each of their scan muxes bring their flops' mean to the
# core tree's, within one buffer.
proc delay_tree_root {mux first count} {
    global block dbu
    set mux_inst [$block findInst u_clkctl.$mux.u_ao]
    lassign [[$mux_inst findITerm Y] getAvgXY] found x y
    for {set index $first} {$index < $first + $count} {incr index} {
        set root_net [[$mux_inst findITerm Y] getNet]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$root_net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0}]] \
            -buffer_name ${mux}_delay_$index
    }
    estimate_parasitics -placement
}
foreach {mux clock} {u_cp_mux cp_clk u_reg_mux reg_clk} {
    set before [flop_mean $clock]
    set mean $before
    set added 0
    set step 0.0
    for {set round 0} {$round < 10 && $added < 24 && $mean < $flop_mean - 10.0} {incr round} {
        # The first buffer also speeds the mux's own wire, so its delay
        # understates the rest: each batch covers at most 80% of the gap by
        # the last batch's delay, and six buffers (15 went in for a 160 ps
        # gap without the cap, and overshot by 146 ps in run clock_probe)
        set count [expr {$step > 1.0 ? max(1, min(6, 24 - $added, int(floor(0.8 * ($flop_mean - $mean) / $step)))) : 1}]
        if {$count <= 0} {
            break
        }
        delay_tree_root $mux $added $count
        incr added $count
        set previous $mean
        set mean [flop_mean $clock]
        set step [expr {($mean - $previous) / $count}]
    }
    puts [format "%s tree: %d buffers, flops' mean %.1f ps (%.1f before) against the core tree's %.1f ps at SS" \
        $clock $added $mean $before $flop_mean]
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
save_stage 5_1_tree

