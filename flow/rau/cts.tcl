# Top clock tree

source flow/rau/views.tcl
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/rau/crossings.tcl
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

# Build the register tree
# Clock wires are estimated as M5, as in the partitions.
step clock_tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the register tree until the partitions can lead it
# A partition's own tree is about as deep as the top's, so its pin must be
# clocked from ahead of the top's whole tree. Buffers between the clock
# port and the tree's root make up the difference, with 50 ps to spare
# for the pin's own buffer and its wire.
step tree_delay
set needed [expr {50 + max([partition_arrival rau_seq $hold_corner], [partition_arrival rau_lane $hold_corner])}]
set port_net [[$block findBTerm clk] getNet]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delays 0
while {[register_arrival $hold_corner] < $needed} {
  if {$delays == 12} {
    flow_error "12 buffers ahead of the register tree still fall short of $needed ps"
  }
  set roots [$port_net getITerms]
  set buffer [odb::dbInst_create $block $delay_master clock_delay_$delays]
  $buffer setLocation {*}[[[lindex $roots 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clock_delay_$delays]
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

# Clock each partition ahead of the top's registers
# A partition's registers are then clocked with the top's at the fast
# corner, where hold is shortest. Each clock pin takes a buffer of its own,
# and 15 ps is allowed for it. The library names every such buffer
# sram_clock_N from 0, so the first partition's are renamed before the
# second's are made.
step partition_attach
foreach partition {rau_lane rau_seq} {
  set lead [partition_arrival $partition $hold_corner]
  set pins {}
  foreach item $partition_clocks {
    set inst [$block findInst [lindex [split [lindex $item 0] /] 0]]
    if {[[$inst getMaster] getName] eq $partition} {
      lappend pins $item
    }
  }
  puts [format "FLOW %s clock lead %.1f ps at %s" $partition $lead $hold_corner]
  attach_sram_clocks $pins $lead $hold_corner BUFx4f_ASAP7_75t_L 15
  foreach inst [$block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} {
      set name [string map [list sram_clock_ ${partition}_clock_] [$inst getName]]
      [[$inst findITerm Y] getNet] rename $name
      $inst rename $name
    }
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
step repair_hold
repair_timing -hold -hold_margin 5 -allow_setup_violations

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
