# TREE BALANCING
# A branch whose sinks all arrive within the room of the latest sink, and
# some more than the window ahead of it, is delayed by one buffer a round,
# as high in the tree as possible, until none is left. A gate counts together
# with its own flops. Early flops of a leaf share a buffer in groups of at most
# CTS_DELAY_FANOUT, so that every buffer drives a light load of known delay.
#
# A gate whose own flops leave too little room for that buffer can still take
# a lighter one in front of its clock pin alone, when ::gate_cell names one:
# a gate pin arrives one gate delay (about 40 ps at SS) ahead of its flops, so
# the earliest sinks of a balanced tree are gate pins whose flops are not late.
# ::gate_room is the room that such a gate's latest flop must leave.
set ::gate_cell {}
set ::gate_room 0
proc arrival {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [sta::time_sta_ui [$path arrival]]
}

# The earliest and latest sink behind a load pin of the tree, or {} for none,
# also kept in ::spans for every pin.
proc branch {iterm} {
    set span [branch_span $iterm]
    dict set ::spans $iterm $span
    return $span
}

proc branch_span {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match SDFH* $master]} {
        set time [arrival $iterm]
        return [list $time $time]
    }
    if {[string match ICG* $master]} {
        set early [arrival $iterm]
        set late $early
        foreach flop [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$flop isInputSignal]} {
                set late [expr {max($late, [arrival $flop])}]
            }
        }
        return [list $early $late]
    }
    set net [[$inst findITerm Y] getNet]
    if {![string match BUF* $master] || $net eq "NULL"} {
        return {}
    }
    set span {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            set span [widen $span [branch $load]]
        }
    }
    return $span
}

proc widen {span other} {
    if {![llength $span]} {
        return $other
    }
    if {![llength $other]} {
        return $span
    }
    return [list [expr {min([lindex $span 0], [lindex $other 0])}] [expr {max([lindex $span 1], [lindex $other 1])}]]
}

proc delay_pins {net iterms {cell {}}} {
    if {$cell eq {}} {
        set cell $::env(CTS_DELAY_CELL)
    }
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {max(0.0, double($x) / [llength $iterms] / $dbu)}] \
        [expr {max(0.0, double($y) / [llength $iterms] / $dbu)}]]
    set pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}]
    set on_net [expr {[llength $pins] > 1 ? [list -net [sta::find_net [$net getName]]] : {}}]
    insert_buffer -buffer_cell $cell {*}$on_net -load_pins $pins \
        -location $location -buffer_name $::delay_prefix -net_name $::delay_net
    incr ::delay_buffers
}

# Delays the early branches of a net, or looks below those that are partly early.
proc balance {net floor ceiling {latest {}}} {
    set flops {}
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $::spans $iterm]} {
            continue
        }
        lassign [dict get $::spans $iterm] early late
        if {$early >= $floor} {
            continue
        }
        set inst [$iterm getInst]
        if {$late <= $ceiling} {
            if {[string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                lappend flops [list $iterm {*}[$inst getLocation]]
            } else {
                delay_pins $net [list $iterm]
            }
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend below [[$inst findITerm Y] getNet]
        } elseif {$::gate_cell ne {} && [string match ICG* [[$inst getMaster] getName]]
                  && $late <= $latest - $::gate_room} {
            delay_pins $net [list $iterm] $::gate_cell
            incr ::gate_buffers
        }
    }
    set flops [lsort -integer -index 1 $flops]
    for {set first 0} {$first < [llength $flops]} {incr first $::env(CTS_DELAY_FANOUT)} {
        set group [lrange $flops $first [expr {$first + $::env(CTS_DELAY_FANOUT) - 1}]]
        delay_pins $net [lmap flop $group {lindex $flop 0}]
    }
    foreach net $below {
        balance $net $floor $ceiling $latest
    }
}

# Rounds of balancing on the clock port's tree. Each round first runs the
# refresh script, which gives the parasitics of the tree as it now stands.
proc balance_tree {root window room rounds refresh} {
    for {set round 1} {$round <= $rounds} {incr round} {
        uplevel #0 $refresh
        sta::find_timing_cmd 1
        set ::spans {}
        set span {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                set span [widen $span [branch $iterm]]
            }
        }
        lassign $span earliest latest
        set ::delay_buffers 0
        set ::gate_buffers 0
        balance $root [expr {$latest - $window}] [expr {$latest - $room}] $latest
        puts [format "balance round %d: sinks %.1f to %.1f ps, %d delay buffers, %d of them at gate pins" \
            $round $earliest $latest $::delay_buffers $::gate_buffers]
        if {!$::delay_buffers} {
            break
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${::delay_prefix}* [$inst getName]]} {
            [[$inst findITerm Y] getNet] setSigType CLOCK
        }
    }
}
