source $::env(FLOW_DIR)/eco_load.tcl
set eco $::env(STAGE_DIR)
set step patch
set block [ord::get_db_block]
set or_cell [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set nor_cell [[ord::get_db] findMaster NOR3x1_ASAP7_75t_R]
set group_size $::env(ECO_GROUP_SIZE)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the base database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# The nets of one signal through a buffer tree from its driver pin
proc buffer_tree {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# The net of a tree with a pin nearest a point, among those with room for
# more loads, so that the new branch is short
proc nearest_net {nets x y} {
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[llength [$net getITerms]] > $::env(MAX_FANOUT) - 4} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no net of the tree has room for more loads"
    }
    return $best
}

# Flops split in halves across their longer span, down to groups of one gate's fanout
proc split_groups {flops size} {
    if {[llength $flops] <= $size} {
        return [list $flops]
    }
    set xs [lmap flop $flops { lindex [center $flop] 0 }]
    set ys [lmap flop $flops { lindex [center $flop] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [center $a] $axis] - [lindex [center $b] $axis]}
    }} $axis] $flops]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]
}

# PLACEMENT BEFORE THE PATCH
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set patched [open $eco/patched_cells.tsv w]
puts $patched "cell\tmaster\tpurpose\tinputs\toutput"

proc record {inst purpose} {
    set inputs {}
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output [$net getName]
        } else {
            lappend inputs "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $::patched "[$inst getName]\t[[$inst getMaster] getName]\t$purpose\t[join $inputs { }]\t$output"
}

# Fill comes out so that the new cells find free sites, and the final stage
# fills again.
remove_fillers
global_route -start_incremental

# SATURATING COUNTERS
# A count with bit 31 set wraps exactly when the sum's bit 31 is clear, since
# the increment is at most 3. Each flop's D net is the reset-gated sum bit, so
# the saturation term is NOR3(QN[31], rst, D[31]), and each flop takes its old
# D ORed with it.
set reset_tree [buffer_tree [pin_net [find_inst {rst_n_sync$_DFF_P_}] QN]]
foreach counter {hit mispredict miss} {
    set flops {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set flop [find_inst "u_counters.${counter}_count\\\[$bit\\\]\$_SDFF_PN0_"]
        if {![string match SDFH* [[$flop getMaster] getName]]} {
            error "ECO: [$flop getName] is a [[$flop getMaster] getName], not a scan flop"
        }
        lappend flops $flop
    }
    set top [lindex $flops 31]
    set top_qn [pin_net $top QN]
    set top_d [pin_net $top D]

    set index 0
    foreach group [split_groups $flops $group_size] {
        set xs [lmap flop $group { lindex [center $flop] 0 }]
        set ys [lmap flop $group { lindex [center $flop] 1 }]
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $group]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $group]}]
        set saturate [add_net "eco1_${counter}_saturate_$index"]
        set gate [add_cell $nor_cell "eco1_${counter}_saturate_gate_$index" $x $y]
        odb::dbITerm_connect [$gate findITerm A] $top_qn
        odb::dbITerm_connect [$gate findITerm B] [nearest_net $reset_tree $x $y]
        odb::dbITerm_connect [$gate findITerm C] $top_d
        odb::dbITerm_connect [$gate findITerm Y] $saturate
        record $gate "saturation term of ${counter}_count, group $index"

        foreach flop $group {
            set d_pin [$flop findITerm D]
            set old [$d_pin getNet]
            set bit [lsearch -exact $flops $flop]
            set new [add_net "eco1_${counter}_count_d_$bit"]
            lassign [center $flop] flop_x flop_y
            set gate [add_cell $or_cell "eco1_${counter}_count_or_$bit" $flop_x $flop_y]
            odb::dbITerm_disconnect $d_pin
            odb::dbITerm_connect [$gate findITerm A] $old
            odb::dbITerm_connect [$gate findITerm B] $saturate
            odb::dbITerm_connect [$gate findITerm Y] $new
            odb::dbITerm_connect $d_pin $new
            record $gate "${counter}_count\[$bit\] D, old D or saturation"
        }
        incr index
    }
}

# RING S[1] RESET VALUE
# The D net of S[1] is its next value gated low by the ring reset, so ORing the
# ring reset in loads 1 at reset and leaves every other case as it was.
set flop [find_inst {u_ring.shift_register\[1\]$_SDFFE_PN0P_}]
set ring_reset_tree [buffer_tree [pin_net [find_inst {u_ring.reset_sync_n$_DFF_P_}] QN]]
lassign [center $flop] flop_x flop_y
set d_pin [$flop findITerm D]
set old [$d_pin getNet]
set new [add_net eco1_ring_s1_d]
set gate [add_cell $or_cell eco1_ring_s1_or $flop_x $flop_y]
odb::dbITerm_disconnect $d_pin
odb::dbITerm_connect [$gate findITerm A] $old
odb::dbITerm_connect [$gate findITerm B] [nearest_net $ring_reset_tree $flop_x $flop_y]
odb::dbITerm_connect [$gate findITerm Y] $new
odb::dbITerm_connect $d_pin $new
record $gate "ring S\[1\] D, old D or ring reset"
close $patched

# LEGALIZE AND ROUTE GLOBALLY
# Only the new cells move. Their nets and those of their neighbours lose their
# wires and are routed again.
source $::env(FLOW_DIR)/eco_legalize.tcl
set rerouted [open $eco/rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $rerouted $name
}
close $rerouted

# TIMING WITH PLACEMENT ESTIMATES ON THE NEW NETS
estimate_parasitics -placement
read_spef $::env(SPEF_FILE)
set ends [get_pins -of_objects [get_cells {u_counters.*_count* u_ring.shift_register?1?*}] -filter "name == D"]
report_checks -to $ends -path_delay max -group_path_count 3 -format end > $eco/patch_setup.rpt
report_checks -to $ends -path_delay min -group_path_count 3 -format end > $eco/patch_hold.rpt
puts "ECO: [llength [get_cells eco1_*]] cells added"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(STAGE_OUTPUT)
