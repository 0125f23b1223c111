current_design trac

# clocks
create_clock -name core_clk -period 7.52 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.2256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# scan_en is 0 in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_load 0.01 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# pixel input
set_input_delay {*}$core_outside -max 3.0 [get_ports {pix_sof pix_sol pix_valid pix_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pix_sof pix_sol pix_valid pix_data[*]}]

# centroid record link
set_input_delay {*}$core_outside -max 3.4 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 3.4 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_valid rec_data[*]}]

# core reset and core scan chains 0 to 6
set_input_delay {*}$core_outside -max 3.76 [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 3.76 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# AHB-Lite slave
set_input_delay {*}$hclk_outside -max 8.0 [get_ports {ahb_hsel ahb_hready ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_haddr[*] ahb_hwdata[*]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {ahb_hsel ahb_hready ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_haddr[*] ahb_hwdata[*]}]
set_output_delay {*}$hclk_outside -max 9.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# fabric reset and fabric scan chain 7
set_input_delay {*}$hclk_outside -max 10.0 [get_ports {hresetn scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {hresetn scan_in[7]}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# shift enable, held by case analysis here
set_input_delay {*}$core_outside -max 3.76 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$hclk_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0.0 -add_delay [get_ports scan_en]

# clock crossings
# the request crosses through a two-flop synchronizer while the address and
# write data are held, so one core period bounds them
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# asynchronous clocks, so no hold relation into the core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# the acknowledge and the held read data return to the slave the same way
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# and no hold relation back into the slave
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]