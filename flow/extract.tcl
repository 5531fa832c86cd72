# ============================================================================
# extract.tcl : parasitics of a routed stage, written as SPEF only
# ============================================================================
# GFR_EXTRACT_FROM names the stage read, GFR_EXTRACT_SPEF the file written.
# The database is never written here: a database written after
# extract_parasitics carried changed wires (75,116 rule markers in a 30 um
# window where the same route had 633, run eco_first), so the ECO reads
# this SPEF from a session that did not extract.
source flow/setup.tcl
read_db $flow_db/$::env(GFR_EXTRACT_FROM).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(GFR_EXTRACT_SPEF)
