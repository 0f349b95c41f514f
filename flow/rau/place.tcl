# Top placement

source flow/rau/views.tcl
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/lib/nets.tcl
source flow/rau/crossings.tcl
step load
load_stage floorplan

# Check the floorplan
step checks
check_macros
check_supply_pins

# Remove the synthesis buffers
# They were placed by the placer at the centre of their loads, and a tree
# whose loads lie on both sides of a partition then crosses it back and
# forth. Repair rebuilds the buffering from the placement.
step remove_buffers
remove_buffers

# Fix the return stations at the turns of their route
# Placed by wire length alone, all three stations land on the straight
# line between the strips, which left one leg of about 460 um round the
# sequencer. The route leaves the east strip through the channel between
# lanes 1 and 2, runs along the station channel to an end of the
# sequencer and back along the west strip to the drain logic beside the
# sequencer's arrival pins. It takes the end that gives the shorter route,
# at the height of the corner buffers of crossing nets.
step stations
set block [ord::get_db_block]
set core [$block getCoreArea]
set sequencer [$block findInst u_seq]
set seq_box [$sequencer getBBox]
set north_box [[$block findInst u_lane1] getBBox]
set south_box [[$block findInst u_lane2] getBBox]
set channel_x [expr {([$seq_box xMax] + [$north_box xMin]) / 2}]
set mouth_y [expr {([$south_box yMax] + [$north_box yMin]) / 2}]
set west_x [expr {([$core xMin] + [$seq_box xMin]) / 2}]
set arrival_y [lindex [term_point [$sequencer findITerm arr_valid]] 1]
set end_y {}
foreach side {north south} {
  if {![set room [end_room $sequencer $side]]} {
    continue
  }
  set y [expr {$side eq "north" ? [$seq_box yMax] + $room : [$seq_box yMin] - $room}]
  set route [expr {abs($mouth_y - $y) + abs($y - $arrival_y)}]
  if {$end_y eq {} || $route < $best_route} {
    set end_y $y
    set best_route $route
  }
}
if {$end_y eq {}} {
  flow_error "no room for the return route at either end of u_seq"
}
place_station return_first_q $channel_x $mouth_y
place_station return_second_q $channel_x $end_y
place_station return_third_q $west_x $end_y

# Guide the west port and the east logic into their strips
# Placed by wire length alone, a gate that joins the two strips lands on
# either side of the sequencer, and a path through several such gates
# crosses it again and again. The strips guide global placement only: the
# legaliser keeps every other cell out of a region, and the strips border
# the partitions along their whole length.
step strips
set lane_box [[$block findInst u_lane0] getBBox]
keep_in_strips [list [$core xMin] [$core yMin] [$seq_box xMin] [$core yMax]] \
  [list [$lane_box xMax] [$core yMin] [$core xMax] [$core yMax]]

# Place globally
step global_place
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
release_strips

# Check the return legs and free the stations for legalisation
# A leg may reach 160 um, 10 um over its target, which leaves room for the
# legaliser and for the strips' registers, which only the placer places.
set leg_limit 160
check_return_legs $leg_limit
foreach name {return_first_q return_second_q return_third_q} {
  foreach flop [station_flops $name] {
    $flop setPlacementStatus PLACED
  }
}

# Buffer the scan enable as a tree
step scan_enable
build_fanout_tree scan_en BUFx6f_ASAP7_75t_R 24

# Stitch the top's segment of each scan chain
# It runs from port scan_in[i] to the sequencer's scan_in[i], behind which
# the netlist chains the sequencer and the lanes to port scan_out[i].
step scan
file mkdir $build/reports/place
scan_stitch $build/reports/place/scan_chains.txt
check_constraints

# Give each chain's tail a buffer of its own
# The last flop of a segment also drives logic in the east strip, whose
# buffering repair strings along the strip, and the sequencer's scan
# input is timed at the functional period through its view. With a net of
# its own, the wire to the sequencer is buffered for itself.
set tail_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set sequencer [$block findInst u_seq]
for {set i 0} {[set tail [$sequencer findITerm "scan_in\[$i\]"]] ne "NULL"} {incr i} {
  set net [$tail getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2 || $driver eq "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block $tail_master scan_tail_$i]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set tail_net [odb::dbNet_create $block scan_tail_${i}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tail_net
  $tail disconnect
  $tail connect $tail_net
}
puts "FLOW scan chain tails buffered: $i"

# Buffer every port
# Sign-off wants a buffer between each switching port and the logic. The
# scan_out ports hang straight on the lanes' pins, and rst_n and req_ready
# on gates. The cell is named, because left to choose, the resizer takes
# the freed delay cell HB3xp67 for nearly every port.
step buffer_ports
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_L

# Lead the nets across the partitions around their ends
# The cells must be legal first, because the placer leaves some over the
# partitions' edges. Repair can string new buffers over a partition, so
# its nets are led around once more.
step detours
set partitions [lmap name {u_seq u_lane0 u_lane1 u_lane2 u_lane3} {$block findInst $name}]
detailed_placement
detour_crossings $partitions BUFx4f_ASAP7_75t_R

# Repair slew, capacitance and fanout
step repair_design
estimate_parasitics -placement
repair_design
detailed_placement
detour_crossings $partitions BUFx4f_ASAP7_75t_R

# Repair setup
# Design repair buffers the merge's grant and the queues' read pointers as
# chains along the east strip, about 50 ps a stage, which left the merge
# select 732.5 ps short without this step (runs P11). Timing repair meets
# it mostly by Vt swaps and sizing, and the chains stay.
step repair_setup
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
report_worst_slack -max -digits 1
detailed_placement
detour_crossings $partitions BUFx4f_ASAP7_75t_R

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
check_return_legs $leg_limit
connect_supplies
check_supply_pins

# Save
step save
save_stage place
estimate_parasitics -placement
stage_reports place

# Picture the placement
# At the library's scale of 1,200 pixels a die the top's cells are too small
# to be drawn.
save_image -resolution 0.2 {*}$::image_quiet $build/reports/place/layout.png

# Utilisation of the top-only area: cells and taps over the core outside
# the partitions
set free [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set free [expr {$free - $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set top_only [format %.1f [expr {100 * $used / $free}]]
set summary [open $build/reports/place/summary.txt a]
puts $summary "top_only_area_um2 [format %.0f $free]"
puts $summary "top_only_utilisation_pct $top_only"
close $summary
puts "FLOW top-only area [format %.0f $free] um2 at $top_only%"

# Estimate congestion with the routing layers of the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
report_congestion $build/reports/place
step done
