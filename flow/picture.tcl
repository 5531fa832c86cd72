# ============================================================================
# picture.tcl : layout picture of the placed design
# ============================================================================
# Run with openroad -gui under QT_QPA_PLATFORM=offscreen.  The bitmap is
# converted to PNG afterwards, since this build writes no PNG itself.

read_db $::env(FLOW_DB)/4_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells and macros only, because the grid and wires would hide the placement
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true

# Cells are drawn only when they span a few pixels, so the image is taken
# large and reduced afterwards.
save_image -area $area -width 2400 $::env(PICTURE)
exit
