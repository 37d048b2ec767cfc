# LOAD ONE CORNER AND ONE MODE
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# WORST PATHS
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

proc describe {kind path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    # The launching and capturing cells are not logic levels.
    regsub {/[^/]*$} $start {} start_cell
    regsub {/[^/]*$} $end {} end_cell
    set depth [llength [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $cells $start_cell] $end_cell]]
    set unit [unit_of $end]
    if {$unit eq "top"} {
        set unit [unit_of $start]
    }
    return [format "%s %.1f ps, %s to %s, %d cells, %s" $kind [expr {[get_property $path slack]}] $start $end $depth $unit]
}

set corner $::env(CORNER)
set mode $::env(MODE)
# A search frees the paths of the one before, so each is described at once.
set setup [describe setup [lindex [find_timing_paths -sort_by_slack -path_delay max] 0]]
set hold [describe hold [lindex [find_timing_paths -sort_by_slack -path_delay min] 0]]
set report [open $::env(STAGE_DIR)/paths_${corner}_${mode}.txt w]
puts $report "$corner $mode $setup"
puts $report "$corner $mode $hold"
close $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(STAGE_DIR)/setup_${corner}_${mode}.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $::env(STAGE_DIR)/hold_${corner}_${mode}.rpt

# SCAN ENABLE IN SHIFT
# Every endpoint that scan_en reaches must have a setup and a hold check in
# shift, the SE pins of the ring_clk chain as much as those on clk. The
# self-test puts back a hold cut from scan_en to ring_clk and must fail.
if {$mode eq "shift"} {
    if {[info exists ::env(SCAN_EN_HOLD_CUT)]} {
        set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]
    }
    set ring_cells {}
    foreach cell [all_registers -cells -clock ring_clk] {
        dict set ring_cells [get_full_name $cell] 1
    }
    # The pins that scan_en reaches through its buffers and inverters
    set sinks {}
    set nets [get_nets scan_en]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $output]
                }
            } else {
                lappend sinks $pin
            }
        }
    }

    set groups {clk {} ring_clk {}}
    set unchecked {}
    foreach pin $sinks {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set group [expr {[dict exists $ring_cells $cell] ? "ring_clk" : "clk"}]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        foreach {kind slack} [list setup $setup hold $hold] {
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend unchecked "[get_full_name $pin] ($group) has no $kind check"
            }
        }
        dict lappend groups $group [list $setup $hold]
    }
    set report [open $::env(STAGE_DIR)/scan_en_${corner}.txt w]
    dict for {group slacks} $groups {
        set setups [lmap pair $slacks {lindex $pair 0}]
        set holds [lmap pair $slacks {lindex $pair 1}]
        set line [format "%s shift scan_en endpoints on %s: %d, setup %s ps, hold %s ps" $corner $group [llength $slacks] \
            [tcl::mathfunc::min {*}$setups Inf] [tcl::mathfunc::min {*}$holds Inf]]
        puts $report $line
        puts $line
    }
    close $report
    report_checks -path_delay min_max -from [get_ports scan_en] -to [all_registers -cells -clock ring_clk] -digits 1 \
        > $::env(STAGE_DIR)/scan_en_${corner}.rpt
    if {[dict size $ring_cells] == 0 || [llength [dict get $groups ring_clk]] == 0} {
        puts "FAIL scan_en at $corner: no endpoint on ring_clk"
        exit 1
    }
    if {[llength $unchecked]} {
        puts "FAIL scan_en at $corner: [llength $unchecked] checks missing"
        foreach line [lrange $unchecked 0 9] {
            puts "    $line"
        }
        exit 1
    }
    puts "PASS scan_en at $corner: every endpoint has a setup and a hold check"
}
