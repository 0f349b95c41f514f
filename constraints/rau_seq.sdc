# Sequencer constraints

source constraints/clock.sdc

# Typical-only memory views
# The SRAMs and the register file have only a typical Liberty view, so their
# delays carry 10% in place of the 5% of the cells.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Port budgets against the mean clock arrival
# Every port is registered inside, and the top needs 70% of the cycle for
# its stations and wire. Scan shift leaves 40% outside on every pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {[dict get {func 0.70 shift 0.40} $sdc_mode] * $sdc_period}]

# Reset and scan
set_input_delay {*}$outside -max $budget [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Arrival link from the top
set_input_delay {*}$outside -max $budget [get_ports {arr_valid arr_data* arr_window_enable arr_history_enable arr_lane_done* arr_lane_slot*}]
set_input_delay {*}$outside -min 0 [get_ports {arr_valid arr_data* arr_window_enable arr_history_enable arr_lane_done* arr_lane_slot*}]
set_output_delay {*}$outside -max $budget [get_ports {arr_credit rel_count*}]
set_output_delay {*}$outside -min 0 [get_ports {arr_credit rel_count*}]

# Operation buses to the lanes
set_output_delay {*}$outside -max $budget [get_ports {op_valid* op_data*}]
set_output_delay {*}$outside -min 0 [get_ports {op_valid* op_data*}]
set_input_delay {*}$outside -max $budget [get_ports op_credit*]
set_input_delay {*}$outside -min 0 [get_ports op_credit*]

# History writes from the top
set_input_delay {*}$outside -max $budget [get_ports {hist_valid hist_not_executed hist_data*}]
set_input_delay {*}$outside -min 0 [get_ports {hist_valid hist_not_executed hist_data*}]
