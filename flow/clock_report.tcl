# CLOCK TREE REPORT
# For every trunk buffer and tap of the clk tree: its cell, place, fanout,
# driver, the late rising arrival at its input and output, and the earliest
# (gate pins counted) and latest sink below it, at SS with the functional
# constraints and the extracted parasitics of SPEF_FILE, so the database
# must be routed.
#
# With BALANCE_TRIAL = 1 the report is written once, then the first ECO
# round's clock balance (flow/skew_eco.tcl) is run in this session on the
# same parasitics, and the report is written again. Nothing is saved: the
# trial shows what the balance would do before the ECO's repair and route.
source $::env(FLOW_DIR)/eco_load.tcl
source $::env(FLOW_DIR)/clock_sizing.tcl

proc pin_arrival {name} {
    set pin [get_pins $name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrival at $name"
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc clock_report {file title} {
    sta::find_timing_cmd 1
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    set earliest 1e30
    set latest -1e30
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^clkbuf_(tree_[0-9]_\d+|tree_port|tap_\d+(_\d+)?)$} $name]} {
            continue
        }
        set fanout 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr fanout
            }
        }
        set driver [driver_inst [[$inst findITerm A] getNet]]
        set driver [expr {$driver eq {} ? "port" : [$driver getName]}]
        lassign [$inst getLocation] x y
        lassign [cell_span $inst] early late
        if {[string match clkbuf_tree_1_* $name]} {
            set earliest [expr {min($earliest, $early)}]
            set latest [expr {max($latest, $late)}]
        }
        lappend rows [format "%-18s %-20s %7.1f %7.1f %3d %-18s %7.1f %7.1f %7.1f %7.1f %6.1f" $name \
            [string map {_ASAP7_75t_L {}} [[$inst getMaster] getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            $fanout $driver [pin_arrival $name/A] [pin_arrival $name/Y] $early $late [net_slew $inst]]
    }
    puts $file "# $title"
    puts $file [format "# clk sinks below the level-1 buffers: %.1f to %.1f ps, skew %.1f ps (gate pins counted)" \
        $earliest $latest [expr {$latest - $earliest}]]
    puts $file [format "# %-16s %-20s %7s %7s %3s %-18s %7s %7s %7s %7s %6s" cell master x_um y_um fo driver in_ps out_ps early late slew]
    foreach row [lsort $rows] {
        puts $file $row
    }
    puts [format "%s: clk sinks %.1f to %.1f ps, skew %.1f ps" $title $earliest $latest [expr {$latest - $earliest}]]
}

set file [open $::env(REPORT_FILE) w]
puts $file "# $::env(STAGE_INPUT), SS, functional mode, parasitics $::env(SPEF_FILE)"
clock_report $file "as built"
if {$::env(BALANCE_TRIAL)} {
    source $::env(FLOW_DIR)/skew_eco.tcl
    clock_report $file "after the first ECO round's clock balance (trial, not saved)"
}
close $file
