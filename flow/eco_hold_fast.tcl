source $::env(FLOW_DIR)/eco_load.tcl
set eco $::env(STAGE_DIR)
set step fast

puts "ECO: FF before hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# PLACEMENT BEFORE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# HOLD REPAIR AT FF
# This session cannot see SS setup, which the next one checks with the new
# buffers in place.
global_route -start_incremental

# In the last round the nets that this repair changes are timed with no wire
# at all. Their extracted delay can only be larger, so the session's hold
# slack is a lower bound of the routed one. The first round keeps the
# estimate, since the last round times its changes from the extraction.
if {$::env(ECO_LAST)} {
    set_wire_rc -signal -resistance 0 -capacitance 0
}
source $::env(FLOW_DIR)/way_bits.tcl
puts "ECO: [hold_way_bits 1] way bit nets held for hold repair"
repair_timing -hold -hold_margin $::env(ECO_FAST_HOLD_MARGIN) -verbose
hold_way_bits 0

puts "ECO: FF after hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

source $::env(FLOW_DIR)/eco_legalize.tcl
write_db $::env(STAGE_OUTPUT)
