# Execute lane constraints

source constraints/clock.sdc

# Typical-only bank views
# The window banks have only a typical Liberty view, so their delays carry
# 10% in place of the 5% of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets against the mean clock arrival
# Every port is registered inside, and the top needs 70% of the cycle for
# its station and wire. Scan shift leaves 40% outside on every pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {[dict get {func 0.70 shift 0.40} $sdc_mode] * $sdc_period}]

# Reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Operation link from the sequencer
set_input_delay {*}$outside -max $budget [get_ports {op_valid op_data*}]
set_input_delay {*}$outside -min 0 [get_ports {op_valid op_data*}]
set_output_delay {*}$outside -max $budget [get_ports op_credit]
set_output_delay {*}$outside -min 0 [get_ports op_credit]

# Result link to the top
set_output_delay {*}$outside -max $budget [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]
set_input_delay {*}$outside -max $budget [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]
