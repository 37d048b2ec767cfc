set reports $::env(STAGE_DIR)
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew -setup -digits 1 > $reports/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/clock_skew.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt

# SUMMARY
# Figures are in functional mode, setup at SS and hold at both corners.
proc slack {corner side} {
    set scene [sta::find_scene $corner]
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
}

proc negative_total {corner side} {
    set scene [sta::find_scene $corner]
    return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

set summary [open $reports/summary.rpt w]
puts $summary "setup_wns_ps [slack slow max]"
puts $summary "setup_tns_ps [negative_total slow max]"
puts $summary "hold_wns_slow_ps [slack slow min]"
puts $summary "hold_wns_fast_ps [slack fast min]"
puts $summary "hold_tns_fast_ps [negative_total fast min]"

set cells 0
set clock_buffers 0
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
    set cell_area [expr {$cell_area + $area}]
}
set core [ord::get_db_core]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary "cells $cells"
puts $summary "clock_buffers $clock_buffers"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $summary
unset_case_analysis [get_ports scan_en]
