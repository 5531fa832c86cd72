# ============================================================================
# picture.tcl : layout picture of a placed or routed stage
# ============================================================================
# Run with openroad -gui under QT_QPA_PLATFORM=offscreen.  The bitmap is
# converted to PNG afterwards, since this build writes no PNG itself.

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]
read_db $::env(FLOW_DB)/$stage.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Placed: cells and macros only, because the grid and wires would hide the
# placement.  Routed: signal and clock wires up to M7 over the cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
if {$stage ne "4_place"} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
}

# Cells are drawn only when they span a few pixels, so the image is taken
# large and reduced afterwards.
save_image -area $area -width 2400 $::env(PICTURE)
exit
