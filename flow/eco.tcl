# ============================================================================
# eco.tcl : timing and electrical repair on the routed database (6_2_eco)
# ============================================================================
# One ECO round in R400 on extracted parasitics, after the route's repair
# passes: a buffer at each switching port that meets logic directly, slew
# and capacitance repair, setup repair, then hold repair.  The clock tree is
# left as built: splitting the leaf nets whose sinks were over the clock
# slew limit moved SRAM clock pins late and took hold to -210 ps at their
# inputs (run eco_trial).  Unchanged cells stay where they are;
# every net on a new, moved or resized cell loses its wires and the global
# route gives it new guides (6_2_eco_edit).  The repair stage then routes
# those nets (drc_repair.tcl into 6_2_eco).  In run eco_first the
# extraction ran in this session, and the saved database carried wires that
# extract_parasitics had changed: the first repair pass found 3.3 million
# violations at 30% of the die.  The extraction now runs in a process of its
# own; with it the edits ran in run eco_second, whose nets are not yet
# routed.  R200 runs on the same trees, so its hold paths are those
# of R400; shift is not repaired here.

source flow/setup.tcl
source flow/settings.tcl
set from [expr {[info exists ::env(GFR_ECO_FROM)] ? $::env(GFR_ECO_FROM) : "6_1_repair"}]
read_db $flow_db/$from.odb
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Extracted parasitics of the routed nets, one rule set for both corners.
# The extraction runs in a process of its own (extract.tcl), since a
# database written after extract_parasitics carried changed wires.
proc read_extracted {name} {
    global flow_db
    set threads [expr {[info exists ::env(GFR_EXTRACT_THREADS)] ? $::env(GFR_EXTRACT_THREADS) : 8}]
    exec env GFR_EXTRACT_FROM=$name GFR_EXTRACT_SPEF=$flow_db/$name.spef \
        openroad -exit -no_init -threads $threads -no_splash flow/extract.tcl \
        >& $flow_db/${name}_extract.log
    foreach corner {SS FF} {
        read_spef -corner $corner $flow_db/$name.spef
    }
}
proc report_state {title} {
    puts "== $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    puts "slew violations: [sta::max_slew_violation_count]"
    puts "capacitance violations: [sta::max_capacitance_violation_count]"
}
read_extracted $from
# Nets that the ECO changes are estimated from their placement (Steiner
# trees), the rest keep their extracted parasitics.  Estimates from the
# incremental global route stopped repair_design with RSZ-0074 on a net whose
# old guides no longer reached its pins.
est::set_parasitics_src placement
report_state "routed, before the ECO"

# Every instance's place and cell before the ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
# The legalizer is set up before the first buffer goes in: with routed
# parasitics the resizer places each new buffer legally at once.  Cells
# that this moves count as changed.
detailed_placement

# ============================================================================
# Port buffers
# ============================================================================
# Each port that switches gets a buffer next to it when it meets any other
# cell directly, a register included: an input with a load that is not a
# buffer or an inverter, an output whose driver is not one.  Clock ports
# are buffered already, and scan_mode and scan_en are held constant in
# every mode.
set clock_ports {pll_a_clk pll_b_clk cp_clk reg_clk scan_clk}
set constant_ports {scan_mode scan_en}
set port_buffer BUFx4_ASAP7_75t_R
set core [$block getCoreArea]
proc is_buffer {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}
}
set buffered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name in $clock_ports || $name in $constant_ports
        || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direct 0
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {![is_buffer $iterm]} {
                set direct 1
            }
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![is_buffer $driver]} {
            set direct 1
        }
    }
    if {!$direct} {
        continue
    }
    # Just inside the core, next to the pin
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_port_[regsub -all {[\[\]]} $name _]
    lappend buffered $name
}
puts "Port buffers: [llength $buffered] ([join [lrange $buffered 0 9] {, }] ...)"

# ============================================================================
# Slew and capacitance
# ============================================================================
repair_design

# ============================================================================
# Setup, then hold
# ============================================================================
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 500
repair_hold_rounds 2 5.0
report_state "after the edits, routed parasitics where wires stand"

# ============================================================================
# Legalization of the new and resized cells only
# ============================================================================
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, moved or resized cell
set changed 0
set cleared 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
}
puts "ECO: $changed cells new, moved or resized, $cleared nets cleared"
global_route -end_incremental -congestion_report_file $flow_db/6_2_eco_congestion.rpt
global_connect

save_stage 6_2_eco_edit

# ============================================================================
# Reports (the cleared nets estimated from placement)
# ============================================================================
report_state "after the ECO, before routing"
report_check_types -max_slew -max_capacitance -violators
report_design_area
