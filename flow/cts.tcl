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
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
save_stage 5_1_tree

