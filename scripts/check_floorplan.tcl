# ============================================================================
# check_floorplan.tcl : placed database against floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set odb_file $::env(CHECK_ODB)
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set failures 0

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc verdict {ok item text} {
    global failures
    if {$ok} {
        puts [format "pass  %-12s %s" $item $text]
    } else {
        puts [format "FAIL  %-12s %s" $item $text]
        incr failures
    }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ============================================================================
# Outline and utilization
# ============================================================================
set property [odb::dbDoubleProperty_find $block outline_cell_area]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set placed_area [expr {$placed_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set placed_util [expr {($placed_area + $macro_area) / $core_area}]

if {$property eq "NULL"} {
    verdict 0 utilization "the database does not record the area that sized its outline"
} else {
    set start_util [expr {([$property getValue] + $macro_area) / $core_area}]
    verdict [expr {abs($start_util - $target_util) <= $util_margin}] utilization \
        [format "starting %.1f%% against %.1f%%, %.1f%% placed" \
            [expr {100 * $start_util}] [expr {100 * $target_util}] [expr {100 * $placed_util}]]
}
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - $aspect) <= 0.02}] outline \
    [format "core %.2f x %.2f um, %.3f:1 against %.1f:1" $core_width $core_height $ratio $aspect]

# ============================================================================
# Macro row
# ============================================================================
# Order west to east, orientation, south edge, and every gap either
# abutting or at least the minimum channel.  A narrower gap must be
# covered by a placement blockage.
set expected_names {}
set placed {}
foreach {holder orient} $macro_row {
    if {[catch {find_macro $holder} inst]} {
        verdict 0 macros $inst
        continue
    }
    set name [$inst getName]
    lappend expected_names $name
    set box [$inst getBBox]
    lappend placed [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] $name [$inst getOrient] $orient]
}
set placed [lsort -real -index 0 $placed]
set order_names {}
foreach macro $placed {
    lassign $macro x_low x_high y_low name orient wanted
    lappend order_names $name
    verdict [expr {$orient eq $wanted}] orientation "$name is $orient, wanted $wanted"
    verdict [expr {abs($y_low - [um [$core yMin]]) < 0.01}] macro_edge \
        [format "%s stands at y %.3f, core edge at %.3f" $name $y_low [um [$core yMin]]]
}
verdict [expr {$order_names eq $expected_names}] macro_order "west to east: $order_names"

set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box xMax]]]
}
set edges [list [um [$core xMin]]]
foreach macro $placed {
    lappend edges [lindex $macro 0] [lindex $macro 1]
}
lappend edges [um [$core xMax]]
foreach {left right} $edges {
    set gap [expr {$right - $left}]
    if {$gap < 0.01 || $gap >= $min_channel - 0.001} {
        verdict 1 channel [format "gap %.3f um at x %.3f" $gap $left]
        continue
    }
    set covered 0
    foreach span $blocked {
        if {[lindex $span 0] <= $left + 0.001 && [lindex $span 1] >= $right - 0.001} {
            set covered 1
        }
    }
    verdict $covered channel [format "gap %.3f um at x %.3f is under %.1f um and %s" \
        $gap $left $min_channel [expr {$covered ? "blocked" : "open"}]]
}

# ============================================================================
# Pins
# ============================================================================
proc pin_edge {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set wrong_edge {}
set wrong_layer {}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set kind [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$kind eq "POWER" || $kind eq "GROUND"} {
                incr supply_pins
                if {$layer ne $supply_pin_layer} {
                    lappend wrong_layer "$name on $layer"
                }
                continue
            }
            incr signal_pins
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                lappend wrong_layer "$name on $layer"
            }
            set wanted ""
            foreach {edge patterns} $pin_edges {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set wanted $edge
                    }
                }
            }
            set found [pin_edge $box]
            if {$found ne $wanted} {
                lappend wrong_edge "$name on $found, wanted $wanted"
            }
        }
    }
}
verdict [expr {[llength $wrong_edge] == 0}] pin_edges \
    "$signal_pins signal pin shapes, [llength $wrong_edge] on a wrong edge [lrange $wrong_edge 0 4]"
verdict [expr {$supply_pins > 0}] supply_pins "$supply_pins supply pin shapes"
verdict [expr {[llength $wrong_layer] == 0}] pin_layers \
    "signals up to $top_signal_layer, supplies on $supply_pin_layer: [llength $wrong_layer] wrong [lrange $wrong_layer 0 4]"

# ============================================================================
# Signal wires
# ============================================================================
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_nets
            break
        }
    }
}
verdict [expr {$high_nets == 0}] signal_wires "$high_nets nets with wires above $top_signal_layer"

# ============================================================================
# Scan chains
# ============================================================================
# A chain runs from scan_in[k] through SI and QN of each scan flop to a
# scan_out port.  Repair buffers may stand between two flops, beside the
# functional loads of the same QN, so the next link is searched through
# buffers.
proc next_link {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

set scan_flops 0
set stitched   0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
    }
}

if {$stitched == 0} {
    verdict 1 scan_chains "not stitched yet ($scan_flops scan flops)"
} else {
    set complete 0
    set in_chains 0
    set lengths {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set reached 0
        set steps 0
        while {$net ne "NULL" && $steps < 100000} {
            incr steps
            set links [next_link $net]
            if {[llength $links] != 1} {
                break
            }
            lassign [lindex $links 0] kind object
            if {$kind eq "port"} {
                set reached 1
                break
            }
            incr length
            set net [[$object findITerm QN] getNet]
        }
        if {$reached} {
            incr complete
            incr in_chains $length
        }
        lappend lengths $length
    }
    verdict [expr {$complete == $scan_chains}] scan_chains \
        "$complete of $scan_chains chains run from scan_in to scan_out, lengths $lengths"
    verdict [expr {$in_chains == $scan_flops}] scan_flops \
        "$in_chains of $scan_flops scan flops are on a chain"
}

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
