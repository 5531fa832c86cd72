# ============================================================================
# drc_window.tcl : the detailed router's rule check over one window
# ============================================================================
# GFR_DRC_DB: the database; GFR_DRC_REPORT: the report; GFR_DRC_BOX: the
# window in database units, "x1 y1 x2 y2" (the whole die if unset).  The
# report lists at most 10,000 markers a rule.  Run eco_first compared the
# repaired route with the ECO's database this way.
source flow/setup.tcl
source flow/settings.tcl
read_db $::env(GFR_DRC_DB)
set_routing_layers -signal M2-$top_signal_layer -clock $clock_tree_layer-$top_signal_layer
remove_upper_tracks
if {[info exists ::env(GFR_DRC_BOX)]} {
    drt::check_drc -output_file $::env(GFR_DRC_REPORT) -box $::env(GFR_DRC_BOX)
} else {
    drt::check_drc -output_file $::env(GFR_DRC_REPORT)
}
