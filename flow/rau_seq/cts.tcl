# Sequencer clock tree

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
step load
load_stage place

# Take the SRAMs off the clock
step sram_clocks
set sram_clocks [detach_sram_clocks]

# Build the register tree
# Clock wires are estimated as M5, on which the tree is routed, in place of
# the platform's average of all layers.
step clock_tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs ahead of their registers
# Their inputs need about 50 ps of hold at every corner, so they take the
# clock 60 ps before the registers at the fast corner, where hold is
# shortest. Each macro takes a buffer of its own beside its clock pin,
# driven from an ungated net of the register tree, and 15 ps is allowed
# for that buffer at the fast corner. The paths into the SRAMs can spare
# that time.
step sram_attach
attach_sram_clocks $sram_clocks 60 $hold_corner BUFx4f_ASAP7_75t_L 15

# Legalise the tree
step detailed_place
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which only
# exists now.
step constraints
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints

# Repair setup, then hold at every corner
# The slot logic misses the slow corner by about 1 ns in the RTL, which
# repair can't close, so setup repair is held to the worst paths and a
# bounded number of moves. A full pass over its 4,900 failing endpoints
# ran for over 45 minutes without a result.
step repair_setup
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 300
step repair_hold
repair_timing -hold -hold_margin 5 -allow_setup_violations
step detailed_place
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

# Save
step save
save_stage cts
estimate_parasitics -placement
stage_reports cts
report_sram_clock_lead $build/reports/cts/sram_clock_lead.rpt
step done
