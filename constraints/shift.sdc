set_units -time ps -capacitance fF

# CORE CLOCK
# No axi_clk in shift: scan_en opens every clock gate through its test enable, so the AXI flops shift on
# every clk edge and clk itself reaches them through the AXI gate.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode holds scan_en high, which selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# EVERY PORT
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max 4000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 4000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
