set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk -period 1111 [get_ports clk]

# AXI CLOCK
# axi_clk_en alternates and drives the AXI gate's enable with no register, so the gate passes one core pulse in two.
# Edges 1, 2 and 5 of clk describe that output (high for one core cycle, period 2222) without a divider in the netlist.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clocking.u_axi_gate.u_icg/GCLK]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds scan shift off, which also closes every test enable of the clock gates.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have a typical view only, so their delays carry 10% at every corner.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_2048x39 */fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the registers, which is the ideal edge before the tree.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# HEADER INPUT
set header_inputs [get_ports {hdr_valid hdr_window[*] hdr_meta[*]}]
set_input_delay {*}$core_clock -max 450 $header_inputs
set_input_delay {*}$core_clock -min 0 $header_inputs
set_output_delay {*}$core_clock -max 550 [get_ports hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hdr_ready]

# RESULT OUTPUT
set result_outputs [get_ports {res_valid res_window[*] res_desc[*] res_fwd[*] res_meta[*]}]
set_input_delay {*}$core_clock -max 500 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 500 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# AXI4-LITE SLAVE
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 1000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# RESET, AXI PHASE AND TEST
set control_inputs [get_ports {rst_n axi_clk_en scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 500 $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
