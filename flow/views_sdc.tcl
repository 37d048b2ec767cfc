set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# SLOW CORNER
# Sign-off reads each mode's SDC in a session of one corner, and the port
# budgets take the register nearest the mean clock arrival there as their
# reference pin. The view is read the same way at the slow corner, the corner
# of setup.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_SOURCE)
read_spef $::env(SLOW_SPEF)

# CONSTRAINTS
# GRADE picks the period and port budgets as the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 3 $::env(SDC_OUTPUT).body

# The file keeps the kit's units (ps and fF) and declares them below
# current_design. A line above it names the grade, which write_sdc leaves out.
set input [open $::env(SDC_OUTPUT).body]
set body [read $input]
close $input
set grade "# Grade $::env(GRADE) from constraints/ttag_grades.tcl, $::env(SDC_FILE) as read by flow/views_sdc.tcl"
set units "set_units -time ps -capacitance fF -resistance kohm"
if {![regsub {\ncurrent_design ttag\n} $body "\n$grade\ncurrent_design ttag\n$units\n" body]} {
    error "write_sdc gave no current_design line"
}
set output [open $::env(SDC_OUTPUT) w]
puts -nonewline $output $body
close $output
file delete $::env(SDC_OUTPUT).body
