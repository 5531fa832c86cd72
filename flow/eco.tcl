# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================
# One round in one mode (GFR_MODE) on extracted parasitics, with the fewest
# changes to the route.  Setup is repaired by threshold-voltage swaps only
# (the flavours share one footprint, so no wire moves), slew by swaps and
# then by the resizer, hold by delay cells placed at the pins that miss.
# Every cell that was there before stays where it is; the new cells are
# legalized into free sites, and only the nets on them lose their wires.
# The detailed-route stage then routes the block again from its guides:
# routed in place, the cleared nets stopped the router with DRT-1231 on a
# pin that no edit had touched (run eco_tree).

source flow/setup.tcl
source flow/settings.tcl
set from [expr {[info exists ::env(GFR_ECO_FROM)] ? $::env(GFR_ECO_FROM) : "6_1_repair"}]
set to   [expr {[info exists ::env(GFR_ECO_TO)] ? $::env(GFR_ECO_TO) : "6_2_eco_edit"}]
read_db $flow_db/$from.odb
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_signal_layer -clock $clock_tree_layer-$top_signal_layer
set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================
# The extraction runs in a process of its own (extract.tcl): a database
# written in a session that ran extract_parasitics carried changed wires.
# Nets that this stage splits lose their parasitics and are timed as
# lumped loads until the next extraction.
# A SPEF newer than the database is read again.
set threads [expr {[info exists ::env(GFR_EXTRACT_THREADS)] ? $::env(GFR_EXTRACT_THREADS) : 8}]
if {![file exists $flow_db/$from.spef]
    || [file mtime $flow_db/$from.spef] < [file mtime $flow_db/$from.odb]} {
    exec env GFR_EXTRACT_FROM=$from GFR_EXTRACT_SPEF=$flow_db/$from.spef \
        openroad -exit -no_init -threads $threads -no_splash flow/extract.tcl \
        >& $flow_db/${from}_extract.log
}
foreach corner {SS FF} {
    read_spef -corner $corner $flow_db/$from.spef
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
# A cell is unchanged while it keeps its place and footprint (a swapped
# flavour keeps its pins); the others are legalized into free sites with
# every unchanged cell held in place
proc footprint {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {}
}
proc unchanged {inst} {
    global before
    set name [$inst getName]
    if {![dict exists $before $name]} {
        return 0
    }
    lassign [dict get $before $name] location master
    expr {$location eq [$inst getLocation]
        && [footprint $master] eq [footprint [[$inst getMaster] getName]]}
}
proc legalize_new_cells {} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
report_state "$flow_mode, routed, before the ECO"

# A round of swaps only (GFR_ECO_SWAPS_ONLY=1) follows the second route,
# whose wires moved the clock arrivals: it changes no footprint, so the
# route stands as it is.
set swaps_only [expr {[info exists ::env(GFR_ECO_SWAPS_ONLY)] && $::env(GFR_ECO_SWAPS_ONLY)}]
# The last round (GFR_ECO_HOLD_ONLY=1) follows the swap round and puts hold
# cells at the pins that still miss hold by more than the hold swaps could
# take back, with no swap, slew or clock edit; the detailed-route stage
# then routes only their nets, with every other wire kept.
set hold_only [expr {[info exists ::env(GFR_ECO_HOLD_ONLY)] && $::env(GFR_ECO_HOLD_ONLY)}]

# ============================================================================
# Clock leaf slew
# ============================================================================
# Sign-off bars clock-pin slew over 60 ps at TT.  The tree stage cuts a
# gate's flops into groups by count, and on the route a group that spans
# far reads up to 127 ps: its leaf net runs mostly on M2 and M3 (46 and
# 36 ohm/um), since the router keeps leaf clock nets to the signal layers,
# and the far pins sit behind 1 to 2 kohm (run release_1, 366 pins on 39
# drivers).  Measured at TT on this stage's extraction (clock_slew.tcl),
# each leaf driver over GFR_ECO_CLOCK_SLEW ps (default 50) keeps the group
# of its sinks nearest to it, and each other group, cut at the median
# across the wider side until its box has a half perimeter of at most
# GFR_ECO_CLOCK_SPAN um (default 30), gets a copy of the driver at its
# centre, on the driver's own inputs.  A copy of a clock gate gates the
# same flops on the same enable.  This runs in the R400 round only, unless
# GFR_ECO_CLOCK_REPAIR=0 (runs clock_eco and clock_eco2).  The
# nets changed here are routed globally and then timed on the global
# route's estimate (for the net of u_reasm.b_count[6], 180.6 ps of slew at
# SS against 152.5 ps extracted), every other net on the extraction, so
# that hold and setup are repaired on the new clock arrivals.
set slew_limit [expr {[info exists ::env(GFR_ECO_CLOCK_SLEW)] ? $::env(GFR_ECO_CLOCK_SLEW) : 50.0}]
set slew_span  [expr {[info exists ::env(GFR_ECO_CLOCK_SPAN)] ? $::env(GFR_ECO_CLOCK_SPAN) : 30.0}]
proc span_cut {members span} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] < 2 || $wide_x + $wide_y <= $span * $dbu} {
        return [list $members]
    }
    set ordered [lsort -integer -index [expr {$wide_x >= $wide_y ? 1 : 2}] $members]
    set cut [expr {[llength $ordered] / 2}]
    concat [span_cut [lrange $ordered 0 [expr {$cut - 1}]] $span] \
        [span_cut [lrange $ordered $cut end] $span]
}
proc clock_leaf_repair {limit span} {
    global flow_db from to block
    set list $flow_db/${to}_clock_slew.txt
    set threads [expr {[info exists ::env(GFR_EXTRACT_THREADS)] ? $::env(GFR_EXTRACT_THREADS) : 8}]
    exec env GFR_CORNERS=TT GFR_SLEW_FROM=$from GFR_SLEW_OUT=$list GFR_SLEW_LIMIT=$limit \
        openroad -exit -no_init -threads $threads -no_splash flow/clock_slew.tcl \
        >& $flow_db/${to}_clock_slew.log
    set channel [open $list r]
    set drivers {}
    set summary ""
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line]} {
            set summary $line
        } else {
            lappend drivers [lindex $line 0]
        }
    }
    close $channel
    if {$summary eq ""} {
        error "$list has no summary line"
    }
    puts "Clock slew before the ECO:[string range $summary 1 end]"

    set copies {}
    set changed {}
    foreach name $drivers {
        set driver [$block findInst $name]
        set leaf_net ""
        set input_net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_net [$iterm getNet]
            } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input_net [$iterm getNet]
            }
        }
        set members {}
        foreach iterm [$leaf_net getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend members [list $iterm $x $y]
            }
        }
        set groups [span_cut $members $span]
        # The group whose centre lies nearest the driver stays on it
        lassign [$driver getLocation] driver_x driver_y
        set nearest ""
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $group $distance]
            }
        }
        set index 0
        foreach group $groups {
            if {$group eq [lindex $nearest 0]} {
                continue
            }
            lassign [copy_leaf_driver $driver [lmap member $group {lindex $member 0}] $input_net slew[incr index]] copy nets
            lappend copies $copy
            lappend changed {*}$nets
        }
    }
    puts "Clock slew: [llength $drivers] leaf drivers over $limit ps, [llength $copies] copies added"
    return [list $copies $changed]
}

# The port that drives a net through buffers and delay cells only, or ""
# if anything else drives it
proc buffered_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {!([string match BUF* $master] || [string match HB* $master])} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A clock gate's copy takes the scan enable from the scan-enable net of its
# own flops, which the scan-enable tree routes to them anyway.  On the
# gate's own net, shared by up to 50 gates, the copies took its slew over
# the 320 ps limit (run signoff_clock_eco: 605 ps at SS).  The gate's net
# stays where no sink has a scan-enable pin on the same port's tree.
proc local_scan_enable {gate_net sinks} {
    set root [buffered_root $gate_net]
    if {$root eq ""} {
        return ""
    }
    foreach iterm $sinks {
        set se [[$iterm getInst] findITerm SE]
        if {$se eq "NULL" || [$se getNet] eq "NULL"} {
            continue
        }
        if {[buffered_root [$se getNet]] eq $root} {
            return [$se getNet]
        }
    }
    return ""
}

# A copy of a leaf driver on another input net, for the given sinks, at
# their centre
proc copy_leaf_driver {driver sinks input_net suffix} {
    global block
    set copy_name [$driver getName]_$suffix
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    if {$copy eq "NULL"} {
        error "a cell named $copy_name exists already"
    }
    set changed {}
    set x 0
    set y 0
    foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set copy_net [odb::dbNet_create $block ${copy_name}_y]
            $copy_net setSigType CLOCK
            [$copy findITerm $name] connect $copy_net
            lappend changed $net $copy_net
        } elseif {[$net getSigType] eq "CLOCK"} {
            [$copy findITerm $name] connect $input_net
            lappend changed $input_net
        } elseif {$name eq "SE" && [set local [local_scan_enable $net $sinks]] ne ""} {
            [$copy findITerm $name] connect $local
            lappend changed $local
        } else {
            [$copy findITerm $name] connect $net
            lappend changed $net
        }
    }
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    return [list $copy $changed]
}

# ============================================================================
# Port registers
# ============================================================================
# Sign-off wants the registers on port paths clocked within 5% of the
# period of their mean at every corner.  In run release_1 one scan-in flop,
# u_reasm.u_replay.queue_data[2][148], came 57 ps after the mean at SS:
# its gate hangs below a node net whose route climbs to M5 for 81 um over
# a 30 um span next to the SRAM row, so the whole branch runs late.  A port
# register over GFR_ECO_PORT_SKEW ps (default 36, against the bar of
# 42.7) after the mean at SS gets a copy of its leaf driver, shared with
# the driver's other late port registers and placed at their centre, on
# the nearest node net of the leaf level's polarity whose sinks' arrival
# lies within GFR_ECO_PORT_WINDOW ps (default 12) of the one that puts the
# registers on the mean (GFR_ECO_PORT_COPY_DELAY, default 22.6 ps, is the
# copy's delay from there).
# The scan enable is left out of the port paths: sign-off holds it by case
# analysis.
proc port_register_repair {limit} {
    global block flow_mode port_copy_delay port_window
    set clock [dict get {R400 pll_a R200 pll_b shift scan_clk} $flow_mode]
    set skip {scan_en pll_a_clk pll_b_clk cp_clk reg_clk scan_clk}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skip} {
            lappend inputs $port
        }
    }
    # The registers at the far end of a path from an input, and those that
    # launch the worst path to each output
    set ends {}
    foreach path [find_timing_paths -from $inputs -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        lappend ends [get_property $path startpoint]
    }
    set registers [dict create]
    foreach pin $ends {
        # Ports among the ends have no cell
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
            dict set registers [get_full_name $cell] 1
        }
    }
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
            dict set arrivals $pin [get_property $pin arrival_max_rise]
        }
    }
    if {[dict size $arrivals] == 0} {
        error "no register on a port path of $clock was found"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "Port registers of %s: %d, mean clock arrival %.1f ps at SS, latest %.1f ps after it" \
        $clock [dict size $arrivals] $mean [expr {$latest - $mean}]]
    # Node nets of the last level's polarity (every second level, since the
    # nodes are inverters), by the arrival at their sinks' clock pins
    set levels {}
    foreach inst [$block getInsts] {
        if {[regexp {^core_node_(\d+)_\d+$} [$inst getName]]} {
            lappend levels [lindex [split [$inst getName] _] 2]
        }
    }
    set last [tcl::mathfunc::max {*}$levels]
    set nodes {}
    foreach inst [$block getInsts] {
        if {![regexp {^core_node_(\d+)_\d+$} [$inst getName] all level] || ($last - $level) % 2 != 0} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set first ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set first $iterm
                break
            }
        }
        if {$first eq ""} {
            continue
        }
        set pin [sta::find_pin "[[$first getInst] getName]/[[$first getMTerm] getName]"]
        lassign [$inst getLocation] x y
        lappend nodes [list $net [get_property $pin arrival_max_rise] $x $y]
    }

    # The late registers by leaf driver: each driver's late ones share a copy
    set late [dict create]
    dict for {pin arrival} $arrivals {
        if {$arrival - $mean > $limit} {
            set iterm [lindex [sta::sta_to_db_pin $pin] 0]
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                error "[get_full_name $pin] has no leaf driver"
            }
            dict lappend late $driver [list $iterm [expr {$arrival - $mean}] [get_full_name $pin]]
        }
    }
    set copies {}
    set changed {}
    set moved {}
    dict for {driver registers} $late {
        set input ""
        foreach other [$driver getITerms] {
            if {![$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                set input $other
            }
        }
        set input_arrival [get_property [sta::find_pin "[$driver getName]/[[$input getMTerm] getName]"] arrival_max_rise]
        set lateness [tcl::mathfunc::max {*}[lmap register $registers {lindex $register 1}]]
        set average [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 1}]] / [llength $registers]}]
        set iterms [lmap register $registers {lindex $register 0}]
        set loads [expr {[llength [[[lindex $iterms 0] getNet] getITerms]] - 1}]
        set moves [expr {$loads == [llength $iterms]}]
        # The node net is chosen so that the registers land on the mean: a
        # driver that moves keeps its delay to them; a copy drives only
        # them, from their centre, and its delay from the node net's sinks
        # to the register read 22.6 ps at SS in run clock_eco (sinks of
        # core_node_6_8_y at 339.6 ps, queue_data[2][148] at 362.2 ps),
        # where the old window (any node that brought the registers between
        # the mean and the limit before it) left the register 45.1 ps early.
        if {$moves} {
            set delay [expr {$mean + $average - $input_arrival}]
        } else {
            set delay $port_copy_delay
        }
        set target [expr {$mean - $delay}]
        lassign [[lindex $iterms 0] getAvgXY] found x y
        set best ""
        foreach node $nodes {
            lassign $node net start node_x node_y
            if {abs($start - $target) > $port_window} {
                continue
            }
            set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $net $distance $start]
            }
        }
        set names [join [lmap register $registers {lindex $register 2}] ", "]
        if {$best eq ""} {
            puts [format "Port registers %s: up to %.1f ps after the mean, no node net's sinks within %.1f ps of %.1f ps" $names $lateness $port_window $target]
            continue
        }
        if {$moves} {
            # The driver serves these registers only: it moves to the node net
            set old [$input getNet]
            $input disconnect
            $input connect [lindex $best 0]
            lappend changed $old [lindex $best 0]
            lappend moved $input
            set how "their driver %s moves"
        } else {
            lassign [copy_leaf_driver $driver $iterms [lindex $best 0] port[llength $copies]] copy nets
            lappend copies $copy
            lappend changed {*}$nets
            set how "a copy of %s of their own"
        }
        puts [format "Port registers %s: up to %.1f ps after the mean at SS; [format $how [$driver getName]] on %s (sinks at %.1f ps for a target of %.1f ps, driver input at %.1f ps, %.1f um away)" \
            $names $lateness [[lindex $best 0] getName] \
            [lindex $best 2] $target $input_arrival [expr {[lindex $best 1] / 1000.0}]]
    }
    return [list $copies $changed $moved]
}

# ============================================================================
# Node nets of the clock repairs
# ============================================================================
# Both repairs hang new loads on nets of the drawn tree, whose cells were
# sized for their own loads.  In run release_3, 23 slew copies took one
# last-level node from 24 to 93 ps, and two port copies 43 and 48 um from
# core_node_6_2 added 13 ps to its whole branch, which held the latest
# sinks (524.8 ps at SS on the route against 489.3 ps on the tree's
# estimate).  The new loads of each tree net are cut by location into
# groups of at most GFR_ECO_RELIEF_LOADS (default 8) within
# GFR_ECO_CLOCK_SPAN um, and each group hangs on a copy of the net's driver
# placed beside it, so that the tree above sees one more pin and the
# driver keeps its own loads.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}
proc count_cut {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ordered [lsort -integer -index [expr {$wide_x >= $wide_y ? 1 : 2}] $members]
    set cut [expr {[llength $ordered] / 2}]
    concat [count_cut [lrange $ordered 0 [expr {$cut - 1}]] $limit] \
        [count_cut [lrange $ordered $cut end] $limit]
}
proc relieve_tree_nets {loads limit} {
    global block
    set by_net [dict create]
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend by_net [[$iterm getNet] getName] [list $iterm $x $y]
    }
    set copies {}
    set changed {}
    set restored {}
    dict for {name members} $by_net {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "$name has no driver"
        }
        set groups [count_cut $members $limit]
        set index 0
        foreach group $groups {
            lassign [copy_leaf_driver $driver [lmap member $group {lindex $member 0}] \
                [[clock_input $driver] getNet] relief[incr index]] copy nets
            $copy setLocation {*}[$driver getLocation]
            lappend copies $copy
            lappend changed {*}$nets
        }
        lappend restored $net
        puts [format "Tree net %s: %d new loads on %d copies of %s" $name [llength $members] \
            [llength $groups] [$driver getName]]
    }
    return [list $copies $changed $restored]
}

# Legalization of the new clock cells, their nets' global routes, and the
# estimated parasitics of the changed nets over the extracted ones
proc finish_clock_edits {copies changed_nets} {
    global flow_db from to block
    if {[llength $changed_nets] == 0} {
        return
    }
    set changed_nets [lsort -unique $changed_nets]
    global_connect

    # The copies, and the slew repair's buffers, are legalized with every
    # cell that was there before the ECO held in place
    legalize_new_cells
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # Estimated parasitics of the changed nets over the extraction.  With
    # two corners the resizer writes a file for each, named after the
    # corner.
    set estimated $flow_db/${to}_clock_estimate
    estimate_parasitics -global_routing -spef_file $estimated.spef
    set names [open $flow_db/${to}_clock_nets.txt w]
    foreach net $changed_nets {
        if {[llength [$net getITerms]] < 2} {
            error "[$net getName] was left with no load by the clock edits"
        }
        puts $names [$net getName]
    }
    close $names
    # read_spef replaces every parasitic of the corner (read alone, the
    # changed nets' file left the rest of the block with no wires: setup
    # +79.3 ps against -60.4 ps), so the two are merged into one file.
    foreach corner {SS FF} {
        set merged $flow_db/${to}_clock_$corner.spef
        exec python3 flow/spef_merge.py $flow_db/$from.spef ${estimated}_$corner.spef \
            $flow_db/${to}_clock_nets.txt $merged
        read_spef -corner $corner $merged
        file delete ${estimated}_$corner.spef $merged
    }
    # The estimate leaves the resizer on global-route parasitics, with which
    # repair_design built trees from global routes that the routed nets do
    # not have (RSZ-0074, in a trial that called it after this): set it as
    # repair_timing itself does on a routed block.
    est::set_parasitics_src detailed_routing
    global_route -start_incremental
}

set port_limit [expr {[info exists ::env(GFR_ECO_PORT_SKEW)] ? $::env(GFR_ECO_PORT_SKEW) : 36.0}]
set port_window [expr {[info exists ::env(GFR_ECO_PORT_WINDOW)] ? $::env(GFR_ECO_PORT_WINDOW) : 12.0}]
set port_copy_delay [expr {[info exists ::env(GFR_ECO_PORT_COPY_DELAY)] ? $::env(GFR_ECO_PORT_COPY_DELAY) : 22.6}]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

if {!$swaps_only} {
    global_route -start_incremental
}

# ============================================================================
# Threshold-voltage swaps
# ============================================================================
# RVT to LVT and LVT to SLVT, one step a round, on every data cell of the
# paths below the margin.  The clock tree, the clock control and the
# hold cells are left alone, and so are paths from scan_en, which the flow
# times only to leave no pin unconstrained.
proc faster_flavour {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc swappable {inst master} {
    set name [get_full_name $inst]
    expr {![string match core_* $name] && ![string match *_leaf_* $name]
        && ![string match u_clkctl.* $name] && ![string match HB* $master]
        && ![string match ICG* $master] && ![string match CKINV* $master]}
}

proc swap_for_setup {margin rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $margin]
        set swaps [dict create]
        foreach path $paths {
            if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
                continue
            }
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [get_cells -of_objects $pin]
                set master [get_property $inst ref_name]
                set faster [faster_flavour $master]
                if {$faster ne "" && [swappable $inst $master]} {
                    dict set swaps [get_full_name $inst] $faster
                }
            }
        }
        if {[dict size $swaps] == 0} {
            break
        }
        dict for {name master} $swaps {
            replace_cell [get_cells $name] $master
        }
        incr total [dict size $swaps]
        puts [format "Swap round %d: %d paths under %.1f ps, %d cells swapped, worst setup %.1f ps" \
            $round [llength $paths] $margin [dict size $swaps] [worst_slack -max]]
    }
    return $total
}

# Hold that the second route lost is taken back by slower flavours (SLVT
# to LVT, LVT to RVT), since the swap round may change no footprint: on
# each path under the margin, the combinational cell whose output has the
# most setup slack at SS, and at least GFR_ECO_HOLD_SWAP_ROOM ps (default
# 25), takes one step a round.  Registers keep their flavour, because it
# sets their own hold requirement.  In run release_3 the second route left
# hold at -9.25 ps at FF on u_reasm.skid_second[502] and -3.46 ps on
# u_reasm.u_replay.patch_header[31], both over the R400 round's hold
# margin on its estimate, the second with a hold cell.
proc slower_flavour {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc swap_for_hold {margin room rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $margin]
        # The paths' pins are read before any slack, since a query of
        # setup slack frees the paths found (an assertion in
        # sta::Path::prevArc otherwise); pins stay valid
        set path_pins {}
        foreach path $paths {
            if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
                continue
            }
            # The points of a path with propagated clocks begin at the
            # clock source: only the data part, from the startpoint on, is
            # a candidate, so that no clock cell is slowed.  After the
            # swaps the session's own setup figure can be stale: in run
            # hold_fix it read -1,065.27 ps, and a fresh session read the
            # saved database at +4.14 ps, so sign-off is the judge.
            set start [get_full_name [get_property $path startpoint]]
            set data 0
            set outputs {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {!$data} {
                    set data [expr {[get_full_name $pin] eq $start}]
                    if {!$data} {
                        continue
                    }
                }
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs $pin
                }
            }
            if {!$data} {
                error "hold path to [get_full_name [get_property $path endpoint]] does not pass its startpoint $start"
            }
            lappend path_pins $outputs
        }
        set swaps [dict create]
        set stuck 0
        foreach outputs $path_pins {
            set best ""
            set best_room $room
            foreach pin $outputs {
                set inst [get_cells -of_objects $pin]
                set master [get_property $inst ref_name]
                set name [get_full_name $inst]
                if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [dict exists $swaps $name]} {
                    continue
                }
                set slower [slower_flavour $master]
                if {$slower eq "" || ![swappable $inst $master]} {
                    continue
                }
                set setup_slack [get_property $pin slack_max]
                if {$setup_slack > $best_room} {
                    set best [list $name $slower]
                    set best_room $setup_slack
                }
            }
            if {$best eq ""} {
                incr stuck
            } else {
                dict set swaps {*}$best
            }
        }
        if {[dict size $swaps] == 0} {
            if {$stuck > 0} {
                puts [format "Hold swap round %d: %d paths under %.1f ps with no cell left to slow" \
                    $round $stuck $margin]
            }
            break
        }
        dict for {name master} $swaps {
            puts "Hold swap: $name to $master"
            replace_cell [get_cells $name] $master
        }
        incr total [dict size $swaps]
        puts [format "Hold swap round %d: %d paths under %.1f ps, %d cells slowed, %d paths with none, worst hold %.2f ps, worst setup %.2f ps" \
            $round [llength $paths] $margin [dict size $swaps] $stuck [worst_slack -min] [worst_slack -max]]
    }
    return $total
}

set swapped [expr {$hold_only ? 0 : [swap_for_setup 10.0 6]}]
if {$swaps_only} {
    # Drivers of pins over the slew limit take a faster flavour too
    for {set round 1} {$round <= 2 && [sta::max_slew_violation_count] > 0} {incr round} {
        utl::teeStringBegin
        report_check_types -max_slew -violators
        set lines [split [utl::teeStringEnd] "\n"]
        set drivers [dict create]
        foreach line $lines {
            if {![string match *VIOLATED* $line]} {
                continue
            }
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
            if {$pin eq ""} {
                continue
            }
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            foreach driver $pin {
                set inst [get_cells -of_objects $driver]
                set master [get_property $inst ref_name]
                set faster [faster_flavour $master]
                if {$faster ne "" && [swappable $inst $master]} {
                    dict set drivers [get_full_name $inst] $faster
                }
            }
        }
        dict for {name master} $drivers {
            replace_cell [get_cells $name] $master
        }
        incr swapped [dict size $drivers]
        puts "Slew round $round: [dict size $drivers] drivers swapped, [sta::max_slew_violation_count] pins over the limit"
    }
    set hold_margin [expr {[info exists ::env(GFR_ECO_HOLD_SWAP_MARGIN)] ? $::env(GFR_ECO_HOLD_SWAP_MARGIN) : 3.0}]
    set hold_room [expr {[info exists ::env(GFR_ECO_HOLD_SWAP_ROOM)] ? $::env(GFR_ECO_HOLD_SWAP_ROOM) : 25.0}]
    set slowed [swap_for_hold $hold_margin $hold_room 8]
    save_stage $to
    report_state "$flow_mode after $swapped swaps and $slowed hold swaps, no other edit"
    report_check_types -max_slew -max_capacitance -violators
    exit
}

# ============================================================================
# Slew
# ============================================================================
# What is left over the limits goes to repair_design; a cell that it
# resizes is legalized with the new ones below.
if {!$hold_only && ([sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0)} {
    repair_design
}
report_state "after $swapped setup swaps and the slew repair"

# ============================================================================
# Hold cells at the pins that miss
# ============================================================================
# Each pin under the margin gets the smallest chain of hold cells that
# covers the miss (delays at FF of about 16, 24, 32 and 41 ps for HB1xp67
# to HB4xp67), placed at the pin so that the driver's other loads keep
# their timing.  A pin keeps twice the added delay in setup slack,
# because the cells are about twice as slow at SS.
# A path that starts or ends on a register whose clock net is in
# clock_nets (a dict by name) gets clock_margin ps more.
proc clocked_by {pin clock_nets} {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "" || $iterm eq "NULL"} {
        return 0
    }
    foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [dict exists $clock_nets [$net getName]]} {
            return 1
        }
    }
    return 0
}
proc hold_cells_at_pins {margin setup_margin prefix {clock_nets {}} {clock_margin 0.0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set paths [find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$margin + $clock_margin}]]

    # Every figure is read before the first edit, since an edit frees the
    # paths found.
    set plan {}
    set widened 0
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            continue
        }
        set slack [get_property $path slack]
        set pin_margin $margin
        if {[dict size $clock_nets] > 0
            && ([clocked_by $pin $clock_nets] || [clocked_by [get_property $path startpoint] $clock_nets])} {
            set pin_margin [expr {$margin + $clock_margin}]
            if {$slack >= $margin} {
                incr widened
            }
        }
        if {$slack < $pin_margin} {
            lappend plan [list $pin $slack $pin_margin]
        }
    }
    set misses {}
    foreach item $plan {
        lassign $item pin slack pin_margin
        lappend misses [list [lindex [sta::sta_to_db_pin $pin] 0] $slack [get_property $pin slack_max] $pin_margin]
    }
    if {$clock_margin > 0} {
        puts [format "Hold: %d pins under %.1f ps only with the %.1f ps more on the changed clock nets" \
            $widened [expr {$margin + $clock_margin}] $clock_margin]
    }

    set added 0
    set pins 0
    set short 0
    foreach item $misses {
        lassign $item iterm slack setup_slack pin_margin
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "a pin that misses hold has no database pin"
        }
        set deficit [expr {$pin_margin - $slack}]
        set room [expr {($setup_slack - $setup_margin) / 2.0}]
        if {$room < $deficit} {
            incr short
            set deficit $room
        }
        if {$deficit <= 0} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        incr pins
        while {$deficit > 0} {
            set cell HB4xp67
            foreach {name covers} {HB1xp67 12 HB2xp67 20 HB3xp67 28} {
                if {$deficit <= $covers} {
                    set cell $name
                    break
                }
            }
            set hold [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${prefix}_$added]
            set net [odb::dbNet_create $block ${prefix}_${added}_y]
            [$hold findITerm A] connect [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            [$hold findITerm Y] connect $net
            $hold setLocation $x $y
            $hold setPlacementStatus PLACED
            set deficit [expr {$deficit - 36.0}]
            incr added
        }
    }
    global_connect
    puts "Hold cells: $added at $pins pins, $short pins limited by setup slack"
    return $added
}

# The clock repairs come after the resizer's last call: the estimate that
# times their nets leaves the resizer tracking edits, and repair_design
# then stopped on the swaps' nets (EST-0104).  Setup swaps follow the
# second route; the hold cells below see the new clock arrivals.
set clock_repair [expr {[info exists ::env(GFR_ECO_CLOCK_REPAIR)] ? $::env(GFR_ECO_CLOCK_REPAIR) : 1}]
set clock_nets [dict create]
set clock_margin 0.0
if {$flow_mode eq "R400" && !$swaps_only && !$hold_only && $clock_repair} {
    report_core_sinks "on the route"
    lassign [clock_leaf_repair $slew_limit $slew_span] copies changed_nets
    lassign [port_register_repair $port_limit] port_copies port_nets moved
    set relief_loads [expr {[info exists ::env(GFR_ECO_RELIEF_LOADS)] ? $::env(GFR_ECO_RELIEF_LOADS) : 8}]
    set relief_copies {}
    set relief_nets {}
    if {$relief_loads > 0} {
        set loads $moved
        foreach copy [concat $copies $port_copies] {
            lappend loads [clock_input $copy]
        }
        lassign [relieve_tree_nets $loads $relief_loads] relief_copies relief_nets restored
        # A tree net is back to its own loads and keeps its wire
        set changed_nets [lmap net [concat $changed_nets $relief_nets] {
            if {$net in $restored} continue
            set net
        }]
        set port_nets [lmap net $port_nets {
            if {$net in $restored} continue
            set net
        }]
    }
    set copies [concat $copies $relief_copies]
    finish_clock_edits [concat $copies $port_copies] [concat $changed_nets $port_nets]
    report_core_sinks "after the clock edits"
    # The copies are legal and routed globally: they stay where they are
    foreach copy [concat $copies $port_copies] {
        dict set before [$copy getName] [list [$copy getLocation] [[$copy getMaster] getName]]
    }
    report_state "after the clock leaf and port register repairs, on estimated parasitics for their nets"
    # The hold repair reads the changed clock nets on their global-route
    # estimate.  In run clock_eco the routed layout missed hold by up to
    # 6.6 ps at FF on three registers, each clocked from a changed net
    # (u_reasm.ctx_rhdr[3][5] below _254138__split5_slew4), with the 5 ps
    # margin: paths from or to such registers get
    # GFR_ECO_CLOCK_HOLD_MARGIN ps more (default 10).
    foreach net [concat $changed_nets $port_nets] {
        dict set clock_nets [$net getName] 1
    }
    set clock_margin [expr {[info exists ::env(GFR_ECO_CLOCK_HOLD_MARGIN)] ? $::env(GFR_ECO_CLOCK_HOLD_MARGIN) : 10.0}]
}

if {$hold_only} {
    set last_margin [expr {[info exists ::env(GFR_ECO_HOLD_LAST_MARGIN)] ? $::env(GFR_ECO_HOLD_LAST_MARGIN) : 2.0}]
    set hold_added [hold_cells_at_pins $last_margin 10.0 eco_hold_last_$flow_mode]
    # The route stage reads the count: with none, it keeps the database
    set count [open $flow_db/${to}_cells.txt w]
    puts $count $hold_added
    close $count
} else {
    set hold_added [hold_cells_at_pins 5.0 10.0 eco_hold_$flow_mode $clock_nets $clock_margin]
}
report_state "after $hold_added hold cells (their nets as lumped loads)"

# ============================================================================
# Legalization of the new and resized cells only
# ============================================================================
legalize_new_cells

# Wires of every net on a new or moved cell, and on a cell whose footprint
# changed.  A swapped flavour keeps its pins, so its nets keep their wires.
set changed 0
set cleared 0
foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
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
global_route -end_incremental -congestion_report_file $flow_db/${to}_congestion.rpt
global_connect

save_stage $to
report_state "$flow_mode after the ECO, before routing"
report_check_types -max_slew -max_capacitance -violators
report_design_area
