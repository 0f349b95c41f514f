# Top-level constraints

source constraints/clock.sdc

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$sdc_mode eq "shift"} {
  set west [expr {0.40 * $sdc_period}]
  set east $west
} else {
  set west 470
  set east 590
}

# West port, network side
set_input_delay {*}$outside -max $west [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max $west [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# East port, host side across a channel
set_output_delay {*}$outside -max $east [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data*}]
set_input_delay {*}$outside -max $east [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# Reset and scan, timed like the west port
set_input_delay {*}$outside -max $west [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $west [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
