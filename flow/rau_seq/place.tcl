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

# Arrange the history slots
# Placed freely, a row's sixteen sources spread over most of the band,
# because the row and column selects pull on them alike, and the read gates
# of every row gathered in one stripe that did not route (runs R7, P44).
# The sources are set out as sixteen row blocks, four by four in the middle
# of the band, each holding its row's sixteen sources four by four. A source
# takes 96 sites by 16 rows, with its marks flops in the lower eight rows and
# its expected bytes in the upper eight, one column at the west side, and its
# two clock gates beside them. The rest of a row block is left to the row's
# write and read gates, which read only that row's flops, and the gaps
# between blocks to the select buffers and the OR of the rows. The flops and
# gates are held during global placement and legalised with the rest.
step slots
set site [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set source_width [expr {96 * $site}]
set source_height [expr {16 * $row_height}]
set block_gap [expr {8 * $row_height}]
set block [ord::get_db_block]
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set state_box [[$block findInst u_state.u_macro] getBBox]
set core_box [$block getCoreArea]
set array_height [expr {16 * $source_height + 3 * $block_gap}]
set array_x [expr {[$state_box xMax] + [ord::microns_to_dbu 13.5]}]
set array_y [expr {([$core_box yMin] + [$core_box yMax] - $array_height) / 2}]
set array_x [expr {[$core_box xMin] + (($array_x - [$core_box xMin]) / $site) * $site}]
set array_y [expr {[$core_box yMin] + (($array_y - [$core_box yMin]) / $row_height) * $row_height}]
set slot_held {}
for {set source 0} {$source < 256} {incr source} {
  set row [expr {$source / 16}]
  set column [expr {$source % 16}]
  set origin_x [expr {$array_x + ($row % 4) * (4 * $source_width + $block_gap) + ($column % 4) * $source_width}]
  set origin_y [expr {$array_y + ($row / 4) * (4 * $source_height + $block_gap) + ($column / 4) * $source_height}]
  set prefix "u_slots.g_row\\\[$row\\\].u_row.g_source\\\[$column\\\]"
  set items {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend items "$prefix.marks_n\\\[$bit\\\]\$_DFF_P_" 0 $bit
    lappend items "$prefix.expected_n\\\[$bit\\\]\$_DFF_P_" 0 [expr {8 + $bit}]
  }
  lappend items "$prefix.u_marks_gate.u_icg" 33 3
  lappend items "$prefix.u_expected_gate.u_icg" 33 11
  foreach {name offset_x offset_y} $items {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_error "no history slot instance $name"
    }
    set y [expr {$origin_y + $offset_y * $row_height}]
    if {![dict exists $row_orients $y]} {
      flow_error "no row at [ord::dbu_to_microns $y] um for $name"
    }
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation [expr {$origin_x + $offset_x * $site}] $y
    $inst setPlacementStatus FIRM
    lappend slot_held $inst
  }
}
puts [format "FLOW history slots arranged: %d instances in %.1f x %.1f um at %.1f %.1f" [llength $slot_held] \
  [ord::dbu_to_microns [expr {16 * $source_width + 3 * $block_gap}]] [ord::dbu_to_microns $array_height] \
  [ord::dbu_to_microns $array_x] [ord::dbu_to_microns $array_y]]

# Place globally
# The movable cells fill 58% of the core outside the macros, so the placer
# raises the target density of 0.45 to 0.58, and the cells are spread
# evenly over the band, the channels and the east strip.
step global_place
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

foreach inst $slot_held {
  $inst setPlacementStatus PLACED
}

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

# Route globally at full layer capacity
# A floorplan is judged here: the global route of the placement, on the
# route stage's layers without derating, must end without overflow.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0
report_congestion $build/reports/place
step done
