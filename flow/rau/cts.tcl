# Top clock tree

source flow/rau/views.tcl
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/rau/crossings.tcl
source flow/rau/hold.tcl
step load
load_stage place
set block [ord::get_db_block]
set partitions [lmap name {u_seq u_lane0 u_lane1 u_lane2 u_lane3} {$block findInst $name}]

# Mean clock arrival of a partition's registers at one corner, in ps, as
# its abstracts recorded it; a partition's own views give only the longest
# clock tree path, which stands in for it
proc partition_arrival {partition corner} {
  set recorded $::partition_views/${partition}_$corner.arrival
  if {![file exists build/$partition/${partition}_$corner.lib] && [file exists $recorded]} {
    set file [open $recorded]
    set arrival [string trim [read $file]]
    close $file
    return $arrival
  }
  set file [open [partition_view build/$partition/${partition}_$corner.lib]]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> arrival]} {
    flow_error "the $corner view of $partition has no clock tree path"
  }
  return $arrival
}

# Take the partitions off the clock
# The tree builder would give them a macro tree of their own. They are hung
# on the register tree afterwards, ahead of it by their own insertion delay.
step partition_clocks
set partition_clocks [detach_sram_clocks]

# Lay the clock trunk
# Over a partition the top has only M7, which runs north to south, so a
# clock wire from the west edge to the lanes and the east strip must run
# round the sequencer's north end. Left to itself, the tree builder roots
# its tree in the station channel and reaches both strips through long
# unbuffered wires that the router leads round the sequencer, 250 ps each
# at the fast corner. The trunk runs up the west strip, east across the
# top area north of the sequencer, down the station channel and east
# through the channel between lanes 1 and 2 to the east strip, with a
# buffer at least every 100 um. BUFx16f takes about 32 ps at the slow
# corner on 60 um, and wire delay grows with the square of a leg, so
# legs of about 100 um give the fastest trunk.
step trunk
set port_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set core [$block getCoreArea]
set seq_box [[$block findInst u_seq] getBBox]
set lane_box [[$block findInst u_lane0] getBBox]
set middle_box [[$block findInst u_lane1] getBBox]
set west_x [expr {([$core xMin] + [$seq_box xMin]) / 2}]
set north_y [expr {([$seq_box yMax] + [$core yMax]) / 2}]
set station_x [expr {([$seq_box xMax] + [$lane_box xMin]) / 2}]
set lower_box [[$block findInst u_lane2] getBBox]
set middle_y [expr {([$middle_box yMin] + [$lower_box yMax]) / 2}]
set east_x [expr {([$lane_box xMax] + [$core xMax]) / 2}]
lassign [term_point [$block findBTerm clk]] port_x port_y
set waypoints [list [list $west_x $port_y] [list $west_x $north_y] [list $station_x $north_y] \
  [list $station_x $middle_y] [list $east_x $middle_y]]

# Buffer each leg of the trunk
set spacing [ord::microns_to_dbu 100.0]
set trunk_points {}
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set parts [expr {max(1, int(ceil(double($length) / $spacing)))}]
  for {set part [expr {[llength $trunk_points] ? 1 : 0}]} {$part <= $parts} {incr part} {
    lappend trunk_points [list [expr {$x0 + ($x1 - $x0) * $part / $parts}] [expr {$y0 + ($y1 - $y0) * $part / $parts}]]
  }
}
proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}
set sinks [$port_net getITerms]
set trunk_nets {}
set input $port_net
set index 0
foreach point $trunk_points {
  set input [clock_buffer $trunk_master clock_trunk_$index {*}$point $input]
  lappend trunk_nets $input
  incr index
}
puts "FLOW clock trunk: $index buffers over [llength $waypoints] waypoints"

# Hang the registers on taps by area
# The west strip takes its tap at the trunk's root, the station channel
# halfway down the channel, and the east strip's free registers at the
# trunk's end. The east strip's clock gates add a gate and a tree of their
# own, so their tap stands beside the free one but is fed from the corner
# of the station channel, a leg earlier.
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set station_index [expr {([lsearch -exact $trunk_points [list $station_x $north_y]] + \
  [lsearch -exact $trunk_points [list $station_x $middle_y]]) / 2}]
set tap_nets [dict create \
  west [clock_buffer $tap_master clock_tap_west {*}[lindex $trunk_points 0] [lindex $trunk_nets 0]] \
  station [clock_buffer $tap_master clock_tap_station {*}[lindex $trunk_points $station_index] \
    [lindex $trunk_nets $station_index]] \
  east_gates [clock_buffer $tap_master clock_tap_east_gates {*}[lindex $trunk_points end] \
    [lindex $trunk_nets [lsearch -exact $trunk_points [list $station_x $middle_y]]]] \
  east [clock_buffer $tap_master clock_tap_east {*}[lindex $trunk_points end] [lindex $trunk_nets end]]]
set counts [dict create west 0 station 0 east_gates 0 east 0]
foreach term $sinks {
  lassign [term_point $term] x y
  if {$x < [$seq_box xMin]} {
    set tap west
  } elseif {$x < [$lane_box xMin]} {
    set tap station
  } elseif {[string match ICG* [[[$term getInst] getMaster] getName]]} {
    set tap east_gates
  } else {
    set tap east
  }
  $term disconnect
  $term connect [dict get $tap_nets $tap]
  dict incr counts $tap
}
puts "FLOW clock taps: $counts"

# Build a tree under each tap and each clock gate
# Clock wires are estimated as M5, as in the partitions.
step clock_tree
set tree_nets [lmap net [dict values $tap_nets] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# Cap the leaf clusters at 50 um, because in the narrow station channel the
# tree builder otherwise hung 27 registers spread over 290 um on one leaf
# buffer (232 ps of clock slew at TT in the first layout).
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable -obstruction_aware \
  -sink_clustering_max_diameter 50 -sink_clustering_size 24
set_propagated_clock [all_clocks]

# Split leaves that run along a channel
# The cluster cap does not hold in the station channel: one leaf served 24
# registers over 260 um of it (runs S3, 116.8 ps of clock slew at TT).
# The registers of such a leaf are grouped by place into parts of at most
# 50 um, and each part gets a buffer of its own on the leaf net.
proc split_by_span {loads limit} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || max($spread_x, $spread_y) <= $limit} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_span [lrange $sorted $half end] $limit]]
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_limit [ord::microns_to_dbu 50.0]
set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set loads {}
  set leaf 1
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set leaf [expr {$leaf && ![string match BUF* [[[$term getInst] getMaster] getName]]}]
      lassign [term_point $term] x y
      lappend loads [list $term $x $y]
    }
  }
  if {!$leaf || [llength $loads] < 2} {
    continue
  }
  set groups [split_by_span $loads $leaf_limit]
  if {[llength $groups] < 2} {
    continue
  }
  foreach group $groups {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set part [clock_buffer $leaf_master clock_leaf_split_$split_buffers $x $y $net]
    foreach load $group {
      set term [lindex $load 0]
      $term disconnect
      $term connect $part
    }
    incr split_buffers
  }
  incr split_leaves
}
puts "FLOW leaves split: $split_leaves, with $split_buffers buffers"

# Estimate clock wires at 80% of M5's resistance and capacitance from here on
# Against the extracted first layout (runs P10), M5's own values made the
# trunk's end 37 ps late at FF and 56 ps at SS, and the taps balanced to that
# estimate left the west strip 62 ps late at FF and 128 ps at SS. At 80% the
# trunk's end came within 1 ps at FF and 8 ps at SS, and the mean register
# arrival within 8 ps at both.
set_wire_rc -clock -resistance 0.01544 -capacitance 0.1373
estimate_parasitics -placement

# Balance the taps at both corners
# Each tap's registers are found by tracing their clock back through
# buffers and gates. The earlier taps take BUFx4f buffers ahead of their
# own, which add about 10 ps each at FF and 17 ps at SS. The trunk's wire
# scales less between corners than these buffers do, so a tap is delayed
# by the count that leaves the smaller of its two residuals, until no tap
# wants another buffer.
step tap_balance
proc clock_tap {term} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]] && ![string match clock_tap_delay_* [$inst getName]]} {
      return [$inst getName]
    }
    set term [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  return {}
}
proc tap_arrivals {corners} {
  sta::worst_slack_cmd max
  set times [dict create]
  foreach pin [register_clock_pins] {
    set term [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    set tap [clock_tap $term]
    if {$tap eq ""} {
      continue
    }
    foreach corner $corners {
      set time [clock_arrival [get_full_name $pin] $corner]
      if {$time ne ""} {
        dict lappend times $tap $corner $time
      }
    }
  }
  set means [dict create]
  dict for {tap list} $times {
    foreach corner $corners {
      set values [lmap {name time} $list {if {$name ne $corner} continue; set time}]
      dict set means $tap $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}
set balance_corners [list $hold_corner $setup_corner]
set buffer_delay [dict create $hold_corner 10.0 $setup_corner 17.0]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set tap_delays 0
for {set pass 0} {$pass < 8} {incr pass} {
  set arrivals [tap_arrivals $balance_corners]
  set latest [dict create]
  foreach corner $balance_corners {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap {tap times} $arrivals {dict get $times $corner}]]
  }
  set added 0
  dict for {tap times} $arrivals {
    set deficit 0.0
    set unit 0.0
    foreach corner $balance_corners {
      set deficit [expr {$deficit + [dict get $latest $corner] - [dict get $times $corner]}]
      set unit [expr {$unit + [dict get $buffer_delay $corner]}]
    }
    set count [expr {int($deficit / $unit)}]
    set tap_input [[$block findInst $tap] findITerm A]
    lassign [[$block findInst $tap] getLocation] x y
    for {} {$count > 0} {incr count -1} {
      set feed [$tap_input getNet]
      $tap_input disconnect
      $tap_input connect [clock_buffer $delay_master clock_tap_delay_$tap_delays $x $y $feed]
      incr tap_delays
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
dict for {tap times} [tap_arrivals $balance_corners] {
  puts [format "FLOW %-24s mean register arrival %6.1f ps at %s, %6.1f ps at %s, %d delay buffers in all" $tap \
    [dict get $times $hold_corner] $hold_corner [dict get $times $setup_corner] $setup_corner $tap_delays]
}

# Delay the register tree until the partitions can lead it
# The sequencer's pin hangs next to the clock port, so the registers must
# be clocked the sequencer's own mean arrival later, with 25 ps for the
# port, the pin's own buffer and its wire. Buffers between the clock port
# and the trunk make up any difference.
step tree_delay
set needed [expr {25 + max([partition_arrival rau_seq $hold_corner], [partition_arrival rau_lane $hold_corner])}]
set delays 0
while {[register_arrival $hold_corner] < $needed} {
  if {$delays == 12} {
    flow_error "12 buffers ahead of the register tree still fall short of $needed ps"
  }
  set roots [$port_net getITerms]
  set buffer [odb::dbInst_create $block $delay_master clock_delay_$delays]
  $buffer setLocation {*}[[[lindex $roots 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clock_delay_${delays}_net]
  $delayed setSigType CLOCK
  foreach term $roots {
    $term disconnect
    $term connect $delayed
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $delayed
  estimate_parasitics -placement
  incr delays
}
puts [format "FLOW register tree delayed by %d buffers to %.1f ps at %s" $delays \
  [register_arrival $hold_corner] $hold_corner]

# Clock the lanes from the station channel
# Each lane's pin, in the channel below it, takes a feeder from the trunk
# point in the station channel nearest its level, and a branch down the
# channel below the trunk's corner serves lanes 2 and 3. Picked by time
# alone, the lanes hung on the west strip's tap, whose wire runs round the
# sequencer. Each feeder is delayed until the lane's registers, its own
# mean arrival behind the pin, are clocked with the top's at the fast
# corner, where hold is shortest.
step lane_clocks
set lane_lead [partition_arrival rau_lane $hold_corner]
set corner_index [lsearch -exact $trunk_points [list $station_x $middle_y]]
set feed_points {}
set feed_nets {}
foreach index [lsearch -all -exact -index 0 $trunk_points $station_x] {
  lappend feed_points [lindex $trunk_points $index]
  lappend feed_nets [lindex $trunk_nets $index]
}
set south_y [expr {([$core yMin] + [[[$block findInst u_lane3] getBBox] yMin]) / 2}]
set parts [expr {max(1, int(ceil(double($middle_y - $south_y) / $spacing)))}]
set input [lindex $trunk_nets $corner_index]
for {set part 1} {$part <= $parts} {incr part} {
  set point [list $station_x [expr {$middle_y - ($middle_y - $south_y) * $part / $parts}]]
  set input [clock_buffer $trunk_master clock_branch_$part {*}$point $input]
  lappend feed_points $point
  lappend feed_nets $input
}
set feeder_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set target [expr {[register_arrival $hold_corner] - $lane_lead}]
foreach item $partition_clocks {
  lassign $item pin_name
  set lane [lindex [split $pin_name /] 0]
  if {![string match u_lane* $lane]} {
    continue
  }
  set pin [[$block findInst $lane] findITerm clk]
  lassign [term_point $pin] x y
  set best 0
  foreach point $feed_points {
    if {abs([lindex $point 1] - $y) < abs([lindex [lindex $feed_points $best] 1] - $y)} {
      set best [lsearch -exact $feed_points $point]
    }
  }
  lassign [lindex $feed_points $best] feed_x feed_y
  set feeder [clock_buffer $feeder_master ${lane}_clock $feed_x $feed_y [lindex $feed_nets $best]]
  $pin connect $feeder
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set delays 0
  while {[clock_arrival $pin_name $hold_corner] < $target - 6.0 && $delays < 12} {
    set feeder_input [[$block findInst ${lane}_clock] findITerm A]
    set feed [$feeder_input getNet]
    $feeder_input disconnect
    $feeder_input connect [clock_buffer $delay_master ${lane}_clock_delay_$delays $feed_x $feed_y $feed]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    incr delays
  }
  puts [format "FLOW lane clock %-12s from %-18s %2d delay buffers, lead %5.1f ps at %s" $pin_name \
    [[lindex $feed_nets $best] getName] $delays [expr {[register_arrival $hold_corner] - [clock_arrival $pin_name $hold_corner]}] \
    $hold_corner]
}

# Clock the sequencer ahead of the top's registers
# Its pin takes a buffer of its own, with 15 ps allowed for it, on the net
# near the west strip that clocks it its own mean arrival early.
step sequencer_clock
set seq_lead [partition_arrival rau_seq $hold_corner]
puts [format "FLOW rau_seq clock lead %.1f ps at %s" $seq_lead $hold_corner]
attach_sram_clocks [lsearch -all -inline -index 0 $partition_clocks u_seq/*] $seq_lead $hold_corner \
  BUFx4f_ASAP7_75t_L 15
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} {
    set name [string map [list sram_clock_ rau_seq_clock_] [$inst getName]]
    [[$inst findITerm Y] getNet] rename ${name}_net
    $inst rename $name
  }
}

# Legalise the tree
step detailed_place
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built
step constraints
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints

# Repair setup, then hold at every corner
step repair_setup
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
# Hold repair may not spend setup slack. Allowed to, it puts its delay cell
# on the first driver of a short path, and so on the read pointer ahead of
# the merge select and on the raw rst_n and rsp_ready ahead of their long
# paths (runs T2: -95.1 ps at SS, from +3.4 after setup repair). Even kept
# to setup slack it weighs that slack against the fast corner's hold miss,
# so its cells on nets that long paths also cross are taken out again, and
# the misses mended on their own branches with 30 ps of setup kept for
# routing.
step repair_hold
repair_timing -hold -hold_margin 5
puts "FLOW hold cells short of setup: [remove_tight_hold_cells 30]"
puts "FLOW hold cells on branches, misses left: [mend_hold_on_branches 5 30]"

# Lead new nets across the partitions around their ends, and legalise
step detailed_place
detailed_placement
detour_crossings $partitions BUFx4f_ASAP7_75t_R
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

# Save
step save
save_stage cts
estimate_parasitics -placement
stage_reports cts
save_image -resolution 0.2 {*}$::image_quiet $build/reports/cts/layout.png
report_sram_clock_lead $build/reports/cts/partition_clock_lead.rpt
step done
