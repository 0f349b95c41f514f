# Clock and modes of every level

set_units -time ps -capacitance fF

# Pick the mode
# Sign-off names the mode. The flow reads the functional one with scan_en
# left free, so that shift paths get hold repair as well.
set sdc_signoff 1
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
  set sdc_signoff 0
}
set sdc_period [dict get {func 1176 shift 10000} $sdc_mode]

# Clock
create_clock -name clk -period $sdc_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable
# In func, sign-off holds scan_en at 0, as the block's user must, so each
# scan flop's SI input is untimed there. In shift it is a data input with
# its 40% budget, timed at the shift period to the SE pin of every scan
# flop and clock gate, for setup and hold; the functional paths are timed
# there too. The flow reads func with scan_en free, so that paths from it
# get hold repair as well.
if {$sdc_signoff && $sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load of every pin
# Timing models are written without driving cells, because the clock
# port's driver would otherwise be counted into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
