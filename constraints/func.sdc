source /opt/signoff/sdc.tcl

# CLOCKS
# B0 sets CLK_PERIOD to 943 and keeps the setup uncertainty of A0 at 980 ps.
set clk_period 980
if {[info exists ::env(CLK_PERIOD)]} { set clk_period $::env(CLK_PERIOD) }
set clk_setup_uncertainty 29.4
set axi_setup_uncertainty 58.8
set hold_uncertainty 8
set port_skew 10 ;# largest skew between the clk and axi_clk ports

create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $axi_setup_uncertainty [get_clocks axi_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks axi_clk]

# The two clocks enter on separate ports, so their port skew adds to the uncertainty between them.
set_clock_uncertainty -setup [expr {$axi_setup_uncertainty + $port_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {$clk_setup_uncertainty + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_skew}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
# Layout leaves the enable free (SCAN_ENABLE_FREE), so that it gets a buffer tree and shift paths get hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Functional mode holds the scan enable low, which also leaves the clock gates to their enables.
    set_case_analysis 0 [get_ports scan_enable]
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

# RETURN LANES
set clk_edge [at_mean_arrival clk]
set return_ports [get_ports {return*_valid return*_data[*]}]
set_input_delay {*}$clk_edge -max [expr {0.45 * $clk_period}] $return_ports
set_input_delay {*}$clk_edge -min 0 $return_ports

# PROBE DESCRIPTOR
# descriptor_ready loads the output register straight from the pin, in the 60% that its budget leaves.
set_input_delay {*}$clk_edge -max [expr {0.40 * $clk_period}] [get_ports descriptor_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports descriptor_ready]
set descriptor_outputs [get_ports {descriptor_valid descriptor_data[*]}]
set_output_delay {*}$clk_edge -max [expr {0.40 * $clk_period}] $descriptor_outputs
set_output_delay {*}$clk_edge -min 0 $descriptor_outputs

# BITMAP READ PORTS
set bitmap_inputs [get_ports {bitmap*_read_valid bitmap*_read_address[*]}]
set_input_delay {*}$clk_edge -max [expr {0.40 * $clk_period}] $bitmap_inputs
set_input_delay {*}$clk_edge -min 0 $bitmap_inputs
set bitmap_outputs [get_ports {bitmap*_data_valid bitmap*_read_data[*] bitmap_ready}]
set_output_delay {*}$clk_edge -max [expr {0.40 * $clk_period}] $bitmap_outputs
set_output_delay {*}$clk_edge -min 0 $bitmap_outputs

# NIC TIME
set_input_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] [get_ports {nic_time[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {nic_time[*]}]

# SCAN PORTS
set scan_inputs [get_ports {scan_enable scan_in[*]}]
set_input_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]

# AXI4-LITE
# s_axi_bready and s_axi_rready load their response registers straight from the pin, in the half cycle that remains.
set axi_edge [at_mean_arrival axi_clk]
set axi_period [expr {2 * $clk_period}]
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set_input_delay {*}$axi_edge -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$axi_edge -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# RESETS
# Both resets are asynchronous at the port and only enter the first stage of their two-flop synchronizer,
# so they are bounded to one core period and have no hold check.
set reset_ports [get_ports {rst_n axi_rst_n}]
# An arrival within the port budget gives the timer a start for the bound below, which
# replaces the clocked check, so the first stages count as constrained.
set_input_delay {*}$clk_edge -max [expr {0.50 * $clk_period}] $reset_ports
set_input_delay {*}$clk_edge -min 0 $reset_ports
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
