source $::env(FLOW_DIR)/load_corners.tcl
set eco $::env(STAGE_DIR)
set block [ord::get_db_block]

# SECOND ATTEMPT
# The incremental route can stop in its second pass on a pin that has an
# access point at the start (DRT-1231), on cells that the repair left alone.
# The second attempt then takes the wires off every signal net except the
# clock nets, whose routed delays the balance has measured, and routes them
# from the kept guides.
if {[file exists $eco/reroute_all]} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "ECO: every signal net routed again, $removed wires removed"
}

# DETAILED ROUTE
# The guides of the repair's incremental global route are in the database.
detailed_route -output_drc $eco/drc.rpt -verbose 1
check_antennas -report_file $eco/antenna.rpt
write_db $::env(STAGE_OUTPUT)
