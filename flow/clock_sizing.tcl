# TREE BALANCING BY SIZE
# The leaf cells (gate clones, flop leaves and SRAM leaves) and the taps above
# them are resized one step a round: a leaf whose latest sink arrives more
# than ::size_late after the median leaf is made stronger, or its tap if the
# leaf is at its strongest, and a leaf whose latest sink arrives more than
# ::size_early before the median is made weaker. The tree keeps its
# cells and wires, so no delay buffer is added, and a weaker cell also draws
# less power. Each list names a cell kind's sizes from weakest to strongest.
proc sink_arrival {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrival at [$iterm getName]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc output_net {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    return [[$inst findITerm $pin] getNet]
}

# The earliest and latest sink arrival behind a clock cell: registers, SRAM
# clock pins and clock gate pins for the earliest, registers and SRAM clock
# pins for the latest
proc cell_span {inst} {
    set early 1e30
    set late -1e30
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match clkbuf_* [$load getName]] || [string match ICG* [[$load getMaster] getName]]} {
            lassign [cell_span $load] low high
            # A gate's clock pin is a sink of the skew check too, and it
            # arrives one gate delay before the gate's registers.
            if {[string match ICG* [[$load getMaster] getName]]} {
                set low [expr {min($low, [sink_arrival $iterm])}]
            }
        } else {
            set low [sink_arrival $iterm]
            set high $low
        }
        set early [expr {min($early, $low)}]
        set late [expr {max($late, $high)}]
    }
    return [list $early $late]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# The lists are given by kind: gate clones, flop leaves, SRAM leaves, taps.
proc next_size {inst lists step} {
    set name [[$inst getMaster] getName]
    set kind [lsearch -exact {ICG clkbuf_flop clkbuf_sram clkbuf_tap} \
        [expr {[string match ICG* $name] ? "ICG" : [join [lrange [split [$inst getName] _] 0 1] _]}]]
    if {$kind < 0} {
        return {}
    }
    set sizes [lindex $lists $kind]
    set next [expr {[lsearch -exact $sizes $name] + $step}]
    if {[lsearch -exact $sizes $name] < 0 || $next < 0 || $next >= [llength $sizes]} {
        return {}
    }
    return [lindex $sizes $next]
}

proc size_balance {rounds lists refresh {slew_limit 0}} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clkbuf_tap_* $name] || [string match clkbuf_flop_* $name] || [string match clkbuf_sram_* $name]
            || [string match ICG* [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    set ::size_changes 0
    set floor [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set weakened [dict create]
        uplevel #0 $refresh
        sta::find_timing_cmd 1
        set spans [dict create]
        set lates {}
        foreach inst $cells {
            set span [cell_span $inst]
            dict set spans $inst $span
            if {![string match clkbuf_tap_* [$inst getName]]} {
                lappend lates [lindex $span 1]
            }
        }
        set lates [lsort -real $lates]
        set median [lindex $lates [expr {[llength $lates] / 2}]]
        set faster 0
        set slower 0
        set taps {}
        set moved [dict create]
        dict for {inst span} $spans {
            lassign $span early late
            if {[string match clkbuf_tap_* [$inst getName]]} {
                continue
            }
            set step 0
            if {$late > $median + $::size_late} {
                set step 1
            } elseif {$late < $median - $::size_early} {
                set step -1
            }
            if {$step == 0} {
                continue
            }
            if {$step < 0 && [dict exists $floor $inst]} {
                continue
            }
            set cell [next_size $inst $lists $step]
            if {$step < 0 && $cell ne {}} {
                dict set weakened $inst [[$inst getMaster] getName]
            }
            if {$cell eq {}} {
                if {$step > 0} {
                    lappend taps [driver_inst [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]]
                }
                continue
            }
            replace_cell [$inst getName] $cell
            incr [expr {$step > 0 ? "faster" : "slower"}]
            dict set moved [driver_inst [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]] 1
        }
        # A tap whose sinks are all early, and none of whose leaves moved, is
        # made weaker, since the gate pins below it are the earliest sinks.
        dict for {inst span} $spans {
            if {![string match clkbuf_tap_* [$inst getName]] || [dict exists $moved $inst]
                || [lindex $span 1] >= $median - $::size_early} {
                continue
            }
            set cell [next_size $inst $lists -1]
            if {$cell ne {} && ![dict exists $floor $inst]} {
                dict set weakened $inst [[$inst getMaster] getName]
                replace_cell [$inst getName] $cell
                incr slower
            }
        }
        # A late leaf that is already at its strongest size speeds its tap.
        foreach tap [lsort -unique $taps] {
            if {$tap eq {} || ![string match clkbuf_tap_* [$tap getName]]} {
                continue
            }
            set cell [next_size $tap $lists 1]
            if {$cell ne {}} {
                replace_cell [$tap getName] $cell
                incr faster
            }
        }
        # With a slew limit, a cell made weaker whose output slew, at its
        # output or at any of its loads, exceeds the limit takes the step
        # back and is not made weaker again.
        set undone 0
        if {$slew_limit > 0 && [dict size $weakened]} {
            uplevel #0 $refresh
            sta::find_timing_cmd 1
            dict for {inst name} $weakened {
                if {[net_slew $inst] > $slew_limit} {
                    replace_cell [$inst getName] $name
                    dict set floor $inst 1
                    incr slower -1
                    incr undone
                }
            }
        }
        puts [format "size balance round %d: sinks %.1f to %.1f ps, median leaf %.1f ps, %d cells stronger, %d weaker, %d steps taken back for slew" \
            $round [lindex $lates 0] [lindex $lates end] $median $faster $slower $undone]
        incr ::size_changes [expr {$faster + $slower}]
        if {$faster + $slower + $undone == 0} {
            break
        }
    }
}

# TRUNK BALANCING
# The trunk buffers of levels 1 and 2 are placed by the tree stage at the
# middle of their loads and all start at CTS_TRUNK_CELL, the strongest, so a
# branch whose wires are shorter arrives early as a whole, and no leaf or tap
# size can take that back. In run 12 the north-west arm's level-2 outputs
# arrived at 156 to 160 ps and the east arm's at 177 to 181 ps on the
# extracted parasitics, and its taps were already at their weakest. Here a
# trunk buffer or tap whose earliest sink (gate pins counted) lies more than
# `window` ps before the latest sink of the tree, and whose own latest sink
# lies more than `room` ps before it, is made one size weaker, level 1 before
# level 2 before the taps: a cell waits a round when its driver changed. A
# cell that is weaker than its list's strongest and holds the latest sink is
# made one size stronger. A step whose output slew, at the cell's output or
# at any of its loads, exceeds `slew_limit` ps is taken back, and that cell
# is not made weaker again. Each list runs from weakest to strongest; the
# delay of the trunk sizes rises monotonically as they get weaker (measured
# on run 12's extracted trunk: +4.5, +5.0 and +6.2 ps on a level-1 buffer).
proc pin_slew {name} {
    set pin [get_pins $name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc net_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set worst [expr {max($worst, [pin_slew [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
    }
    return $worst
}

proc trunk_balance {rounds trunk_sizes tap_sizes window room slew_limit refresh} {
    set block [ord::get_db_block]
    set levels [dict create 1 {} 2 {} 3 {}]
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_tree_([12])_\d+$} [$inst getName] -> level]} {
            dict lappend levels $level $inst
        } elseif {[string match clkbuf_tap_* [$inst getName]]} {
            dict lappend levels 3 $inst
        }
    }
    set floor [dict create]
    set ::trunk_changes 0
    for {set round 1} {$round <= $rounds} {incr round} {
        uplevel #0 $refresh
        sta::find_timing_cmd 1
        set spans [dict create]
        set latest -1e30
        set earliest 1e30
        foreach level {1 2 3} {
            foreach inst [dict get $levels $level] {
                set span [cell_span $inst]
                dict set spans $inst $span
                if {$level == 1} {
                    set earliest [expr {min($earliest, [lindex $span 0])}]
                    set latest [expr {max($latest, [lindex $span 1])}]
                }
            }
        }
        set changed [dict create]
        set weaker 0
        set stronger 0
        foreach level {1 2 3} {
            set sizes [expr {$level == 3 ? $tap_sizes : $trunk_sizes}]
            foreach inst [dict get $levels $level] {
                set driver [driver_inst [[$inst findITerm A] getNet]]
                if {[dict exists $changed $driver]} {
                    dict set changed $inst {}
                    continue
                }
                lassign [dict get $spans $inst] early late
                set name [[$inst getMaster] getName]
                set index [lsearch -exact $sizes $name]
                if {$index < 0} {
                    continue
                }
                if {$early < $latest - $window && $late < $latest - $room && ![dict exists $floor $inst] && $index > 0} {
                    set step -1
                } elseif {$late > $latest - 1.0 && $index < [llength $sizes] - 1} {
                    set step 1
                } else {
                    continue
                }
                replace_cell [$inst getName] [lindex $sizes [expr {$index + $step}]]
                dict set changed $inst [list $name $step]
            }
        }
        set undone 0
        if {[dict size $changed]} {
            uplevel #0 $refresh
            sta::find_timing_cmd 1
        }
        dict for {inst change} $changed {
            if {$change eq {}} {
                continue
            }
            lassign $change name step
            if {$step < 0 && [net_slew $inst] > $slew_limit} {
                replace_cell [$inst getName] $name
                dict set floor $inst 1
                incr undone
            } elseif {$step < 0} {
                incr weaker
            } else {
                incr stronger
            }
        }
        puts [format "trunk balance round %d: sinks %.1f to %.1f ps, %d trunk buffers and taps weaker, %d stronger, %d steps taken back for slew" \
            $round $earliest $latest $weaker $stronger $undone]
        incr ::trunk_changes [expr {$weaker + $stronger}]
        if {$weaker + $stronger == 0 && $undone == 0} {
            break
        }
    }
}
