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
