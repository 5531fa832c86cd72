# ============================================================================
# probe_slack.tcl : worst setup (SS) and hold (FF) of one mode on a stage
# ============================================================================
# A probe for the flow's routed stages, between sign-off runs, on the
# flow's extraction and constraints (scan_en free, as in the flow; its
# hold is not timed).  Sign-off's slack check is the judge.
#
#   env FLOW_DB=DIR GFR_MODE=R400 FLOW_HOME=... PROBE_STAGE=6_3_eco_swap \
#       PROBE_SPEF=FILE openroad -exit -no_init scripts/probe_slack.tcl
source flow/setup.tcl
read_db $flow_db/$::env(PROBE_STAGE).odb
foreach corner {SS FF} {
    read_spef -corner $corner $::env(PROBE_SPEF)
}
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
# In sign-off the scan enable is constant in every mode
set_case_analysis [expr {$flow_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
puts [format "Slack of %s on %s: setup %.2f ps (TNS %.1f), hold %.2f ps (TNS %.1f); %d slew and %d capacitance violations" \
    $flow_mode $::env(PROBE_STAGE) [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
