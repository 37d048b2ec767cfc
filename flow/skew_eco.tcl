# CLOCK BALANCE ON THE ROUTED TREE
# The tree was balanced on placement parasitics, and its routed wires differ
# from that estimate branch by branch: trunks on M5 and M6 come out faster,
# leaves on M2 and M3 slower. Early branches are delayed once more on the
# extracted parasitics, ahead of the hold repair, which then sees the new
# arrivals. One round runs in each of the first two ECO rounds, because a new
# net has no wire parasitics until it is routed and extracted again. The last
# ECO round leaves the clock alone, so that its hold repair sees the clock as
# routed and extracted.
source $::env(FLOW_DIR)/clock_balance.tcl
set ::delay_prefix clkbuf_skew
set ::delay_net clknet_skew
set ::gate_cell $::env(ECO_GATE_DELAY_CELL)
set ::gate_room $::env(ECO_GATE_ROOM)
balance_tree [[[ord::get_db_block] findBTerm clk] getNet] $::env(ECO_SKEW_WINDOW) $::env(ECO_SKEW_ROOM) 1 {}
puts "ECO: $::delay_buffers clock delay buffers"
