# ============================================================================
# cts.tcl : clock trees on the placed database
# ============================================================================

source flow/setup.tcl
read_db $flow_db/4_place.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# One clock cell at a point in um, placed for legalization
proc clock_cell {name master x y} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A buffer between a net's driver and the given sink pins
proc split_net {net sinks name master x y} {
    set buffer [clock_cell $name $master $x $y]
    set output [clock_net ${name}_y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
    return $buffer
}

proc inst_xy {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Clock ports and the scan leg
# ============================================================================
# Each clock port that switches meets a buffer next to its pin, as sign-off's
# electrical check wants of every switching port.  In shift, scan_clk enters
# the core tree at the scan mux, below the rate switch, and reached the core
# flops about 40 ps before the cp and reg trees, which are balanced to the
# core tree in R400 (hold -50.4 ps in shift, run signoff_reflow).  Buffers on
# the core mux's scan input make up the switch's gate and OR, so the three
# trees meet in every mode.
foreach port {pll_a_clk pll_b_clk cp_clk reg_clk scan_clk} {
    set net [[$block findBTerm $port] getNet]
    set box [[$block findBTerm $port] getBBox]
    split_net $net [$net getITerms] ${port}_buffer BUFx12f_ASAP7_75t_SL \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 4.0
}
detailed_placement

source /opt/signoff/sdc.tcl
create_clock -name probe_a -period 853.333 [get_ports pll_a_clk]
create_clock -name probe_s -period 853.333 [get_ports scan_clk]
estimate_parasitics -placement
proc leg_arrival {pin clock} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key name corner
        if {$name eq $clock && $corner eq "SS"} {
            return [expr {$time * 1e12}]
        }
    }
    error "$pin has no arrival of $clock at SS"
}
set core_mux [$block findInst u_clkctl.u_core_mux.u_ao]
set switch_arrival [leg_arrival u_clkctl.u_core_mux.u_ao/A1 probe_a]
set scan_delays 0
lassign [inst_xy $core_mux] mux_x mux_y
for {set round 0} {$round < 6} {incr round} {
    set scan_arrival [leg_arrival u_clkctl.u_core_mux.u_ao/B1 probe_s]
    if {$scan_arrival > $switch_arrival - 6.0} {
        break
    }
    set pin [$core_mux findITerm B1]
    split_net [$pin getNet] [list $pin] scan_leg_delay_$scan_delays BUFx2_ASAP7_75t_SL \
        [expr {$mux_x - 2.0}] [expr {$mux_y + 1.0}]
    incr scan_delays
    detailed_placement
    estimate_parasitics -placement
}
puts [format "Scan leg: %d buffers, scan_clk at the core mux %.1f ps against %.1f ps through the switch at SS" \
    $scan_delays [leg_arrival u_clkctl.u_core_mux.u_ao/B1 probe_s] $switch_arrival]
delete_clock [get_clocks {probe_a probe_s}]

# The builder balances a tree's branches by the arrival of clock paths that
# start on the tree's root net, and finds none for a clock defined on a port
# ahead of the switch (CTS-0179 on every sink).  The trees are built with
# their clocks defined at the scan mux outputs, and the mode's constraints
# are read again after the tree.
foreach {clock mux period} {core_clk u_core_mux 853.333 cp_clk_t u_cp_mux 2000.0 reg_clk_t u_reg_mux 10000.0} {
    create_clock -name $clock -period $period [get_pins u_clkctl.$mux.u_ao/Y]
}

# ============================================================================
# Core tree leaf drivers
# ============================================================================
# Every core sink hangs on a leaf driver: a stage clock gate clone for gated
# flops, a leaf buffer for the rest, each with at most 24 sinks close
# together and no buffer behind it.  A gated flop then sees one gate where
# a free flop sees one buffer.  Under the builder, the gates got subtrees
# of their own, three levels and 84 ps at SS on the path to the latest
# flop (run reflow_clock).  Sinks are halved by location along the
# wider side of their spread until each group has at most 24 sinks and,
# with GFR_LEAF_SPAN_UM set, their box a half perimeter of at most that
# many um (0, the default, splits by count only).  Split by count only,
# gates whose flops lie far apart drove leaf wires of up to 97 x 28 um, and
# 384 clock pins had over 60 ps of slew at TT in sign-off (run
# signoff_final); with a span of 30 um the tree of the same placement read
# 55.5 ps at worst on placement estimates, against 161.8 ps (run
# tree_span), but the ECO left setup at -24.5 ps (run chain_clean).  With
# 45 um the tree repair ended at -95.9 ps, on the input ports' paths to
# u_ingress: at FF its free port flops reach their clock 95 ps after the
# input delays' reference flop, and the hold cells that this asks for cost
# that setup at SS (run tree_gate).  With a node fan-out of 11 (9 levels)
# the tree repair met setup, but global route started hold at -160 ps and
# ended setup at -189.9 ps (run tree_gate).  So the limit is not yet the
# default.
set leaf_group 24
set leaf_span [expr {[info exists ::env(GFR_LEAF_SPAN_UM)] ? $::env(GFR_LEAF_SPAN_UM) : 0}]
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
proc split_groups {members limit} {
    global leaf_span dbu
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $limit
        && ($leaf_span <= 0 || [llength $members] < 2 || $dx + $dy <= $leaf_span * $dbu)} {
        return [list $members]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}
proc centre {members} {
    set x 0
    set y 0
    foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [list $iterm {*}[pin_xy $iterm]]
        }
    }
    return $sinks
}
proc half_perimeter {members} {
    global dbu
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
# A gate drives up to 12 sinks as ICGx2 and more as ICGx4.  With the span
# limit set, a group whose box spans over 30 um gets the strongest gate,
# ICGx8DC, since the wire then sets its slew: in sign-off such nets with
# ICGx4 reached 68.3 ps at TT against 44.6 ps below 30 um (run
# signoff_final), and on placement estimates the 30 to 45 um groups of a
# 45 um limit read 31.3 ps at worst with ICGx8DC against 47.4 ps with
# ICGx4 and 59.1 ps with the count rule (run tree_gate).
proc gate_master {members} {
    global leaf_span
    if {$leaf_span > 0 && [half_perimeter $members] > 30.0} {
        return ICGx8DC_ASAP7_75t_SL
    }
    return [expr {[llength $members] > 12 ? "ICGx4_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL"}]
}

# Stage gates, cloned per group
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clkctl.* [$gate getName]]} {
        continue
    }
    set clk_net [[$gate findITerm CLK] getNet]
    set ena_net [[$gate findITerm ENA] getNet]
    set se_net  [[$gate findITerm SE] getNet]
    set index 0
    foreach members [split_groups [sinks_of [[$gate findITerm GCLK] getNet]] $leaf_group] {
        lassign [centre $members] x y
        set master [$db findMaster [gate_master $members]]
        if {$index == 0} {
            $gate swapMaster $master
            $gate setLocation $x $y
        } else {
            set name "[$gate getName]_split$index"
            set clone [odb::dbInst_create $block $master $name]
            [$clone findITerm CLK] connect $clk_net
            [$clone findITerm ENA] connect $ena_net
            [$clone findITerm SE] connect $se_net
            set gclk [clock_net ${name}_gclk]
            [$clone findITerm GCLK] connect $gclk
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $gclk
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
        incr index
    }
}
puts "Stage clock gates: $clones clones added"

# Leaf buffers for the free flops and the SRAMs
# An SRAM's clock pin takes 25 fF, as much as 50 flops: in a leaf group it
# came 100 to 170 ps after the flops (run tree_drawn).  Each SRAM gets a
# strong leaf buffer of its own beside the pin.
set core_net [[$core_mux findITerm Y] getNet]
set free_sinks {}
set leaf_count 0
foreach member [sinks_of $core_net] {
    lassign $member iterm x y
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        split_net $core_net [list $iterm] core_leaf_$leaf_count BUFx16f_ASAP7_75t_SL \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]
        incr leaf_count
    } elseif {![string match ICG* [$master getName]]} {
        lappend free_sinks $member
    }
}
foreach members [split_groups $free_sinks $leaf_group] {
    lassign [centre $members] x y
    split_net $core_net [lmap member $members {lindex $member 0}] core_leaf_$leaf_count \
        BUFx12f_ASAP7_75t_SL [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    incr leaf_count
}
puts "Core leaf buffers: $leaf_count"
global_connect
detailed_placement

# ============================================================================
# Core tree
# ============================================================================
# The tree above the leaf drivers is drawn here, not left to the builder.
# The builder's tree, from a scan mux that drove 27 fF at 153 ps of slew,
# took 380 ps below the mux (run reflow_clock), and a drawn top level with
# the builder's local trees below it still took 360 ps, five of its twelve
# stages inside each local tree (run tree_top).  The leaf drivers are cut
# at their median, alternately across x and y, to a fixed depth, so that
# every driver is the same number of stages from the root.  Each group of
# the last cut gets a node at its centre, each pair of nodes a parent at
# the midpoint between them, so the two branches below every node have the
# same wire.  The nodes are clock inverters, which switch in about half a
# buffer's time; the top node is a buffer where the count of levels would
# otherwise invert the clock.  A strong root buffer next to the scan mux
# drives the trunk to the top node.
set node_fanout [expr {[info exists ::env(GFR_NODE_FANOUT)] ? $::env(GFR_NODE_FANOUT) : 10}]
set leaf_drivers {}
foreach member [sinks_of $core_net] {
    if {[regexp {^(ICG|BUF)} [[[[lindex $member 0] getInst] getMaster] getName]]} {
        lappend leaf_drivers $member
    }
}
set depth [expr {int(ceil(log(double([llength $leaf_drivers]) / $node_fanout) / log(2.0)))}]

proc cut_groups {members levels axis} {
    if {$levels == 0} {
        return [list $members]
    }
    set sorted [lsort -integer -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    set next [expr {3 - $axis}]
    return [concat [cut_groups [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}] $next] \
        [cut_groups [lrange $sorted $half end] [expr {$levels - 1}] $next]]
}
# Node cells by level, counted from the top node (level 0)
proc node_master {level depth} {
    if {$level == 0 && $depth % 2 == 0} {
        return BUFx24_ASAP7_75t_SL
    }
    if {$level < 3} {
        return CKINVDCx20_ASAP7_75t_SL
    }
    if {$level < $depth - 1} {
        return CKINVDCx12_ASAP7_75t_SL
    }
    return CKINVDCx8_ASAP7_75t_SL
}
proc node_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "no clock input on [$inst getName]"
}

# Last cut: one node for each group, at its centre
set nodes {}
set level $depth
foreach members [cut_groups $leaf_drivers $depth 1] {
    lassign [centre $members] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set name core_node_${level}_[llength $nodes]
    set node [clock_cell $name [node_master $level $depth] $x $y]
    set net [clock_net ${name}_y]
    [$node findITerm Y] connect $net
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend nodes [list $node $x $y]
}

# Parents at the midpoints of pairs, up to the top node
# A midpoint on an SRAM was legalized to the macro's edge: core_node_2_0
# of run release_3 sat 61 and 43 um from its children, and its routed
# branches reached them 20 ps apart at SS.  Such a parent takes the point
# nearest the midpoint, off the macros and within 20 um of its children's
# box, whose distances to the two children differ by at most a grid step.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
            [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
    }
}
proc on_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box low_x low_y high_x high_y
        if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
            return 1
        }
    }
    return 0
}
proc parent_site {x1 y1 x2 y2} {
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    if {![on_macro $x $y]} {
        return [list $x $y]
    }
    set step 0.5
    set best [list $x $y]
    set best_distance ""
    set reach 20.0
    for {set cx [expr {min($x1, $x2) - $reach}]} {$cx <= max($x1, $x2) + $reach} {set cx [expr {$cx + $step}]} {
        for {set cy [expr {min($y1, $y2) - $reach}]} {$cy <= max($y1, $y2) + $reach} {set cy [expr {$cy + $step}]} {
            set first  [expr {abs($cx - $x1) + abs($cy - $y1)}]
            set second [expr {abs($cx - $x2) + abs($cy - $y2)}]
            if {abs($first - $second) > $step || [on_macro $cx $cy]} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $cx $cy]
                set best_distance $distance
            }
        }
    }
    puts [format "Node between (%.1f, %.1f) and (%.1f, %.1f): midpoint on a macro, placed at (%.1f, %.1f)" \
        $x1 $y1 $x2 $y2 {*}$best]
    return $best
}
while {[llength $nodes] > 1} {
    incr level -1
    set parents {}
    foreach {first second} $nodes {
        lassign $first first_inst x1 y1
        lassign $second second_inst x2 y2
        lassign [parent_site $x1 $y1 $x2 $y2] x y
        set name core_node_${level}_[llength $parents]
        set node [clock_cell $name [node_master $level $depth] $x $y]
        set net [clock_net ${name}_y]
        [$node findITerm Y] connect $net
        [$first_inst findITerm A] connect $net
        [$second_inst findITerm A] connect $net
        lappend parents [list $node $x $y]
    }
    set nodes $parents
}

# Root buffer beside the scan mux, and the trunk to the top node
lassign [lindex $nodes 0] top top_x top_y
set root [clock_cell core_root BUFx24_ASAP7_75t_SL $mux_x [expr {$mux_y + 2.0}]]
[$root findITerm A] connect $core_net
set trunk [clock_net core_trunk]
[$root findITerm Y] connect $trunk
[$top findITerm A] connect $trunk
puts [format "Core tree: %d leaf drivers, %d levels of nodes, trunk from (%.1f, %.1f) to (%.1f, %.1f)" \
    [llength $leaf_drivers] [expr {$depth + 1}] $mux_x $mux_y $top_x $top_y]
global_connect
detailed_placement

# The core tree's cells stay where they are from here on
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^core_(node|root|leaf)} $name] || ([string match ICG* [[$inst getMaster] getName]]
        && ![string match u_clkctl.* $name])} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# cp and reg trees
# ============================================================================
# SLVT buffers keep the trees inside their share of the insertion limit.
# The PLL port nets get no tree: left to the builder, the switch's own
# flops on them were delayed by 620 ps to match the core tree, 500 ps
# after their clock gate (run cts_trial).  The builder balances its leaves
# with unconnected buffers unless told not to, and those serve no function.
set tree_nets {}
foreach mux {u_cp_mux u_reg_mux} {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins u_clkctl.$mux.u_ao/Y]]]
}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -clk_nets $tree_nets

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
# Leaf driver branches
# ============================================================================
# Leaf drivers whose flops come early get delay buffers ahead of their
# clock input, enough to bring their earliest flop to within 50 ps of the
# 99th percentile of the core flops, as long as their own latest flop stays
# 2 ps inside it.  The few latest flops are not chased: balancing to the
# latest flop of the drawn tree would have delayed nearly every driver
# (run tree_drawn).  The buffers are added through the database, a round
# at a time, since the resizer's buffer insertion rebuilds the clock
# network on every call.
proc driver_sinks {driver} {
    set output [$driver findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$driver findITerm Y]
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
            lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
set drivers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match core_leaf_* $name] || ([string match ICG* [[$inst getMaster] getName]]
        && ![string match u_clkctl.* $name])} {
        set sinks [driver_sinks $inst]
        if {[llength $sinks]} {
            lappend drivers [list $inst $sinks]
        }
    }
}
set driver_step 13.0
set driver_buffers 0
for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach entry $drivers {
        foreach pin [lindex $entry 1] {
            set late [flop_arrival $pin]
            if {$late ne ""} {
                dict set arrivals $pin $late
            }
        }
    }
    set sorted [lsort -real [dict values $arrivals]]
    set target [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
    set plan {}
    foreach entry $drivers {
        lassign $entry driver sinks
        set times {}
        foreach pin $sinks {
            if {[dict exists $arrivals $pin]} {
                lappend times [dict get $arrivals $pin]
            }
        }
        if {![llength $times]} {
            continue
        }
        set early [tcl::mathfunc::min {*}$times]
        set late  [tcl::mathfunc::max {*}$times]
        set want  [expr {min($target - 50.0 - $early, $target - 2.0 - $late)}]
        set count [expr {min(4, int(floor($want / $driver_step + 0.3)))}]
        if {$count > 0} {
            lappend plan [list $driver $count $early]
        }
    }
    puts [format "Driver round %d: 99th percentile %.1f ps, latest %.1f ps, %d drivers to delay" \
        $round $target [lindex $sorted end] [llength $plan]]
    if {![llength $plan]} {
        break
    }
    foreach item $plan {
        lassign $item driver count early
        set input [node_input $driver]
        lassign [inst_xy $driver] x y
        for {set index 0} {$index < $count} {incr index} {
            split_net [$input getNet] [list $input] driver_delay_$driver_buffers BUFx2_ASAP7_75t_SL \
                [expr {$x - 1.0}] $y
            incr driver_buffers
        }
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gained 0.0
    set added 0
    foreach item $plan {
        lassign $item driver count early
        set times [lsearch -all -inline -not -exact [lmap pin [driver_sinks $driver] {flop_arrival $pin}] ""]
        set gained [expr {$gained + [tcl::mathfunc::min {*}$times] - $early}]
        incr added $count
    }
    if {$added > 0 && $gained > 0} {
        set driver_step [expr {$gained / $added}]
    }
}
puts "Leaf driver delay buffers: $driver_buffers"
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

