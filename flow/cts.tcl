source $::env(FLOW_DIR)/load_corners.tcl
global_connect
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net for the build and are
# hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# CLOCK TREE
# The platform's clock wire estimate is about 51 ohm/um. The trunks run on M5,
# at 19 ohm/um, so the builder sizes for that layer.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets

# Each macro joins the nearest leaf net of the ungated register tree.
proc ungated {net} {
    for {set hop 0} {$hop < 64} {incr hop} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops && [ungated $net]} {
        lappend leaves [list $inst $net]
    }
}
foreach entry $sram_pins {
    lassign $entry pin root
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set nearest 1e18
    foreach leaf $leaves {
        lassign $leaf inst net
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    $pin connect $best
    puts "[[$pin getInst] getName]/clk on [$best getName], [format %.1f [expr {$nearest / 1000.0}]] um from its driver"
}

write_db $::env(STAGE_DIR)/1_tree.odb

# TIMING AFTER THE TREE
# Port budgets count from the built tree's mean arrival, so the constraints
# are read again once it stands.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
# scan_en is held by case analysis in both modes of the sign-off constraints,
# so paths from it are never timed there. Repair leaves them alone, and its
# net is only buffered for slew, capacitance and fanout.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
source $::env(FLOW_DIR)/stage_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_db $::env(STAGE_OUTPUT)
