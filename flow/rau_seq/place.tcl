# Sequencer placement

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/lib/nets.tcl
step load
load_stage floorplan

# Check the floorplan
step checks
check_macros
check_supply_pins

# Place globally
# The movable cells fill 58% of the core outside the macros, so the placer
# raises the target density of 0.45 to 0.58, and the cells are spread
# evenly over the band, the channels and the east strip.
step global_place
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# Buffer the scan enable as a tree
step scan_enable
build_fanout_tree scan_en BUFx6f_ASAP7_75t_R 24

# Stitch the scan chains
# The wide clock gates here spread their flops over about 200 um, and kept
# together they took the chains from 42,560 to 54,715 um of wire (runs C5).
# The expected bytes of one history source spread over about 48 um, and
# kept together they tripled the routing overflow in the slot stripe (runs
# P43), so only gates whose flops lie within 20 um stay together.
step scan
file mkdir $build/reports/place
scan_stitch $build/reports/place/scan_chains.txt 16 20
check_constraints

# Buffer every port
# Sign-off wants a buffer between each switching port and the logic, and the
# chain ends now drive scan_out straight from a flop. The cell is named,
# because left to choose, the resizer takes the freed delay cell HB3xp67
# (about 220 ps) for nearly every port.
step buffer_ports
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_L

# Repair slew, capacitance and fanout
step repair_design
estimate_parasitics -placement
repair_design

# Repair setup
# SLVT is allowed here, because the state pipeline and dispatch miss the
# slow corner by about 250 ps with RVT and LVT alone.
step repair_setup
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -verbose
report_worst_slack -max -digits 1

# Hold SLVT to a quarter of the cells
set counts [instance_counts]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
puts [format "FLOW SLVT share %.1f%%" $slvt_share]
if {$slvt_share > 25} {
  flow_error [format "SLVT share %.1f%% is over 25%%" $slvt_share]
}

# Legalise
step detailed_place
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supply_pins

# Save
step save
save_stage place
estimate_parasitics -placement
stage_reports place

# Estimate congestion with the routing layers and derating of the route stage
# At full capacity the estimate showed no overflow, while the global route
# after the clock tree overflowed by 6,707.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
report_congestion $build/reports/place
step done
