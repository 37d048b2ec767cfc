source [file join [file dirname [info script]] ttag_grades.tcl]

# CLOCKS
create_clock -name clk -period [dict get $grade period] [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The clock-pin slew limit of the specification holds on every pin of the
# trees, at every corner.
set_max_transition 60 -clock_path [all_clocks]

# MODE
# Functional mode holds the scan enable low, so the SE pins of the flops and the
# test enables of the clock gates are constant. Shift mode times scan_en.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ttag_common.tcl]

# CLK PORTS
set core [at_mean_arrival clk]

# request, west edge
port_budget input $core [dict get $grade request] [get_ports {req_valid req_quad_id* req_line_valid* req_line_addr* req_lane_mask* req_word_index*}]
port_budget output $core [dict get $grade request] [get_ports req_ready]

# quad output, east edge
port_budget input $core [dict get $grade quad] [get_ports quad_ready]
port_budget output $core [dict get $grade quad] [get_ports {quad_valid quad_id* quad_lane_valid* quad_data*}]

# miss and fill, north edge
port_budget input $core [dict get $grade fill_in] [get_ports {miss_ready fill_valid fill_data*}]
port_budget output $core [dict get $grade miss_out] [get_ports {miss_valid miss_line_addr* fill_ready}]

# load-return bus, in north and out south
port_budget input $core [dict get $grade load] [get_ports load_in_data*]
port_budget output $core [dict get $grade load] [get_ports load_out_data*]

# scan chains 0 to 15 at 45% of the period in and 40% out
port_budget input $core [dict get $grade scan_in] [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
port_budget output $core [dict get $grade scan_out] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# RING_CLK PORTS
set ring [at_mean_arrival ring_clk]

# ring, south edge
port_budget input $ring 4000 [get_ports {ring_in ring_shift ring_capture ring_update}]
port_budget output $ring 4000 [get_ports ring_out]

# scan chain 16
port_budget input $ring 4500 [get_ports {scan_in[16]}]
port_budget output $ring 4000 [get_ports {scan_out[16]}]
