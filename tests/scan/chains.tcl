# ============================================================================
# chains.tcl : trace the scan chains and write the netlist
# ============================================================================
# openroad -exit chains.tcl, with SCAN_DB (placed database), SCAN_OUT (build
# folder) and optionally SCAN_BREAK (cut or swap) in the environment.

set out_dir $::env(SCAN_OUT)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ============================================================================
# Trace each chain from scan_out back to scan_in
# ============================================================================
# A chain may pass buffers and inverters that repair put on its nets.  Any
# other cell on the way, or a net without a driver, breaks the chain.
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] ""
    }
}

set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}

set failures 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    set buffers 0
    set error ""
    while {$net ne $start} {
        if {$net eq "NULL"} {
            set error "unconnected net"
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set error "net [$net getName] has no driver"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            set name [$inst getName]
            if {[dict get $scan_flops $name] ne ""} {
                set error "$name is already in chain [dict get $scan_flops $name]"
                break
            }
            dict set scan_flops $name $chain
            lappend flops $inst
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            incr buffers
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            incr buffers
            set net [[$inst findITerm A] getNet]
        } else {
            set error "passes [$inst getName] ($master/$pin)"
            break
        }
    }
    if {$error ne ""} {
        puts [format "Chain %2d: broken, %s after %d flops" $chain $error [llength $flops]]
        incr failures
        continue
    }
    set chain_flops($chain) [lreverse $flops]
    set length [llength $flops]
    set parity [expr {$inversions % 2}]
    lappend chains [list $chain $length $parity $inversions]
    puts [format "Chain %2d: %5d flops, %5d inversions, parity %d, %5d buffers and inverters" \
        $chain $length $inversions $parity $buffers]
}

set unchained {}
dict for {name chain} $scan_flops {
    if {$chain eq ""} {
        lappend unchained $name
    }
}
puts "Scan flops: [dict size $scan_flops], outside every chain: [llength $unchained]"
foreach name [lrange $unchained 0 9] {
    puts "  $name"
}
if {$failures || [llength $unchained]} {
    error "scan chains do not trace from scan_out to scan_in"
}

# Lengths and parities for the testbench, one {parity, length} word a chain
set file [open $out_dir/chains.hex w]
foreach entry $chains {
    lassign $entry chain length parity inversions
    puts $file [format "%x_%04x  // chain %d" $parity $length $chain]
}
close $file

# ============================================================================
# Broken copy
# ============================================================================
# Only the database in memory is changed, after tracing, so the expected
# lengths and parities stay those of the stitched chains.  Flops are counted
# from scan_in, and a hold buffer before a scan input stays with the flop.
set break_kind [expr {[info exists ::env(SCAN_BREAK)] ? $::env(SCAN_BREAK) : ""}]
switch -- $break_kind {
    "" {}
    cut {
        # The middle flop of chain 3 loses its scan input
        set inst [lindex $chain_flops(3) 1000]
        set si [$inst findITerm SI]
        puts "Break: SI of [$inst getName] in chain 3 cut from [[$si getNet] getName]"
        $si disconnect
    }
    swap {
        # Crossing chains 4 and 5 at the same position keeps their lengths,
        # so only the chain's own pattern shows the fault.
        set flop_a [lindex $chain_flops(4) 1000]
        set flop_b [lindex $chain_flops(5) 1000]
        set si_a [$flop_a findITerm SI]
        set si_b [$flop_b findITerm SI]
        set net_a [$si_a getNet]
        set net_b [$si_b getNet]
        puts "Break: SI of [$flop_a getName] and [$flop_b getName] exchanged"
        $si_a disconnect
        $si_b disconnect
        $si_a connect $net_b
        $si_b connect $net_a
    }
    default {
        error "SCAN_BREAK must be cut or swap"
    }
}

# ============================================================================
# Netlist
# ============================================================================
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/gfr_scan.v
