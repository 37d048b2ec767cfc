source $::env(FLOW_DIR)/load_corners.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The layers come from set_routing_layers, as in global routing.
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
write_db $::env(STAGE_OUTPUT)
