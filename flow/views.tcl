set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_SOURCE)
set corner $::env(CORNER)

# PARASITICS
# The platform's rules hold one process corner, so every corner gets the same
# extraction. Each corner's SPEF view is written in a session that stops here,
# and the model session of every grade reads it back.
if {[info exists ::env(SPEF_OUTPUT)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF_OUTPUT)
    exit
}
read_spef $::env(SPEF_FILE)

# TIMING MODEL
# The SDC is the run-time copy without set_driving_cell, because the model
# would otherwise count the clock port's driver into every arc. GRADE picks
# the period and port budgets as the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ttag_$::env(GRADE)_$corner -cell_name ttag $::env(MODEL_OUTPUT)
