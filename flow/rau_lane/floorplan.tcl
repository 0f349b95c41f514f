# Execute lane floorplan

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
step netlist
load_netlist

# Swap flops for scan flops
# This comes first, so that the core is sized for the scan netlist.
step scan
scan_replace_flops

# Size the core
# The lane is 1.2 times wider than tall at 54% of cells and banks.
step floorplan
lassign [core_size 0.54 [expr {1 / 1.2}]] core_width core_height
make_floorplan $core_width $core_height
lassign $core core_x0 core_y0 core_x1 core_y1

# Place the window banks
# The banks stand at the north edge on either side of the centre line, with
# their pin sides facing across a channel that holds the in-flight table and
# the bypass. Bank 0 (offset[2] = 0) is the west one.
set bank_west [find_macro *bank0*]
set bank_east [find_macro *bank1*]
set bank_channel 21.6
set centre [expr {($core_x0 + $core_x1) / 2}]
set bank_y [expr {$core_y1 - [macro_height $bank_west]}]
set west_x [snap [expr {$centre - $bank_channel / 2 - [macro_width $bank_west]}] $grid_x]
set east_x [snap [expr {$centre + $bank_channel / 2}] $grid_x]
place_sram $bank_west $west_x $bank_y MY
place_sram $bank_east $east_x $bank_y R0

# Cut rows around the banks and insert taps
step taps
insert_taps

# Build the power grid
step pdn
source flow/lib/pdn.tcl

# Place pins
# Operations enter on the west edge and results leave on the east edge, both
# spread over the height on M4 and M6. Clock, reset and scan sit where their
# logic starts: clk in the middle of the south edge below the bypass, reset
# and scan input with the operation link, scan output with the results.
step pins
set edge_low [expr {$core_y0 + 1}]
set edge_high [expr {$core_y1 - 1}]
set control_top [expr {$core_y0 + 8}]
place_pin_row [concat [ports_matching scan_in*] scan_en rst_n] west $edge_low $control_top {M4 M6}
place_pin_row [ports_matching op_*] west $control_top $edge_high {M4 M6}
place_pin_row [ports_matching scan_out*] east $edge_low $control_top {M4 M6}
place_pin_row [ports_matching res_*] east $control_top $edge_high {M4 M6}
place_pin_row clk south [expr {$centre - 1}] [expr {$centre + 1}] M5
check_pins_placed

# Save the floorplan
step save
save_stage floorplan
stage_reports floorplan
step done
