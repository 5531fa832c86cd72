# ============================================================================
# cell_count.tcl : instances, flops and area by unit
# ============================================================================

read_db $::env(COUNT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set units [dict create]
set total_cells 0
set total_flops 0
set total_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getName]
    if {[string match TAPCELL* $type] || [string match FILLER* $type] || [string match DECAP* $type]} {
        continue
    }
    set name [$inst getName]
    set unit [expr {[string first . $name] < 0 ? "(logic)" : [lindex [split $name .] 0]}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set flop [regexp {^(SDFH|DFF|DHL|DLL)} $type]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0 0.0}
    }
    lassign [dict get $units $unit] cells flops unit_area
    dict set units $unit [list [incr cells] [expr {$flops + $flop}] [expr {$unit_area + $area}]]
    incr total_cells
    incr total_flops $flop
    set total_area [expr {$total_area + $area}]
}

puts [format "%-12s %8s %8s %10s" unit cells flops "area um2"]
foreach {unit value} [lsort -stride 2 -index {1 0} -integer -decreasing $units] {
    lassign $value cells flops area
    puts [format "%-12s %8d %8d %10.1f" $unit $cells $flops $area]
}
puts [format "%-12s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
