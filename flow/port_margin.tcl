# PORT MARGIN
# Sign-off measures the port budgets from the register nearest the mean clock arrival over its own
# corners, which on release 1.4's first build arrived 3.3 ps later than the flow's reference, so
# every input port path read 3.3 ps less at sign-off. An earlier reference would cost the output
# paths instead. The routed stages therefore time both against their budgets plus
# port_setup_margin, added to the constraints just read.
if {![info exists outside]} {
  set outside [at_mean_arrival clk]
}
set_input_delay {*}$outside -max [expr {580 + $port_setup_margin}] -add_delay [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max [expr {580 + $port_setup_margin}] -add_delay [get_ports {req_credit rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max [expr {400 + $port_setup_margin}] -add_delay [get_ports {evt_ready scan_en scan_in[*] rst_n}]
set_output_delay {*}$outside -max [expr {400 + $port_setup_margin}] -add_delay [get_ports {evt_valid evt_data[*] scan_out[*]}]
