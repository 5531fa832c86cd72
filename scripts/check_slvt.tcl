# ============================================================================
# check_slvt.tcl : SLVT share of the standard cells
# ============================================================================

set design_file $::env(CHECK_FILE)
set max_percent $::env(CHECK_MAX_PERCENT)

# Fill, decap and tap cells carry no logic, and the SRAM macros have no
# threshold flavour, so none of them is counted.
set physical_only {^(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_}

array set flavour_count {R 0 L 0 SL 0 SRAM 0}
set excluded 0
set macros   0

proc count_master {name} {
    global flavour_count physical_only excluded
    if {[regexp $physical_only $name]} {
        incr excluded
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        incr flavour_count($flavour)
    } else {
        return 0
    }
    return 1
}

# ============================================================================
# Instances
# ============================================================================
if {[string match *.odb $design_file]} {
    read_db $design_file
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {[$master isBlock]} {
            incr macros
        } elseif {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            incr excluded
        } elseif {![count_master [$master getName]]} {
            puts "FAIL  unknown master [$master getName] ($type) on [$inst getName]"
            exit 1
        }
    }
} else {
    # A netlist cell instance starts its line with the master name.
    set channel [open $design_file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> name]} {
            if {[string match fakeram* $name]} {
                incr macros
            } else {
                count_master $name
            }
        }
    }
    close $channel
}

# ============================================================================
# Share
# ============================================================================
set total 0
foreach flavour {R L SL SRAM} {
    incr total $flavour_count($flavour)
}
if {$total == 0} {
    puts "FAIL  no ASAP7 standard cell found in $design_file"
    exit 1
}

set slvt_percent [expr {100.0 * $flavour_count(SL) / $total}]
puts [format "%-6s %8s %8s" flavour cells percent]
foreach flavour {R L SL SRAM} {
    puts [format "%-6s %8d %7.2f%%" $flavour $flavour_count($flavour) \
        [expr {100.0 * $flavour_count($flavour) / $total}]]
}
puts [format "%-6s %8d" total $total]
puts [format "%-24s %6d" "excluded fill, decap, tap" $excluded]
puts [format "%-24s %6d" "excluded macros" $macros]

if {$slvt_percent > $max_percent} {
    puts [format "FAIL  SLVT %.2f%% of %d standard cells, limit %s%%" $slvt_percent $total $max_percent]
    exit 1
}
puts [format "PASS  SLVT %.2f%% of %d standard cells, limit %s%%" $slvt_percent $total $max_percent]
