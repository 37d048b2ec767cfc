set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# ONE CORNER
# Every ECO session reads one corner alone, as sign-off does. With both loaded,
# the FF view of the simple RVT cells (a later release than the SS view) has
# no arc to match the SS view's on the XOR, XNOR and half adder cells
# (STA-1111).
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(REPAIR_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# EXTRACTED PARASITICS
# The routed database is extracted in a session of its own, because extraction
# drops the router's patches from the database in memory.
#
# The extraction is read before the constraints. Port budgets take the
# register nearest the mean clock arrival as their reference, and chosen
# without wires that register sat 14 ps early at FF, which moved every port's
# hold by as much. Nets that the extraction lacks, and those that repair
# changes, take placement estimates.
estimate_parasitics -placement
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The functional constraints are read with scan_en free, so that hold repair
# also covers its tree to the SE pins and clock gate test enables, which shift
# mode times against the same zero input delay. Its setup belongs to shift
# mode's 10 ns period and is cut here, because the core period cannot hold it.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
