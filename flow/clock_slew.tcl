# ============================================================================
# clock_slew.tcl : clock-pin slew at TT of the leaf drivers, on a routed stage
# ============================================================================
# Run by the ECO in a process of its own, with GFR_CORNERS=TT: sign-off
# judges clock slew at TT, and the ECO's own session holds SS and FF.
# GFR_SLEW_FROM names the stage read (with its SPEF from extract.tcl),
# GFR_SLEW_OUT the list written, one line for each leaf driver whose worst
# register or SRAM clock pin is over GFR_SLEW_LIMIT ps: driver, worst slew
# in ps, that pin.  The last line counts the clock pins over 60 ps, the
# sign-off bar, so that each round's log shows where it started.
source flow/setup.tcl
set from $::env(GFR_SLEW_FROM)
set limit $::env(GFR_SLEW_LIMIT)
read_db $flow_db/$from.odb
if {![file exists $flow_db/$from.spef]} {
    error "$flow_db/$from.spef is missing: the slew needs the stage's parasitics"
}
read_spef $flow_db/$from.spef
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]

# A leaf pin is the clock pin of a flop, a latch or an SRAM; the clock
# gates' own clock pins belong to the nodes above them.
proc leaf_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    expr {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

set drivers 0
set pins 0
set over 0
set worst_all 0.0
set worst_pin ""
set listed {}
foreach inst [[ord::get_db_block] getInsts] {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set worst 0.0
    set at ""
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal] || ![leaf_pin $iterm]} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            error "clock pin $name is not found in timing"
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr pins
        if {$slew > 60.0} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set at $name
        }
    }
    if {$at eq ""} {
        continue
    }
    incr drivers
    if {$worst > $worst_all} {
        set worst_all $worst
        set worst_pin $at
    }
    if {$worst > $limit} {
        lappend listed [list [$inst getName] [format %.1f $worst] $at]
    }
}
if {$pins == 0} {
    error "no register clock pin was found on a clock net"
}
set channel [open $::env(GFR_SLEW_OUT) w]
foreach line $listed {
    puts $channel [join $line " "]
}
puts $channel [format "# %d of %d clock pins over 60 ps at TT, worst %.1f ps at %s; %d of %d leaf drivers over %s ps" \
    $over $pins $worst_all $worst_pin [llength $listed] $drivers $limit]
close $channel
puts [format "Clock slew at TT: %d of %d clock pins over 60 ps, worst %.1f ps at %s; %d of %d leaf drivers over %s ps" \
    $over $pins $worst_all $worst_pin [llength $listed] $drivers $limit]
