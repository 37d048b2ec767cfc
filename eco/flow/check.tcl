source $::env(FLOW_DIR)/eco_load.tcl
set eco $::env(STAGE_DIR)
set corner $::env(CORNER)

# CHANGED ENDPOINTS
# The D pins of the flops behind the new gates, and every endpoint for the
# nets that the ECO routed again.
set ends [get_pins -of_objects [get_cells {u_counters.*_count* u_ring.shift_register?1?*}] -filter "name == D"]
report_checks -to $ends -path_delay max -group_path_count 5 -format end > $eco/changed_setup_$corner.rpt
report_checks -to $ends -path_delay min -group_path_count 5 -format end > $eco/changed_hold_$corner.rpt
report_checks -to $ends -path_delay min -fields {slew cap fanout} > $eco/changed_hold_path_$corner.rpt

set setup [get_property [lindex [find_timing_paths -sort_by_slack -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -sort_by_slack -path_delay min] 0] slack]
set changed_setup [get_property [lindex [find_timing_paths -sort_by_slack -to $ends -path_delay max] 0] slack]
set changed_hold [get_property [lindex [find_timing_paths -sort_by_slack -to $ends -path_delay min] 0] slack]
puts [format "ECO check %s: worst setup %.1f ps, hold %.1f ps; changed endpoints setup %.1f ps, hold %.1f ps" \
    $corner $setup $hold $changed_setup $changed_hold]

# A miss stops the stage, since the ECO repairs nothing that it did not see.
set failed 0
if {$corner eq "SS" && $setup < $::env(ECO_SETUP_LIMIT)} {
    puts "ECO check $corner: setup below $::env(ECO_SETUP_LIMIT) ps"
    set failed 1
}
if {$hold < $::env(ECO_HOLD_LIMIT)} {
    puts "ECO check $corner: hold below $::env(ECO_HOLD_LIMIT) ps"
    set failed 1
}
if {$failed} {
    exit 1
}
