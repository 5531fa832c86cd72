# ============================================================================
# setup.tcl : libraries, corners and database loading for the stages
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set flow_db      $::env(FLOW_DB)
set flow_mode    [expr {[info exists ::env(GFR_MODE)] ? $::env(GFR_MODE) : "R400"}]

# ============================================================================
# Libraries
# ============================================================================
# SS for setup, FF for hold.  The SRAM has one typical view, read at both.
# The FF RVT library is of a later release than SS, and some XOR arcs of
# one have no twin in the other.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
# A process that only measures may ask for other corners (GFR_CORNERS,
# for example TT for the clock-slew measurement of the ECO).
set flow_corners [expr {[info exists ::env(GFR_CORNERS)] ? $::env(GFR_CORNERS) : "SS FF"}]
define_corners {*}$flow_corners

foreach corner $flow_corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# ============================================================================
# Procedures
# ============================================================================
proc read_lefs {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
}

proc load_stage {name} {
    global flow_db
    read_db $flow_db/$name.odb
    read_stage_sdc
}

# Constraints of one mode, with the RC the flow estimates parasitics from
proc read_stage_sdc {{mode ""}} {
    global flow_mode platform_dir
    if {$mode eq ""} {
        set mode $flow_mode
    }

    # A constraint that names a missing object stops the stage
    utl::teeStringBegin
    read_sdc constraints/gfr_$mode.sdc
    set messages [utl::teeStringEnd]
    if {[string match "*not found*" $messages]} {
        error "constraints/gfr_$mode.sdc names objects that do not exist"
    }

    # The flow leaves scan_en free, so that its tree is buffered and the
    # chains get hold repair in every mode.  Sign-off holds it by case
    # analysis.
    set core_clock [dict get {R400 pll_a R200 pll_b shift scan_clk} $mode]
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock $core_clock [get_ports scan_en]

    # The enable's hold is not repaired: it is constant in every sign-off
    # mode, and its hold at 41,000 SE pins after the tree asked for about
    # 64,000 repair buffers.  Its setup stays timed, so no pin is left
    # unconstrained.
    set_false_path -hold -from [get_ports scan_en]

    # Same cells that synthesis was barred from, except the scan flops
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
    source $platform_dir/setRC.tcl

    # Clock nets run on M5 and above; the platform's clock figure is M2's
    set_wire_rc -clock -layer M5
}

# Latest and earliest core sink of the core clock at each corner
proc report_core_sinks {title} {
    global flow_mode
    set clock [dict get {R400 pll_a R200 pll_b shift scan_clk} $flow_mode]
    sta::worst_slack_cmd max
    set figures [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match u_clkctl.* [get_full_name [$pin instance]]]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        dict for {key time} [::clock_arrival::edges $vertex $edge max] {
            lassign $key name corner
            if {$name eq $clock} {
                dict lappend figures $corner [expr {$time * 1e12}]
            }
        }
    }
    dict for {corner times} $figures {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "Core sinks %s at %s: %d, earliest %.1f ps, latest %.1f ps, spread %.1f ps" \
            $title $corner [llength $times] $low $high [expr {$high - $low}]]
    }
}

proc save_stage {name} {
    global flow_db
    write_db $flow_db/$name.odb
}

# Worst setup paths at SS counted by the units at their two ends, because
# synthesis flattens the logic and only the flops keep their unit name
proc report_paths_by_unit {{slack_limit 50.0} {count 5000}} {
    set table [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count $count \
        -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
    foreach path $paths {
        set ends {}
        foreach side {startpoint endpoint} {
            set name [get_full_name [get_property $path $side]]
            if {[string first . $name] >= 0} {
                lappend ends [lindex [split $name .] 0]
            } elseif {[llength [get_ports -quiet $name]]} {
                lappend ends port
            } else {
                lappend ends (unnamed)
            }
        }
        set key [join $ends " -> "]
        set slack [get_property $path slack]
        if {![dict exists $table $key]} {
            dict set table $key [list 0 $slack [get_full_name [get_property $path endpoint]]]
        }
        lassign [dict get $table $key] number worst example
        dict set table $key [list [incr number] [expr {min($worst, $slack)}] $example]
    }
    puts [format "%-28s %6s %9s  %s" "units (start -> end)" paths "worst ps" "example endpoint"]
    foreach {key value} [lsort -stride 2 -index {1 1} -real $table] {
        lassign $value number worst example
        puts [format "%-28s %6d %9.1f  %s" $key $number $worst $example]
    }
}

# Track grids above the top signal layer, taken out of the detailed
# router's grid and made again after it
proc remove_upper_tracks {} {
    set block [ord::get_db_block]
    set saved {}
    foreach name {M8 M9 Pad} {
        set grid [$block findTrackGrid [[$block getTech] findLayer $name]]
        if {$grid eq "NULL"} {
            continue
        }
        lassign [$grid getGridPatternX 0] x_origin x_count x_step
        lassign [$grid getGridPatternY 0] y_origin y_count y_step
        lappend saved [list $name $x_origin $x_step $y_origin $y_step]
        odb::dbTrackGrid_destroy $grid
    }
    return $saved
}

proc restore_tracks {saved} {
    set dbu [[ord::get_db_block] getDefUnits]
    foreach track $saved {
        lassign $track name x_origin x_step y_origin y_step
        make_tracks $name \
            -x_offset [expr {double($x_origin) / $dbu}] -x_pitch [expr {double($x_step) / $dbu}] \
            -y_offset [expr {double($y_origin) / $dbu}] -y_pitch [expr {double($y_step) / $dbu}]
    }
}

# Hold cells at scan inputs
# A scan input that misses hold gets hold cells of its own right at the
# pin, so that the functional loads of its driver are not delayed.  Left to
# repair_timing, two cells went in at a driver that fed both (266 ps at SS)
# and made the worst setup path of run signoff_reflow, u_reasm.b_data[490]
# to out_data[490].  Each cell is the smallest that covers the miss, by
# its delay at FF (HB1xp67 16 ps, HB2xp67 24, HB3xp67 32, HB4xp67 41 at a
# light load), and the cells are added through the database, with one
# timing update for all.
proc scan_hold_at_loads {margin prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    sta::worst_slack_cmd min
    set plan {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm SI]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
        if {$slack ne "" && $slack < 1e6 && $slack < $margin} {
            lappend plan [list $iterm [expr {$margin - $slack}]]
        }
    }
    set added 0
    foreach item $plan {
        lassign $item iterm deficit
        lassign [$iterm getAvgXY] found x y
        while {$deficit > 0 && $added < 100000} {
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
    detailed_placement
    puts "Scan hold cells: $added at [llength $plan] scan inputs"
}

# Hold repair with the platform's hold cells HB1xp67 to HB4xp67, which its
# dont-use list (*xp*) bars, and a 5 ps margin: up to three calls while the
# worst hold slack is below the given value (ps) and each call gains.  A
# call that stops (RSZ-0064) leaves its figures to the reports.  No cell
# goes in where it would leave a path less than setup_margin ps of setup
# slack: estimated parasitics understate the routed delays, and in run
# pass3_trial the MAC input paths, given three hold cells on placement
# estimates, missed setup by 104.8 ps once routed.  What such a margin
# leaves is repaired by the ECO, on extracted parasitics, with hold cells
# at the pins (eco.tcl).
proc repair_hold_rounds {max_buffer_percent below {setup_margin 0}} {
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
    set hold_worst [worst_slack -min]
    for {set round 1} {$round <= 3 && $hold_worst < $below} {incr round} {
        if {[catch {repair_timing -hold -hold_margin 5 -setup_margin $setup_margin \
                -max_buffer_percent $max_buffer_percent} message]} {
            puts "Hold repair stopped: $message"
        }
        set previous $hold_worst
        set hold_worst [worst_slack -min]
        puts [format "Hold repair round %d: worst hold slack %.1f ps" $round $hold_worst]
        if {$hold_worst <= $previous} {
            break
        }
    }
}

# Repair passes on a routed database, shared by the repair and ECO stages.
# The first pass keeps every routed net (incremental mode, 3): it routes
# only nets that have no wires and finds the violations left by the route.
# The passes after it are the router's own repair steps from its fourth
# onward.  PREFIX_STEPS (20) caps the passes; with PREFIX_MINUTES set, no
# pass is started that would end past that many minutes if it took as long
# as the pass before it.  The caller saves the database whatever the count.
# Memory of the detailed router
# The router keeps every worker of a batch (up to 1,024 clips, each with its
# copy of the clip and 2 um around it) until the batch ends.  Under the C
# library's allocator the memory freed at a batch's end stayed with the
# process and the next batches added to it; with the jemalloc allocator it
# goes back at each batch's end (8 GB between batches).  A clip also holds
# more as the die around it gets routed: with 7-gcell clips and jemalloc
# the first route's first step peaked at 28.6, 33, 38 and over 42 GB in its
# four interleaved sets (run drt_alloc).  The router stages of
# flow/flow.mk therefore preload jemalloc (Debian package libjemalloc2),
# every step of the route and its repair uses clips of at most router_clip
# gcells (GFR_DRT_CLIP, 4 by default), and a router stage stops unless
# jemalloc is loaded and the machine has at least GFR_DRT_MEMORY_GB (40 GB
# by default) of memory and swap together.
proc router_clip {} {
    return [expr {[info exists ::env(GFR_DRT_CLIP)] ? $::env(GFR_DRT_CLIP) : 4}]
}

# A step's clip size capped at router_clip, and its offset taken modulo that
# size, so that the schedule's offsets still shift the clip grid
proc router_step_clip {size offset} {
    set size [expr {min($size, [router_clip])}]
    return [list $size [expr {-((-$offset) % $size)}]]
}

proc check_router_memory {} {
    set maps [open /proc/self/maps]
    set loaded [string match "*libjemalloc*" [read $maps]]
    close $maps
    if {!$loaded} {
        error "the detailed router runs with the jemalloc allocator preloaded (LD_PRELOAD, Debian package libjemalloc2), and this process has not loaded it"
    }
    set memory_kb 0
    set meminfo [open /proc/meminfo]
    foreach line [split [read $meminfo] "\n"] {
        if {[regexp {^(MemTotal|SwapTotal):\s+(\d+) kB} $line -> field kb]} {
            incr memory_kb $kb
        }
    }
    close $meminfo
    set needed [expr {[info exists ::env(GFR_DRT_MEMORY_GB)] ? $::env(GFR_DRT_MEMORY_GB) : 40}]
    if {$memory_kb < $needed * 1024 * 1024} {
        error "detailed route needs $needed GB of memory and swap, the machine has [expr {$memory_kb / 1048576}] GB"
    }
}

proc repair_route_steps {drc_report prefix} {
    check_router_memory
    set shape 8
    set mark  32
    set max_steps [expr {[info exists ::env(${prefix}_STEPS)] ? $::env(${prefix}_STEPS) : 20}]
    set budget [expr {[info exists ::env(${prefix}_MINUTES)] ? 60.0 * $::env(${prefix}_MINUTES) : 0}]
    set schedule {
        {7  0  3   1  0    1 0.950 3 0}
        {7  0  8   1  1    2 0.950 0 0}
        {7 -1  8   1  1    2 0.950 0 0}
        {7 -2  8   1  1    2 0.950 0 0}
        {7 -3  8   1  1    2 0.950 0 0}
        {7 -4  8   1  1    2 0.950 0 0}
        {7 -5  8   1  1    2 0.950 0 0}
        {7 -6  8   1  1    2 0.950 0 0}
        {7  0  8   2  1    3 0.950 0 0}
        {7 -1  8   2  1    3 0.950 0 0}
        {7 -2  8   2  1    3 0.950 0 0}
        {7 -3  8   2  1    3 0.950 0 0}
        {7 -4  8   2  1    3 0.950 0 0}
        {7 -5  8   2  1    4 0.950 0 0}
        {7 -6  8   2  1    4 0.950 0 0}
        {7  0  8   4  1    4 0.950 0 0}
        {7 -1  8   4  1    4 0.950 0 0}
        {7 -2  8   4  1   10 0.950 0 0}
        {7 -3  8   4  1   10 0.950 0 0}
        {7 -5  8   1  1   10 0.950 2 0}
    }
    detailed_route -single_step_dr -output_drc $drc_report -verbose 1
    set step 0
    set started [clock seconds]
    set last 0
    set violations -1
    foreach row $schedule {
        set elapsed [expr {[clock seconds] - $started}]
        if {$budget > 0 && $step > 0 && $elapsed + $last > $budget} {
            puts "Repair stopped before step $step: $elapsed s spent, the last step took $last s, budget [expr {int($budget)}] s"
            break
        }
        lassign $row size offset maze drc marker fixed decay mode guide
        lassign [router_step_clip $size $offset] size offset
        set t0 [clock seconds]
        drt::step_dr $size $offset $maze [expr {$drc * $shape}] [expr {int($marker * $mark)}] \
            [expr {$fixed * $shape}] $decay $mode $guide
        set last [expr {[clock seconds] - $t0}]
        set violations [drt::detailed_route_num_drvs]
        puts "Step $step ($size-gcell clips, offset $offset): $violations violations, $last s"
        incr step
        if {$violations == 0 || $step >= $max_steps} {
            break
        }
    }
    drt::step_end
    return $violations
}
