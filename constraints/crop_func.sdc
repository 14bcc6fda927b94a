# Angelfish-CROP functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name aclk -period 2222 [get_ports aclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings between clk and aclk
# aclk reaches the block from the chip's own divider and distribution, so its port edge may
# lead or lag clk's by up to 25 ps. Add that skew to both directions of every crossing.
set_clock_uncertainty -from clk -to aclk -setup 58
set_clock_uncertainty -from clk -to aclk -hold 33
set_clock_uncertainty -from aclk -to clk -setup 58
set_clock_uncertainty -from aclk -to clk -hold 33

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the fragment-store macro by 10%, because its Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core clock interfaces
set core [at_mean_arrival clk]

set quad_inputs [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core -max 445 $quad_inputs
set_input_delay {*}$core -min 0 $quad_inputs
set_output_delay {*}$core -max 445 [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

set load_inputs [get_ports {load_valid load_data[*]}]
set_input_delay {*}$core -max 555 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 555 [get_ports load_ready]
set_output_delay {*}$core -min 0 [get_ports load_ready]

set_input_delay {*}$core -max 610 [get_ports flush_ready]
set_input_delay {*}$core -min 0 [get_ports flush_ready]
set flush_outputs [get_ports {flush_valid flush_data[*]}]
set_output_delay {*}$core -max 610 $flush_outputs
set_output_delay {*}$core -min 0 $flush_outputs

set_input_delay {*}$core -max 445 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 445 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 445 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# AXI4-Lite clock interfaces
set axi [at_mean_arrival aclk]

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready aresetn}]
set_input_delay {*}$axi -max 1100 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$axi -max 1100 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# The last scan chain holds the aclk domain.
set_input_delay {*}$axi -max 445 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi -max 445 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[7]}]

# Mode
# Hold scan_en low, because functional operation never shifts.
set_case_analysis 0 [get_ports scan_en]
