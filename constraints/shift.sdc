source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clock ports at the shift rate, so axi_clk is a clock of its own here.
set shift_period 10000
set setup_uncertainty 300
set hold_uncertainty 8
set port_skew 10 ;# largest skew between the clk and axi_clk ports

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk axi_clk}]

# The two clocks enter on separate ports, so their port skew adds to the uncertainty between them.
set_clock_uncertainty -setup [expr {$setup_uncertainty + $port_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
# B3 times the scan enable here (SCAN_ENABLE_FREE, from its sign-off settings and views): it is a
# core-clock input with its 50% port budget below, to the scan flops and the clock gates' test
# enables, at both corners. The other grades hold it high, which also opens every clock gate.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 1 [get_ports scan_enable]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they get twice the derate of the cells.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# CORE CLOCK PORTS
set clk_edge [at_mean_arrival clk]
set clk_inputs [get_ports {return* descriptor_ready bitmap*_read_valid bitmap*_read_address[*] nic_time[*] scan_enable scan_in[*]}]
set_input_delay {*}$clk_edge -max [expr {0.50 * $shift_period}] $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set clk_outputs [get_ports {descriptor_* bitmap* scan_out[*]} -filter "direction == output"]
set_output_delay {*}$clk_edge -max [expr {0.50 * $shift_period}] $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# AXI4-LITE
set axi_edge [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set_input_delay {*}$axi_edge -max [expr {0.50 * $shift_period}] $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$axi_edge -max [expr {0.50 * $shift_period}] $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# RESETS
# Both resets are asynchronous at the port and only enter the first stage of their two-flop synchronizer,
# so they are bounded to one shift period and have no hold check.
set reset_ports [get_ports {rst_n axi_rst_n}]
# An arrival within the port budget gives the timer a start for the bound below, which
# replaces the clocked check, so the first stages count as constrained.
set_input_delay {*}$clk_edge -max [expr {0.50 * $shift_period}] $reset_ports
set_input_delay {*}$clk_edge -min 0 $reset_ports
set_max_delay $shift_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
