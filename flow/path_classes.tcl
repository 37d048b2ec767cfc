source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires are estimated on M5 before routing, as the tree stage builds them.
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
# Port budgets count from the mean arrival once a tree stands, so the
# constraints are read again with the tree's clocks propagated.
if {[info exists ::env(TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

# PATH CLASSES
# Each class is a set of start and end points. The worst path of each class
# is reported with its input pins, so that scripts/path_classes.py can split
# its delay into cells, wires and SRAM access.
set data_srams [get_cells {u_data_bank*.u_half*.u_sram}]
set tag_srams [get_cells {u_tag_bank*.u_part*.u_sram}]
proc sram_pins {cells pattern} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}
set way_pins [sram_pins $data_srams {addr_in\[[01]\]}]
set data_set_pins [sram_pins $data_srams {addr_in\[[2-7]\]}]
set tag_addr_pins [sram_pins $tag_srams {addr_in*}]
set data_wd_pins [sram_pins $data_srams {wd_in*}]
set enable_pins [concat [sram_pins $data_srams {[wc]e_in*}] [sram_pins $tag_srams {[wc]e_in*}]]
set predictor_flops [get_cells {u_predictor.g_bank*set_entry*}]
set replay_pointer [get_cells {u_replay.read*}]
set request_flops [get_cells {request_*}]
set tag_capture [get_cells {tag_row*}]
set check_regs [concat $tag_capture [get_cells {u_check.check_*}]]
set request_inputs [get_ports {req_valid req_quad_id* req_line_valid* req_line_addr* req_lane_mask* req_word_index*}]
set line_capture [get_cells {line*}]
set assembly [get_cells {u_assemble.assembly_*}]
set predictor_gates [get_pins {u_predictor.g_bank*.u_gate*/ENA}]
set replay_regs [get_cells {u_replay.g_entry* u_replay.read* u_replay.head* u_replay.entry_*}]
set line_buffer [get_cells {u_data_bank*.u_half*.wdata*}]
set load_stage [get_cells {u_load_return.north_stage* load_out_data*}]

set classes [list \
    request_ready      [list -to [get_ports req_ready]] \
    replay_to_way      [list -from $replay_pointer -to $way_pins] \
    request_to_way     [list -from $request_flops -to $way_pins] \
    to_data_set        [list -to $data_set_pins] \
    to_tag_address     [list -to $tag_addr_pins] \
    to_read_stage      [list -to [get_cells {read_*}]] \
    to_sram_enables    [list -to $enable_pins] \
    predictor_to_way   [list -from $predictor_flops -to $way_pins] \
    request_inputs     [list -from $request_inputs] \
    check_to_replay    [list -from $check_regs -to $replay_regs] \
    to_replay          [list -to $replay_regs] \
    check_to_predictor_gates [list -from $check_regs -to $predictor_gates] \
    check_to_miss      [list -from $check_regs -to [get_cells {u_miss.* miss_*}]] \
    check_to_any       [list -from $check_regs] \
    data_to_capture    [list -from $data_srams -to $line_capture] \
    tag_to_capture     [list -from $tag_srams -to $tag_capture] \
    line_to_crossbar   [list -from $line_capture] \
    crossbar_to_assembly [list -to $assembly] \
    assembly_to_quad   [list -to [get_ports {quad_valid quad_id* quad_lane_valid* quad_data*}]] \
    fill_to_line_buffer [list -from [get_ports {fill_valid fill_data*}] -to $line_buffer] \
    line_buffer_to_sram [list -from $line_buffer -to $data_wd_pins] \
    load_in_stage      [list -from [get_ports load_in_data*] -to $load_stage] \
    load_between_stages [list -from $load_stage -to $load_stage] \
    load_out_stage     [list -from $load_stage -to [get_ports load_out_data*]] \
]

# CLASS_DROP names classes to leave out, so that the coverage below can be
# seen to fail.
set dropped {}
if {[info exists ::env(CLASS_DROP)]} {
    set dropped [split $::env(CLASS_DROP) ","]
}
set kept {}
foreach {name arguments} $classes {
    if {[lsearch -exact $dropped $name] < 0} {
        lappend kept $name $arguments
    }
}
if {[llength $kept] + 2 * [llength $dropped] != [llength $classes]} {
    error "path_classes: CLASS_DROP names a class that does not exist: $dropped"
}

set out $::env(REPORT_DIR)
file mkdir $out
file delete {*}[glob -nocomplain $out/*.rpt] $out/coverage.txt
foreach {name arguments} $kept {
    report_checks -path_delay max {*}$arguments -fields {input_pins fanout} -digits 1 > $out/$name.rpt
}

# COVERAGE
# Each of the stage's worst setup endpoints, one path each, must fall in a
# class: its startpoint (the pin, its cell or the port) among the class's
# -from objects and its endpoint (the pin, its cell or the port) among the
# -to objects, where the class names that side.
set coverage_count 50
if {[info exists ::env(CLASS_COVERAGE_COUNT)]} {
    set coverage_count $::env(CLASS_COVERAGE_COUNT)
}
proc name_set {objects} {
    set names [dict create]
    foreach object $objects {
        dict set names [get_property $object full_name] 1
    }
    return $names
}
proc in_set {names name} {
    if {[dict exists $names $name]} {
        return 1
    }
    set slash [string last "/" $name]
    return [expr {$slash > 0 && [dict exists $names [string range $name 0 [expr {$slash - 1}]]]}]
}
set sides {}
foreach {name arguments} $kept {
    set from {}
    set to {}
    foreach {option objects} $arguments {
        switch -- $option {
            -from { set from [name_set $objects] }
            -to { set to [name_set $objects] }
            default { error "path_classes: class $name has option $option" }
        }
    }
    lappend sides $name $from $to
}
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $coverage_count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path_end slack] \
        [get_property [get_property $path_end startpoint] full_name] \
        [get_property [get_property $path_end endpoint] full_name]]
}
set file [open $out/coverage.txt w]
puts $file "# worst $coverage_count setup endpoints, one path each, with the classes that hold it; dropped: [join $dropped ,]"
set seen [dict create]
foreach end [lsort -real -index 0 $ends] {
    lassign $end slack start finish
    if {[dict exists $seen $finish] || [dict size $seen] >= $coverage_count} {
        continue
    }
    dict set seen $finish 1
    set holders {}
    foreach {name from to} $sides {
        if {([dict size $from] == 0 || [in_set $from $start]) && ([dict size $to] == 0 || [in_set $to $finish])} {
            lappend holders $name
        }
    }
    puts $file [format "%.1f %s %s %s" $slack $start $finish [expr {$holders eq "" ? "-" : [join $holders ,]}]]
}
close $file
