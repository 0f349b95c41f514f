# Top routing

source flow/rau/views.tcl
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/rau/crossings.tcl
source flow/rau/hold.tcl
step load
load_stage cts
set block [ord::get_db_block]
set partitions [lmap name {u_seq u_lane0 u_lane1 u_lane2 u_lane3} {$block findInst $name}]

# Route globally on M2 to M7, the clock on M4 to M7
# M1 carries the rails and the cells' pins only. M7 is the one layer over
# the partitions, so it keeps its whole capacity.
step global_route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
route_globally $build/reports/route

# Repair with global route parasitics
# Margins as in the partitions: the extracted layout reads less hold at the
# fast corner and longer slews than the global route estimate. Hold repair
# keeps to setup slack, as in the clock tree stage, because allowed to
# spend it, it put a 95 ps delay cell on the merge select's read pointer
# (runs P13). Its cells that leave less than 20 ps of setup are then taken
# out and the misses mended on their own branches, because one on the
# rsp_ready input buffer missed setup by 11.4 ps after routing (runs T8).
step repair
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 10
puts "FLOW hold cells short of setup: [remove_tight_hold_cells 20]"
puts "FLOW hold cells on branches, misses left: [mend_hold_on_branches 10 20]"

# Lead new nets across the partitions around their ends, and legalise
global_route -start_incremental
detailed_placement
detour_crossings $partitions BUFx4f_ASAP7_75t_R
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route/congestion_repair.rpt

# Repair slew again once the detours are routed
# Setup repair takes buffers out of long nets, and the first leg of a
# detour hangs on its driver alone, a scan flop in some cases. In the
# first layout 56 detour inputs went past the 320 ps limit at SS. The
# capacitance margin is 25%: the lanes' done slot returns, which run from
# an INVx1 to the sequencer's east edge, read 49.8 fF routed against 46.08
# where the global route estimate had passed them at a 10% margin (runs T18
# and S12), and the post-route stage swaps Vt only.
step repair_detours
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 25
global_route -start_incremental
detailed_placement
detour_crossings $partitions BUFx4f_ASAP7_75t_R
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route/congestion_detours.rpt
check_placement -verbose
connect_supplies
check_supply_pins

# Check antennas
# The kit's LEF has no antenna rules, so repair runs only if a check finds any.
step antennas
if {[check_antennas -report_file $build/reports/route/antennas.rpt]} {
  repair_antennas
}

# Route in detail
step detailed_route
route_in_detail $build/reports/route

# Save
step save
save_stage route
extract_route_parasitics
stage_reports route
save_congestion_image $build/reports/route
report_sram_clock_lead $build/reports/route/partition_clock_lead.rpt
if {$route_violations} {
  flow_error "detailed route left $route_violations violation(s)"
}
step done
