# ============================================================================
# floorplan.tcl : outline, scan flops, macro row, pins and taps
# ============================================================================

source flow/setup.tcl
source flow/settings.tcl

read_lefs
read_verilog $::env(GFR_NETLIST)
link_design gfr
read_stage_sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan flops
# ============================================================================
# Every functional flop becomes its scan twin of the same drive and Vt.
# Synchronizer stages, reset synchronizers and the rate switch's own flops
# (every flop below an instance of u_clkctl) stay plain, because a chain
# must never start or end on them.  The units' reset copies in u_clkctl
# itself are scanned.
set scan_swapped 0
set scan_kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_clkctl\.u_[^.]+\.} $name] || [regexp {(^|\.)u_[^.]*sync[^.]*\.} $name]} {
        incr scan_kept
        continue
    }
    # swapMaster refuses a master with more pins, so the flop is rebuilt
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr scan_swapped
}
puts "Scan flops: $scan_swapped swapped, $scan_kept synchronizer and switch flops kept"

# Scan enable reaches every scan flop now and the stage clock gates, so that
# a gated register shifts while its functional enable is low.
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[string match SDFH* $master] || ([string match ICG* $master] && ![string match u_clkctl.* $name])} {
        set se [$inst findITerm SE]
        $se disconnect
        $se connect $scan_en_net
    }
}

# ============================================================================
# Outline
# ============================================================================
# The core holds the cells and macros at the starting utilization, with
# the long edges north and south.
set cell_area  0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($cell_area + $macro_area) / $target_util}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $target_util}]]
if {![info exists ::env(GFR_UTIL)]} {
    lassign $frozen_core core_width core_height
    puts [format "Outline: frozen core %.3f x %.3f um" $core_width $core_height]
}

# The area that sized the outline stays with the database for the check
odb::dbDoubleProperty_create $block outline_cell_area $cell_area

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# One tie cell drives every constant after synthesis.  Each load gets its
# own, or the shared net's slew runs to tens of nanoseconds.
# The new ties stand at their loads, which are not placed yet, so they are
# left to global placement.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

# ============================================================================
# Macro row
# ============================================================================
# One row along the south edge in data-flow order.  Each pair faces its
# pins into a shared channel (MY then R0), and backs abut between pairs.
# The central gap takes what the core width leaves over.
set central_gap [expr {$core_width - 8 * $macro_width - 4 * $channel}]
if {$central_gap < $min_channel} {
    set channel     [expr {$site_width * floor(($core_width - 8 * $macro_width - $min_channel) / 4 / $site_width)}]
    set central_gap [expr {$core_width - 8 * $macro_width - 4 * $channel}]
}
if {$channel < $min_channel} {
    error "macro row does not fit: core width $core_width um leaves channels of $channel um"
}
puts [format "Macro row: channels %.3f um, central gap %.3f um" $channel $central_gap]

set x $die_margin
set y $die_margin
set index 0
foreach {holder orient} $macro_row {
    set macro [find_macro $holder]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient
    $macro setPlacementStatus FIRM
    set x [expr {$x + $macro_width}]
    if {$index % 2 == 0} {
        set x [expr {$x + $channel}]
    } elseif {$index == 3} {
        set x [expr {$x + $central_gap}]
    }
    incr index
}
set macro_top [expr {$die_margin + $macro_height}]

# ============================================================================
# Taps and rows
# ============================================================================
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================
set die_width  [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set band_low   [expr {$macro_top + $macro_halo}]
set band_high  [expr {$die_height - $die_margin}]
set north_low  [expr {0.30 * $die_width}]
set north_high [expr {0.70 * $die_width}]
set gap_low    [expr {$die_margin + 4 * $macro_width + 2 * $channel}]
set gap_high   [expr {$gap_low + $central_gap}]

# MAC stream west and analytics stream east, beside the logic band.
# Control-plane and register ports north, above the update engine.
# Clocks, resets and scan enter at the central gap.
set regions [dict create \
    west  [format "left:%.3f-%.3f"   $band_low $band_high] \
    east  [format "right:%.3f-%.3f"  $band_low $band_high] \
    north [format "top:%.3f-%.3f"    $north_low $north_high] \
    south [format "bottom:%.3f-%.3f" $gap_low $gap_high]]
foreach {edge patterns} $pin_edges {
    set_io_pin_constraint -region [dict get $regions $edge] -pin_names $patterns
}

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers -min_distance 0.128

save_stage 2_floorplan
