# ============================================================================
# netlist.tcl : gate netlist, SDF and clock arrival of one corner
# ============================================================================

set database $::env(RATE_DB)
set spef     $::env(RATE_SPEF)
set corner   $::env(RATE_CORNER)
set out_dir  $::env(RATE_OUT)
set variant  [expr {[info exists ::env(RATE_VARIANT)] ? $::env(RATE_VARIANT) : ""}]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc_dir  $::env(RATE_SDC_DIR)

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

read_db $database
set block [ord::get_db_block]

# ============================================================================
# Broken copy
# ============================================================================
# The pll_a leg loses its gate latch: an AND2 takes the clock and the enable
# net directly, so the enable changes while pll_a is high and cuts a pulse.
switch -- $variant {
    "" {}
    no_latch {
        set gate [$block findInst u_clkctl.u_leg_a.u_gate.u_icg]
        set clock_net  [[$gate findITerm CLK] getNet]
        set enable_net [[$gate findITerm ENA] getNet]
        set output     [$gate findITerm GCLK]
        set gated_net  [$output getNet]
        $output disconnect
        set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_SL]
        set bypass [odb::dbInst_create $block $master u_clkctl.u_leg_a.u_gate.bypass]
        [$bypass findITerm A] connect $clock_net
        [$bypass findITerm B] connect $enable_net
        [$bypass findITerm Y] connect $gated_net
        puts "Variant: [$gate getName] bypassed by AND2 [$bypass getName] on [$gated_net getName]"
    }
    default {
        error "RATE_VARIANT must be empty or no_latch"
    }
}

# ============================================================================
# Libraries and parasitics of the corner
# ============================================================================
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_spef $spef

# Port environment of the constraints
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ============================================================================
# SDF and netlist
# ============================================================================
# Written before any mode is set, so case analysis disables no arc.
write_sdf -divider . -digits 4 -no_timestamp $out_dir/gfr_$corner.sdf
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/gfr_gate.v

# ============================================================================
# Clock arrival
# ============================================================================
# The neighbours' clock arrives at the mean latency of the core registers.
# The R400 constraints are read, and R200 differs from them only in the leg
# that case analysis holds off.
set ::clock_tree_built 1
read_sdc $sdc_dir/gfr_R400.sdc
set_propagated_clock [all_clocks]
set mean_a [mean_clock_arrival pll_a]

# Earliest and latest register of the core tree.  The macros and the leg's
# own flops, which take pll_a ahead of the switch, are left out, and so are
# registers behind a clock gate: their clock stops whenever the gate's
# enable is low, which the pulse monitor reads as a gap (u_reasm.b_data[35],
# the latest register of run clock_eco2, clocked once in the first 690 ns).
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] pll_a]
set ranked {}
dict for {pin corners} $latencies {
    if {[string match u_clkctl.u_leg_* [get_full_name $pin]]} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne "" && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    lappend ranked [list [expr {1e12 * [lindex [dict values $corners] 0]}] [get_full_name $pin]]
}
set ranked [lsort -real -index 0 $ranked]
lassign [lindex $ranked 0] early_time early_pin
lassign [lindex $ranked end] late_time late_pin

unset_case_analysis [get_pins u_clkctl.u_leg_b.u_gate.u_icg/ENA]
set_case_analysis 0 [get_pins u_clkctl.u_leg_a.u_gate.u_icg/ENA]
set mean_b [mean_clock_arrival pll_b]

set file [open $out_dir/arrival.txt w]
puts $file [format "mean_a %.1f" $mean_a]
puts $file [format "mean_b %.1f" $mean_b]
puts $file [format "early  %.1f %s" $early_time $early_pin]
puts $file [format "late   %.1f %s" $late_time $late_pin]
close $file
puts [format "Mean arrival: pll_a %.1f ps, pll_b %.1f ps" $mean_a $mean_b]
puts [format "Earliest register of the core tree %s at %.1f ps, latest %s at %.1f ps, of %d" \
    $early_pin $early_time $late_pin $late_time [llength $ranked]]
