source $::env(FLOW_DIR)/eco_load.tcl
set eco $::env(STAGE_DIR)

# SS TIMING WITH THE FF HOLD BUFFERS
# A hold buffer sized at FF adds about twice its delay at SS. The repaired
# database is timed at SS again. The last round fails if setup is negative;
# an earlier one only reports it, since the next round repairs setup again.
puts "ECO: SS after FF hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $eco/setup_after_hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < 0 && $::env(ECO_LAST)} {
    error "ECO: SS setup is [format %.1f $setup] ps with the FF hold buffers, see $eco/setup_after_hold.rpt"
}
