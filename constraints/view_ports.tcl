# CLOCK MARGINS
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT ELECTRICAL
# No driving cell here, because a timing view would count it into every arc, and the top drives
# the ports from its own netlist.
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup links
set_input_delay {*}$outside -max 580 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 580 [get_ports {req_credit rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_credit rsp_valid rsp_data[*]}]

# Event stream
set_input_delay {*}$outside -max 400 [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max 400 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*]}]

# Scan and reset
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*] rst_n}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
