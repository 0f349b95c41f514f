# Sequencer routing

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/rau/hold.tcl
# With FLOW_ROUTE_RESUME=1 the stage starts again from the database that the
# repair step saved (route_repaired.odb), and only routes in detail. The
# guides are rebuilt there by a plain global route of the repaired
# database, as the incremental one left them.
set resume [expr {[info exists ::env(FLOW_ROUTE_RESUME)] && $::env(FLOW_ROUTE_RESUME) eq "1"}]
step load
if {$resume} {
  if {![file exists $build/route_repaired.odb]} {
    flow_error "FLOW_ROUTE_RESUME=1 but there is no $build/route_repaired.odb"
  }
  load_stage route_repaired
} else {
  load_stage cts
}

# Route globally on M2 to M6, the clock on M4 to M6
# A quarter of every layer is held back for the detailed router. The guides
# are taken as they are after ten overflow passes, and the detailed router,
# which has that quarter, decides. On the held slot array the derated route
# after the tree left 92 overflows (runs P49), where the first floorplan
# left 18,578 after thirty passes (runs R1).
step global_route
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
file mkdir $build/reports/route
pin_access
if {!$resume} {
  tee -variable log "global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $build/reports/route/congestion.rpt"
  set file [open $build/reports/route/global_route.txt w]
  puts $file $log
  close $file
  if {![regexp -line {^Total\s.*$} $log total]} {
    flow_error "global route wrote no congestion total"
  }
  puts "FLOW global route: $total"
  save_layout_images $build/reports/route
  save_congestion_image $build/reports/route
  write_db $build/route_global.odb

  # Repair with global route parasitics
  # The extracted layout reads about 5 ps less hold at the fast corner than
  # the global route estimate, so hold is repaired to 10 ps. Slew is
  # repaired to 20% inside its limit, because long nets that the router
  # took on M2 and M3 read up to 30% over the estimate once extracted (a
  # BUFx2 across 64 um at 416.6 ps in runs S11).
  step repair
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
  repair_timing -hold -hold_margin 10

  # Keep setup on paths through the hold cells
  # A hold cell on the shared net of an arrival data input took 31
  # endpoints behind it 18.3 ps short of setup at SS (runs S11), as on the
  # top's rsp_ready input (runs T8), so the same mend applies.
  puts "FLOW hold cells short of setup: [remove_tight_hold_cells 20]"
  puts "FLOW hold cells on branches, misses left: [mend_hold_on_branches 10 20]"

  # Repair slew again behind the hold cells
  repair_design -slew_margin 20 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/route/congestion_repair.rpt
  connect_supplies
  check_supply_pins
  write_db $build/route_repaired.odb
} else {
  global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $build/reports/route/congestion_resume.rpt
}

# Hold SLVT to a quarter of the cells
set counts [instance_counts]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
puts [format "FLOW SLVT share %.1f%%" $slvt_share]
if {$slvt_share > 25} {
  flow_error [format "SLVT share %.1f%% is over 25%%" $slvt_share]
}

# Check antennas
# The kit's LEF has no antenna rules, so repair runs only if a check finds any.
step antennas
if {[check_antennas -report_file $build/reports/route/antennas.rpt]} {
  repair_antennas
}

# Route in detail
# The router runs its own 64 iterations, which end early once no violation
# is left. FLOW_ROUTE_ITERATIONS cuts them, for a trial.
step detailed_route
set iterations 64
if {[info exists ::env(FLOW_ROUTE_ITERATIONS)]} {
  set iterations $::env(FLOW_ROUTE_ITERATIONS)
}
route_in_detail $build/reports/route $iterations

# Save
step save
save_stage route
extract_route_parasitics
stage_reports route
save_congestion_image $build/reports/route
# Violations that the router leaves do not stop the flow: the layout goes on
# to repair, finish and sign-off, whose drc check fails on them, and
# route_violations.txt keeps the count.
set file [open $build/reports/route/route_violations.txt w]
puts $file $route_violations
close $file
if {$route_violations} {
  puts "FLOW warning: detailed route left $route_violations violation(s), see reports/route/drc.rpt"
}
step done
