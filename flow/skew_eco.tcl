# CLOCK BALANCE ON THE ROUTED TREE
# The tree was balanced on placement parasitics, and its routed wires differ
# from that estimate branch by branch. The trunk buffers of levels 1 and 2,
# then the leaf cells and taps, are resized once more on the extracted
# parasitics, ahead of the hold repair, which then
# sees the new arrivals. Only the first ECO round does this, so that the last
# round's hold repair sees the clock as routed and extracted.
source $::env(FLOW_DIR)/clock_sizing.tcl
# Trunk and leaves are balanced twice in turn: stronger leaves leave the
# trunk room to slow an early branch. Here the taps may also take
# ECO_TAP_WEAKEST, a step below the tree stage's weakest tap, and every step
# to a weaker cell is held to the slew limit.
set ::size_late $::env(ECO_SIZE_LATE)
set ::size_early $::env(ECO_SIZE_EARLY)
set lists [list $::env(CTS_GATE_SIZES) $::env(CTS_FLOP_LEAF_CELLS) $::env(CTS_SRAM_LEAF_CELLS) \
    [concat $::env(ECO_TAP_WEAKEST) $::env(CTS_TAP_CELLS)]]
set trunk_total 0
set size_total 0
for {set pass 1} {$pass <= 2} {incr pass} {
    trunk_balance $::env(ECO_TRUNK_ROUNDS) $::env(ECO_TRUNK_SIZES) [lindex $lists 3] $::env(ECO_TRUNK_WINDOW) \
        $::env(ECO_TRUNK_ROOM) $::env(ECO_TRUNK_SLEW) {}
    size_balance $::env(ECO_BALANCE_ROUNDS) $lists {} $::env(ECO_TRUNK_SLEW)
    incr trunk_total $::trunk_changes
    incr size_total $::size_changes
}
puts "ECO: $trunk_total trunk buffer and tap steps in the trunk balance"
puts "ECO: $size_total leaf and tap steps in the size balance"

# The resized cells leave the estimator's parasitics state inconsistent
# (EST-0104 in the repair that follows), so the extraction is read again on
# the same nets.
estimate_parasitics -placement
read_spef $::env(SPEF_FILE)
