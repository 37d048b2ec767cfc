source $::env(FLOW_DIR)/load_corners.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
# scan_en is held by case analysis in both modes of the sign-off constraints,
# so paths from it are never timed there and repair leaves them alone.
set_false_path -from [get_ports scan_en]
