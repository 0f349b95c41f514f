# Sequencer post-route repair: detailed route and save, in a session of its own
# The post-route stage runs this once its new and resized cells are placed
# and globally routed, and runs it again when the router stops on a pin
# without access point (DRT-1231). The router writes no wire back when it
# stops, and leaves the database in memory without the routed wires, so
# each attempt starts from the database that the stage saved before its
# first detailed route. The cells listed in postroute_moves.txt move a few
# sites along their rows first, and their nets are routed again.

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
step load
read_db $build/postroute_unrouted.odb
set_repair_defaults
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set setup_margin_ps 15

# Move a cell a few sites along its row, where the row has room
proc shift_in_row {inst} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set box [$inst getBBox]
  set neighbours {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] &&
        [$other_box xMax] > [$box xMin] - 4 * $site && [$other_box xMin] < [$box xMax] + 4 * $site} {
      lappend neighbours [list [$other_box xMin] [$other_box xMax]]
    }
  }
  lassign [$inst getLocation] x y
  foreach sites {2 -2 1 -1 3 -3} {
    set low [expr {[$box xMin] + $sites * $site}]
    set high [expr {[$box xMax] + $sites * $site}]
    set free 1
    foreach span $neighbours {
      if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
        set free 0
      }
    }
    if {$free} {
      $inst setLocation [expr {$x + $sites * $site}] $y
      return $sites
    }
  }
  return 0
}

# Move the listed cells and route their nets again
step moves
set file [open $build/postroute_moves.txt]
set moves [split [string trim [read $file]] "\n"]
close $file
set moved 0
global_route -start_incremental
foreach inst_name $moves {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "FLOW move: no cell $inst_name in this database, left alone"
    continue
  }
  set sites [shift_in_row $inst]
  if {!$sites} {
    flow_error "no room in the row to move $inst_name, whose pin has no access point"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "FLOW move: $inst_name moved $sites site(s)"
  incr moved
}
global_route -end_incremental -allow_congestion
puts "FLOW moves: $moved of [llength $moves] cell(s) moved"

# Route in detail
# A stop on a pin without access point ends the session with status 3,
# and the stage reads the pin from its log.
step detailed_route
file mkdir $build/reports/postroute
file delete $build/reports/postroute/drc.rpt
if {[catch {route_in_detail $build/reports/postroute 20} message]} {
  if {[string match *DRT-1231* $message]} {
    puts "FLOW detailed route stopped on a pin without access point"
    exit 3
  }
  flow_error "detailed route: $message"
}
set file [open $build/reports/route/route_violations.txt]
set routed_violations [string trim [read $file]]
close $file
puts "FLOW repair route: $route_violations violation(s), route stage $routed_violations"
if {$route_violations > $routed_violations} {
  flow_error "the repair's route left $route_violations violation(s), more than the route stage's $routed_violations"
}

# Every signal net with two pins or more has wires
# The router counts no violation on a net that it was never given (run S16).
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  flow_error "[llength $unrouted] net(s) without wires after the repair's route: [lrange $unrouted 0 9]"
}
connect_supplies

# Extract the saved stage and time it
proc read_postroute_parasitics {} {
  set ::env(FLOW_STAGE) postroute
  exec openroad -no_init -exit -threads $::env(THREADS) flow/lib/spef.tcl >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner $corner $::build/postroute.spef
  }
}

# Save
step save
save_stage postroute
read_postroute_parasitics

# Mend what the new wires left
# The moved gates and the hold cells were timed on the route stage's wires
# until the router drew theirs. On R10 the moved gates clocked their
# registers about 30 ps earlier, and a scan path from one of them missed
# hold by 7.2 ps at FF after Vt swaps (trial R10a). Swaps keep every wire;
# hold cells need a second route of their nets, in this session, from the
# wires of the first.
step swaps
set swaps [expr {[speed_setup_paths] + [slow_hold_paths]}]
puts "FLOW swaps on the repaired route: $swaps"
set late [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
puts "FLOW hold endpoints under 0 ps on the repaired route: $late"
if {$late} {
  step second_repair
  source flow/rau/hold.tcl
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  lassign [mend_hold_on_branches 8 20] inserted left
  puts "FLOW hold cells on the repaired route: $inserted inserted, $left endpoint(s) left"
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 2 2
  }
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master status
      $inst setPlacementStatus $status
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
        continue
      }
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "FLOW second repair: [dict size $touched] net(s) to route again"
  global_route -end_incremental -allow_congestion
  file delete $build/reports/postroute/drc.rpt
  if {[catch {route_in_detail $build/reports/postroute 20} message]} {
    flow_error "second detailed route: $message"
  }
  puts "FLOW second repair route: $route_violations violation(s), route stage $routed_violations"
  if {$route_violations > $routed_violations} {
    flow_error "the second repair's route left $route_violations violation(s), more than the route stage's $routed_violations"
  }
  set unrouted [unrouted_nets]
  if {[llength $unrouted]} {
    flow_error "[llength $unrouted] net(s) without wires after the second repair's route: [lrange $unrouted 0 9]"
  }
  connect_supplies
  save_stage postroute
  read_postroute_parasitics
  set swaps [expr {[speed_setup_paths] + [slow_hold_paths]}]
  puts "FLOW swaps on the second route: $swaps"
}

# Keep a margin on setup at the slowest corner
# Port budgets count from the register clock pin nearest the mean arrival
# at every corner, and that pin changes with small changes of the tree's
# arrivals. On R11 it moved 14 ps at SS between this stage and the finish,
# where scan_out[6] went from +0.4 to -6.4 ps, and sign-off's own run read
# arr_data[160] into the state RAM's address at -0.6 ps (runs R11). Swaps
# keep every wire.
step margin
set margin_swaps 0
foreach instances [lmap path_end [find_timing_paths -path_delay max -slack_max $setup_margin_ps -group_path_count 500 -endpoint_path_count 1] {path_data_instances $path_end}] {
  foreach inst $instances {
    set master [vt_neighbour [get_name [$inst liberty_cell]] $::vt_faster]
    if {$master ne ""} {
      incr margin_swaps [try_swap $inst $master]
    }
  }
}
puts "FLOW swaps for $setup_margin_ps ps of setup margin: $margin_swaps"
if {$swaps || $late || $margin_swaps} {
  save_stage postroute
}
stage_reports postroute
step done
