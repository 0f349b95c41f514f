# Hold cell audit on a planted cell

source flow/rau/views.tcl
source flow/lib/setup.tcl
source flow/rau/hold.tcl
if {![file exists $build/cts.odb]} {
  puts "FAIL hold probe: no $build/cts.odb"
  exit 1
}

# Time the tree stage as the stage itself does
load_stage cts
set_wire_rc -clock -resistance 0.01544 -capacitance 0.1373
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set before [sta::worst_slack_cmd max]
puts [format "hold probe: setup WNS %.1f ps at SS before the probe" [expr {$before * 1e12}]]

# Plant an HB4xp67 in front of every load of the rsp_ready input buffer
set driver [get_pins -of_objects [get_cells -of_objects [get_nets rsp_ready]] -filter "direction == output"]
set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
set probe [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $loads \
  -buffer_name hold_probe_ -net_name hold_probe_net_]
set name [get_full_name $probe]
set planted [sta::worst_slack_cmd max]
puts [format "hold probe: %s on %d loads of %s, setup WNS %.1f ps" $name [llength $loads] \
  [get_full_name $driver] [expr {$planted * 1e12}]]

# The audit must take the cell out and give the slack back
set removed [remove_tight_hold_cells 30]
set after [sta::worst_slack_cmd max]
puts [format "hold probe: %d cell(s) removed, setup WNS %.1f ps" $removed [expr {$after * 1e12}]]
if {[llength [get_cells -quiet $name]] || abs($after - $before) > 1e-13} {
  puts "FAIL hold probe: the planted cell $name stayed or the slack did not come back"
  exit 1
}
puts "PASS hold probe: the planted cell $name was taken out"
