set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# CORNERS
# Setup is repaired at SS and hold at SS and FF, so both libraries are read.
# Their XOR, XNOR and half adder arcs do not match (STA-1111), so the ECO reads
# each corner in a session of its own for the final figures.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
# The flow leaves scan_en free, so that repair times the shift paths too.
# Functional mode holds it low, and shift mode times it as a port on clk.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(REPAIR_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
