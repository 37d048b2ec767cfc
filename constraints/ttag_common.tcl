# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays take a 10% derate in place
# of the 5% of the cells. Their setup and hold times both grow by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Each port budget has a max from the interface table and a min of zero.
proc port_budget {direction clock delay ports} {
    set_${direction}_delay {*}$clock -max $delay $ports
    set_${direction}_delay {*}$clock -min 0 $ports
}

# RESETS
# rst_n and ring_rst_n are asynchronous and each enters a two-flop synchronizer.
# The input delay only starts their paths. The bound from the pin to the first
# stage replaces the clocked check, and there is no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 600 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS BETWEEN CLK AND RING_CLK
# The clocks are asynchronous. Each crossing enters a two-flop synchronizer or
# is the counter snapshot, held while its acknowledge is synchronized, so the
# wire gets one core period of the grade and the hold check is dropped.
set_max_delay -ignore_clock_latency [dict get $grade period] -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency [dict get $grade period] -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
