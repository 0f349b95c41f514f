# Sequencer floorplan

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
step netlist
load_netlist

# Swap flops for scan flops
# This comes first, so that the core is sized for the scan netlist.
step scan
scan_replace_flops

# Size the core
# The core is the one fixed at RTL freeze, which 52% of that netlist's cells
# and macros gave at twice as tall as wide. The history queue's later fix
# added cells, and sized from them the core grew by one 0.432 um step,
# which moved the east edge's pins under the top's routing and put the die
# over its area goal (run R10). The figure for the current netlist is
# printed beside it.
step floorplan
core_size 0.52 2.0
set core_width 130.032
set core_height 261.36
make_floorplan $core_width $core_height
lassign $core core_x0 core_y0 core_x1 core_y1

# Channel widths
# A pair channel takes the pins of an operand bank (266) and a control bank
# (74) from both sides.
set pair_channel 13.824
set row_width [expr {2 * (16.72 + $pair_channel + 8.36) + 16.72}]
if {$core_width < $row_width + 24.0} {
  flow_error "core width $core_width um leaves under 24 um of logic beside a $row_width um macro row"
}

# Place one row of reorder and history banks
# From the west edge: operands (pins east) and control (pins west) of one
# bank across a pair channel, the same for the next bank, then the two
# history banks stacked with their pins east. Each pair channel opens into
# the logic region next to the row, and the history pins face the logic
# that fills the row's east end, so that the logic is one region from the
# middle of the core to the east edge. The control banks, half as tall, sit
# on the side of the row next to the middle of the core.
#
# The two history banks of a stack stand 0.48 um apart, ten M4 tracks, so
# that the upper bank's read data bit 0, whose M4 pin lies 48 nm above its
# lower edge, keeps its spacing to the lower bank's M4 obstruction. Abutted,
# the router left one M4 spacing marker at that pin in each stack (runs R8
# and R9).
#
# Every pair channel gets a soft blockage, which keeps the global placer's
# logic out and lets the repairs and the legaliser put buffers there.
# Filled with logic, a channel overflows at its mouth with the wires
# between the macro pins and the logic.
set history_gap 0.48
proc place_bank_row {banks y control_y history_y} {
  set x [lindex $::core 0]
  set top [expr {$y + 84.0}]
  foreach bank $banks {
    set operands [find_macro "g_reorder\\\[$bank\\\].u_operands.u_macro"]
    set control [find_macro "g_reorder\\\[$bank\\\].u_control.u_macro"]
    place_sram $operands [snap_up $x $::grid_x] $y MY
    set x [expr {[lindex [macro_box $operands] 2] + $::pair_channel}]
    place_sram $control [snap_up $x $::grid_x] $control_y R0
    create_blockage -region [list [lindex [macro_box $operands] 2] $y [lindex [macro_box $control] 0] $top] -soft
    set x [expr {[lindex [macro_box $control] 2] + 2 * [lindex $::macro_halo 0]}]
  }
  set stack_y $history_y
  foreach bank $banks {
    set history [find_macro "u_history.g_bank\\\[$bank\\\].u_bank.u_macro"]
    place_sram $history [snap_up $x $::grid_x] $stack_y MY
    set stack_y [expr {$stack_y + [macro_height $history] + $::history_gap}]
  }
  return [lindex [macro_box $history] 2]
}

# Reorder and history banks 0 and 1 in the north row, 2 and 3 in the south
set row_depth 84.0
# The north row's history stack reaches down by the gap between its banks.
set row_east [place_bank_row {0 1} [expr {$core_y1 - $row_depth}] [expr {$core_y1 - $row_depth}] \
  [expr {$core_y1 - $row_depth - $history_gap}]]
place_bank_row {2 3} $core_y0 [expr {$core_y0 + $row_depth - 42.0}] $core_y0
set logic_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0 - 2 * $row_depth) + 2 * ($core_x1 - $row_east) * $row_depth}]
puts [format "FLOW logic region %.0f um2, %.1f%% of the core" $logic_area \
  [expr {100.0 * $logic_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# Place the state RAM
# It stands at the west end of the middle band, where arrivals enter, with
# its pins facing east into the state pipeline.
set band_low [expr {$core_y0 + $row_depth}]
set band_high [expr {$core_y1 - $row_depth}]
set state [find_macro u_state.u_macro]
set state_y [snap [expr {($band_low + $band_high - [macro_height $state]) / 2}] 0.048]
place_sram $state $core_x0 $state_y MY
lassign [macro_box $state] state_x0 state_y0 state_x1 state_y1

# Cut rows around the macros and insert taps
step taps
insert_taps

# Build the power grid
step pdn
source flow/lib/pdn.tcl

# Place pins on the west edge
# Arrivals and the release count enter in the middle band, above and below
# the state RAM, with the clock just above it and reset and scan below.
step pins
set lane_returns [ports_matching arr_lane_*]
set arrival {}
foreach port [concat [ports_matching arr_*] [ports_matching rel_*]] {
  if {$port ni $lane_returns} {
    lappend arrival $port
  }
}
set half [expr {[llength $arrival] / 2}]
place_pin_row [lrange $arrival 0 [expr {$half - 1}]] west [expr {$band_low + 8}] [expr {$state_y0 - 2}] {M4 M6}
place_pin_row [lrange $arrival $half end] west [expr {$state_y1 + 4}] [expr {$band_high - 1}] {M4 M6}
place_pin_row clk west [expr {$state_y1 + 1}] [expr {$state_y1 + 3}] M6
place_pin_row [concat rst_n scan_en [ports_matching scan_in*]] west [expr {$band_low + 1}] [expr {$band_low + 7}] {M4 M6}

# Place pins on the east edge
# The op bus runs the whole height in lane order from north to south, with
# the history write, the lanes' done returns and the scan outputs in a band
# at mid-height. The done returns come from the top's east strip, so they
# enter on this edge to keep their one-cycle path short.
set history_band 24.0
set middle [expr {($core_y0 + $core_y1) / 2}]
set history_low [expr {$middle - $history_band / 2}]
set history_high [expr {$middle + $history_band / 2}]
set quarter [expr {($history_low - $core_y0 - 1) / 2}]
set lane_spans [list \
  [expr {$core_y1 - 1 - $quarter}] [expr {$core_y1 - 1}] \
  $history_high [expr {$core_y1 - 1 - $quarter}] \
  [expr {$core_y0 + 1 + $quarter}] $history_low \
  [expr {$core_y0 + 1}] [expr {$core_y0 + 1 + $quarter}]]
foreach lane {0 1 2 3} {from to} $lane_spans {
  set first [expr {176 * $lane}]
  set bits {}
  for {set bit $first} {$bit < $first + 176} {incr bit} {
    lappend bits "op_data\[$bit\]"
  }
  place_pin_row [concat "op_valid\[$lane\]" "op_credit\[$lane\]" $bits] east $from $to {M4 M6}
}
set history [concat [ports_matching hist_*] $lane_returns [ports_matching scan_out*]]
place_pin_row $history east [expr {$history_low + 1}] [expr {$history_high - 1}] {M4 M6}
check_pins_placed

# Save the floorplan
step save
save_stage floorplan
stage_reports floorplan
step done
