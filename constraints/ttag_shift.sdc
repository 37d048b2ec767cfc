source [file join [file dirname [info script]] ttag_grades.tcl]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The clock-pin slew limit of the specification holds on every pin of the
# trees, at every corner.
set_max_transition 60 -clock_path [all_clocks]

source [file join [file dirname [info script]] ttag_common.tcl]

# CLK PORTS
# Every port is held to 4 ns on its own clock in shift. scan_en is one of them
# and carries no case analysis here, so its tree to every SE pin and clock gate
# test enable is timed for the change between shift and capture, on clk and,
# for chain 16, below.
set core [at_mean_arrival clk]
set core_inputs [get_ports {req_valid req_quad_id* req_line_valid* req_line_addr* req_lane_mask* req_word_index* quad_ready miss_ready fill_valid fill_data* load_in_data* scan_en}]
set core_outputs [get_ports {req_ready quad_valid quad_id* quad_lane_valid* quad_data* miss_valid miss_line_addr* fill_ready load_out_data*}]
port_budget input $core 4000 $core_inputs
port_budget output $core 4000 $core_outputs
port_budget input $core 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
port_budget output $core 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# RING_CLK PORTS
set ring [at_mean_arrival ring_clk]
port_budget input $ring 4000 [get_ports {ring_in ring_shift ring_capture ring_update scan_in[16]}]
port_budget output $ring 4000 [get_ports {ring_out scan_out[16]}]

# SCAN ENABLE OF THE RING CHAIN
# scan_en also drives the SE pins of chain 16, whose flops are on ring_clk, and
# changes no sooner than 0 ps after a ring_clk edge as after a clk edge. Its
# minimum arrival on ring_clk gives those pins their hold check, since the hold
# check from the clk launch is cut as for the other crossings. Their setup gets
# one shift period from the port, 4 ns outside included, in place of the core
# period of the other crossings, which is the budget of a ring_clk input.
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
