# Top floorplan

source flow/rau/views.tcl
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
step netlist
load_netlist

# Swap flops for scan flops
step scan
scan_replace_flops

# Partition outlines from their views
set block [ord::get_db_block]
set sequencer [find_macro u_seq]
set lanes [lmap index {0 1 2 3} {find_macro u_lane$index}]
set seq_width [macro_width $sequencer]
set seq_height [macro_height $sequencer]
set lane_width [macro_width [lindex $lanes 0]]
set lane_height [macro_height [lindex $lanes 0]]
puts [format "FLOW partitions: rau_seq %.3f x %.3f um, rau_lane %.3f x %.3f um" \
  $seq_width $seq_height $lane_width $lane_height]

# Span of a partition's pins along its west or east edge, in um from its origin
proc pin_span {inst pattern} {
  set low {}
  set high {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    lappend low [ord::dbu_to_microns [$box yMin]]
    lappend high [ord::dbu_to_microns [$box yMax]]
  }
  if {![llength $low]} {
    flow_error "no pin of [$inst getName] matches $pattern"
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# Partition origin grids
# The partitions' edge pins sit on their own M4 and M6 tracks, and the clock
# pins of the lanes on M5. Origins on multiples of 0.192 um in y (M4 0.048,
# M6 0.064) and 0.576 um in x (M3 0.036, M5 0.048, M7 0.064) keep those pins
# on the top's tracks.
set origin_x 0.576
set origin_y 0.192
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Size the core
# From west to east: the west strip with the port and decode, the
# sequencer, a channel of at most 12 um for the op-bus stations, the lane
# column and the east strip with the result queues, merge and east port.
# West strip: about 120 um2 of port, decode and reset logic beside the
# sequencer's 80 um of arrival pins is under 4 um at 40%; 8.64 um leaves
# room for the 258 request wires, the clock root and the supply straps.
# East strip: the four result queues (about 220 um2 each) and the merge
# with the east port (about 520 um2) take about 1,400 um2 along the
# 390 um column, 9 um at 40%. The merge collects the 4 x 97 queue heads at
# mid-height, so up to 200 wires pass one level; at half the M5 and M7
# tracks that needs 11 um, hence 12.96 um.
# Lane column, south to north: a 4.32 um strip under lane 3 for its clock
# pin on the south edge, then the lanes with channels of 6.24, 12 and
# 6.24 um. The 12 um channel between lanes 1 and 2 carries the 82 wires of
# the history bus and their repeaters; the others carry the scan chain,
# reset and clock of the lane below. Each channel is the widest up to its
# target that keeps the next lane on the origin grid.
set west_strip 8.64
set east_strip 12.96
set station_channel 12.0
set south_strip 4.32
set lane_channels {6.24 12.0 6.24}

set seq_x [snap_up [expr {$core_margin + $west_strip}] $origin_x]
set lane_x [snap_down [expr {$seq_x + $seq_width + $station_channel}] $origin_x]
set lane_ys [list [snap_up [expr {$core_margin + $south_strip}] $origin_y]]
foreach channel $lane_channels {
  set below [lindex $lane_ys end]
  lappend lane_ys [expr {$below + [snap_down [expr {$lane_height + $channel}] $origin_y]}]
}
set column_low [lindex $lane_ys 0]
set column_high [expr {[lindex $lane_ys end] + $lane_height}]
set core_width [snap_up [expr {$lane_x + $lane_width + $east_strip - $core_margin}] $grid_x]
set core_height [snap_up [expr {$column_high - $core_margin}] $grid_y]
make_floorplan $core_width $core_height
lassign $core core_x0 core_y0 core_x1 core_y1
puts [format "FLOW die %.3f x %.3f um, core %.3f x %.3f um, lane column %.3f to %.3f um" \
  [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}] $core_width $core_height \
  $column_low $column_high]

# Place the partitions
# Lane 0 stands at the north, lane 3 at the south. The sequencer is centred
# on the column.
foreach lane $lanes y [lreverse $lane_ys] {
  place_sram $lane $lane_x $y R0
}
set seq_y [snap [expr {($column_low + $column_high - $seq_height) / 2}] $origin_y]
place_sram $sequencer $seq_x $seq_y R0

# Keep the top's wires off M1 to M6 over the partitions
# Their LEF obstructions cover only the bounding box of their shapes, which
# leaves the margins on the pinless edges open. An edge with pins keeps a
# rim of 0.5 um for pin access, which the LEF obstructions cover.
set rim 0.5
foreach inst [concat $sequencer $lanes] {
  lassign [macro_box $inst] x0 y0 x1 y1
  set master [$inst getMaster]
  set inset {0 0 0 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {lset inset 0 $rim}
    if {[$box yMin] == 0} {lset inset 1 $rim}
    if {[$box xMax] == [$master getWidth]} {lset inset 2 $rim}
    if {[$box yMax] == [$master getHeight]} {lset inset 3 $rim}
  }
  lassign $inset west south east north
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [ord::microns_to_dbu [expr {$x0 + $west}]] [ord::microns_to_dbu [expr {$y0 + $south}]] \
      [ord::microns_to_dbu [expr {$x1 - $east}]] [ord::microns_to_dbu [expr {$y1 - $north}]]
  }
}

# Cut rows around the partitions and insert taps
# The channel rows are shorter than the tap tool's minimum, so the script
# taps them.
step taps
insert_taps

# Build the power grid
# M1 rails and M2 to M6 straps in the top-only areas as in the partitions,
# M7 straps over everything, down to the partitions' M6 pins, an M8 mesh
# and M9 straps under the bump columns.
step pdn
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Bump array
# Each rail's bumps stand on a 50 um square array, VSS 25 um off VDD in
# both directions, each bump on a 16 um square. The array is centred on the
# die with the squares inside it.
set bump_pitch 50.0
set bump_pad 16.0
set strap_width 1.6
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
set half_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(($die_width - $bump_pad) / $half_pitch)}]
set rows [expr {int(($die_height - $bump_pad) / $half_pitch)}]
set bump_x0 [snap [expr {($die_width - $columns * $half_pitch) / 2}] 0.08]
set bump_y0 [snap [expr {($die_height - $rows * $half_pitch) / 2}] 0.08]

# Add M8 straps of each rail every 10 um
# VSS sits 5 um off VDD, so every bump row lies on a strap of its rail, and
# no point of an M7 strap is more than 5 um from an M8 crossing. With two
# rows of a rail every 50 um, the sequencer's current ran up to 29 um along
# the M7 straps and along the rows, and its terminal dropped 3.55% (runs
# T17). M8 carries no signals.
set mesh_pitch 10.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$mesh_pitch / 2 - $strap_width}] \
  -pitch $mesh_pitch -offset [expr {$bump_y0 - $core_y0}]

# Add a group of four M9 straps under every bump column
# The straps are 1.6 um wide, because the rules cap M9 at 2 um. At a pitch
# of 3.6 um or less pdngen drops every other strap of a group, so they
# stand 4 um apart and the group spans 13.6 um of the bump's square.
set group_pitch 4.0
set strap_spacing [expr {$half_pitch - $strap_width}]
foreach shift {-1.5 -0.5 0.5 1.5} {
  add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset [expr {$bump_x0 - $core_x0 + $shift * $group_pitch}]
}

# Connect the layers
# pdngen's default V6 and V8 arrays break the via spacing rules, hence the
# cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to the partitions' M6 pins
define_pdn_grid -name partitions -macro -cells {rau_seq rau_lane} -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# Land the bumps
# A bump lands where its rail's M9 group crosses the M8 strap of its row,
# both read back from the grid. The landing is the group's four straps cut
# to the bump's square, 1.6 x 16 um each, drawn again because the straps
# stop short of the outer squares, and each segment is a pin of the rail.
# The segments feed the grid at sign-off.
proc strap_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      if {[[$wire getTechLayer] getDirection] eq "VERTICAL"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      } else {
        lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}
file mkdir $build/reports/floorplan
set bump_file [open $build/reports/floorplan/bumps.txt w]
set bump_count 0
set pin_count 0
set pin_layer [[ord::get_db_tech] findLayer M9]
set pad_half [ord::microns_to_dbu [expr {$bump_pad / 2}]]
set strap_half [ord::microns_to_dbu [expr {$strap_width / 2}]]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set landings [odb::dbSWire_create $net ROUTED]
  set pin [odb::dbBTerm_create $net $name]
  $pin setSigType $type
  $pin setIoType INOUT
  $pin setSpecial

  # Group the M9 straps by bump column
  set groups [dict create]
  foreach x [strap_centres $net M9] {
    dict lappend groups [expr {round(([ord::dbu_to_microns $x] - $bump_x0) / $half_pitch)}] $x
  }

  # Cut each group to the squares of the rail's bump rows
  foreach y [strap_centres $net M8] {
    set row [expr {abs(fmod([ord::dbu_to_microns $y] - $bump_y0, $half_pitch))}]
    if {min($row, $half_pitch - $row) > 0.01} {
      continue
    }
    dict for {column straps} $groups {
      foreach x $straps {
        set box [list [expr {$x - $strap_half}] [expr {$y - $pad_half}] [expr {$x + $strap_half}] [expr {$y + $pad_half}]]
        odb::dbSBox_create $landings $pin_layer {*}$box STRIPE
        set segment [odb::dbBPin_create $pin]
        odb::dbBox_create $segment $pin_layer {*}$box
        $segment setPlacementStatus FIRM
        incr pin_count
      }
      puts $bump_file [format "%s M9 %.3f %.3f" $name [expr {$bump_x0 + $column * $half_pitch}] \
        [ord::dbu_to_microns $y]]
      incr bump_count
    }
  }
}
close $bump_file
puts "FLOW bumps: $bump_count on $pin_count M9 pin segments, each rail on a $bump_pitch um array"

# Place pins on the west edge
# Requests enter level with the sequencer's arrival pins, split around the
# clock, which enters level with the sequencer's own clock pin. Reset, scan
# enable and scan inputs enter just below, beside the sequencer's reset and
# scan inputs.
step pins
lassign [pin_span $sequencer clk] clock_low clock_high
set clock_y [expr {$seq_y + ($clock_low + $clock_high) / 2}]
lassign [pin_span $sequencer arr_*] arrival_low arrival_high
lassign [pin_span $sequencer scan_in*] control_low control_high
set control_low [expr {$seq_y + $control_low - 2}]
set control_high [expr {$seq_y + $control_high + 2}]
set request [concat req_valid req_ready [ports_matching req_data*]]
set half [expr {[llength $request] / 2}]
place_pin_row [concat rst_n scan_en [ports_matching scan_in*]] west $control_low $control_high {M4 M6}
place_pin_row [lrange $request 0 [expr {$half - 1}]] west $control_high [expr {$clock_y - 1}] {M4 M6}
place_pin_row clk west [expr {$clock_y - 0.5}] [expr {$clock_y + 0.5}] M6
place_pin_row [lrange $request $half end] west [expr {$clock_y + 1}] \
  [expr {$seq_y + $arrival_high + 20}] {M4 M6}

# Place pins on the east edge
# Responses leave at mid-height, where the merge collects the four result
# queues. The scan outputs leave level with lane 3's, which drive them.
set middle [expr {($column_low + $column_high) / 2}]
place_pin_row [concat rsp_valid rsp_ready [ports_matching rsp_data*]] east \
  [expr {$middle - 50}] [expr {$middle + 50}] {M4 M6}
lassign [pin_span [lindex $lanes 3] scan_out*] scan_low scan_high
place_pin_row [ports_matching scan_out*] east [expr {[lindex $lane_ys 0] + $scan_low - 1}] \
  [expr {[lindex $lane_ys 0] + $scan_high + 1}] {M4 M6}

# Save the floorplan
step save
save_stage floorplan
stage_reports floorplan
step done
