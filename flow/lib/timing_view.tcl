# Timing view of a routed level at one corner

source flow/lib/setup.tcl
set corner [lindex $corners 0]
read_db $build/final.odb
source $platform/setRC.tcl

# Read the constraints without driving cells
# write_timing_model would count the clock port's driver into every arc.
set ::timing_model_view 1
set ::clock_tree_built 1
read_spef -corner $corner $build/$level.spef
read_constraints
set_propagated_clock [all_clocks]

# Leave the source latency to the level above
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
puts "FLOW timing view $build/${level}_$corner.lib"
