set_units -time ps -capacitance fF
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 450 [get_ports {hdr_valid hdr_window[*] hdr_meta[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {hdr_valid hdr_window[*] hdr_meta[*]}]
