# Sequencer repair after routing

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
step load
read_db $build/route.odb
set_repair_defaults
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time the routed wires
step extract
set ::env(FLOW_STAGE) route
exec openroad -no_init -exit -threads $::env(THREADS) flow/lib/spef.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}

# Mend the last misses by Vt swaps
# A swap keeps the routing, whereas new or resized cells would need the
# router again, which on the routed lane tore up most of the wiring.
step swaps
puts "FLOW slew drivers: [speed_slow_drivers] swap(s)"
puts "FLOW setup paths: [speed_setup_paths] swap(s)"
puts "FLOW hold paths: [slow_hold_paths] swap(s)"

# Mend the slews and hold misses that swaps leave, and route the new cells
# A scan input behind a long gated leaf still missed hold by 44 ps after
# the route stage's repair (runs R5), and a path from one flop's QN to the
# next one's SI has no cell to slow. Slew is repaired on the extracted
# wires, which read up to 30% over the global route's estimate (runs S11).
# Hold is mended to 5 ps, since flat timing reads hold inside a block a few
# ps worse than the block alone. The wires of every net that a new, resized
# or moved cell touches are removed, so that the router draws them afresh
# rather than mending a wire that ends at an old pin.
step repair
source flow/rau/hold.tcl
tee -quiet -variable log "report_check_types -max_slew -max_capacitance -violators"
set slews [regexp -all -line {VIOLATED} $log]
set misses [llength [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1000 -endpoint_path_count 1]]
puts "FLOW after swaps: $slews slew or capacitance violation(s), $misses hold endpoint(s) under 5 ps"
# Leave the cells out of a layout that the router left with many violations,
# because the router would then work on all of them again, for about a
# quarter of an hour each iteration (runs R7). A few stubborn markers at
# macro pins cost seconds an iteration, and hold must not wait for them.
set file [open $build/reports/route/route_violations.txt]
set routed_violations [string trim [read $file]]
close $file
set repaired [expr {($misses || $slews) && $routed_violations <= 20}]
if {($misses || $slews) && !$repaired} {
  puts "FLOW warning: $slews slew and $misses hold miss(es) left, since the route stage left $routed_violations violation(s)"
}
if {$repaired} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  if {$slews} {
    repair_design -slew_margin 5 -cap_margin 5
  }
  if {$misses} {
    lassign [mend_hold_on_branches 5 20] inserted left
    puts "FLOW hold cells: $inserted inserted, $left endpoint(s) left"
  }
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "FLOW repair: [dict size $touched] net(s) to route again"
  global_route -end_incremental -allow_congestion
  file mkdir $build/reports/postroute
  route_in_detail $build/reports/postroute 20
  puts "FLOW repair route: $route_violations violation(s), route stage $routed_violations"
  if {$route_violations > $routed_violations} {
    flow_error "the repair's route left $route_violations violation(s), more than the route stage's $routed_violations"
  }
  connect_supplies
}

# Save
step save
save_stage postroute
if {$repaired} {
  set ::env(FLOW_STAGE) postroute
  exec openroad -no_init -exit -threads $::env(THREADS) flow/lib/spef.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build/postroute.spef
  }
}
stage_reports postroute
step done
