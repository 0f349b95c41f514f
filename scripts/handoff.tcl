# Hand-off constraints and clock of a routed level

if {$::env(FLOW_LEVEL) eq "rau"} {
  source flow/rau/views.tcl
}
source flow/lib/setup.tcl
source flow/lib/clock.tcl
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set corner [lindex $corners 0]
read_db $build/final.odb
source $platform/setRC.tcl
read_spef -corner $corner $build/$level.spef

# Read the constraints of the sign-off mode
# The run holds one corner, because with several loaded write_sdc
# leaves out the derate of the typical-only memory views.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
tee -variable log "read_sdc constraints/$level.sdc"
set unmatched [regexp -all -line {^.*(not found|no .* match|matched no).*$} $log]
if {$unmatched} {
  flow_error "$unmatched constraint(s) in constraints/$level.sdc match nothing"
}
read_spef -corner $corner $build/$level.spef

# Write the budgets with every value resolved
# Name the memories' libraries by pattern, because the flow reads a copy of
# each typical view under a library name with the corner in it.
set sdc $out/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc
set file [open $sdc]
set text [read $file]
close $file
set memories [llength [get_cells -quiet -hierarchical -filter "ref_name=~fake*"]]
set renamed [regsub -all "get_lib_cells \\{(\\w+)_$corner/" $text "get_lib_cells \{*/" text]
if {$memories && !$renamed} {
  flow_error "$sdc has no derate of the memory views"
}
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "FLOW budget constraints $sdc"

# Record the clock arrival at the registers and at each macro's pin
if {$mode eq "func"} {
  report_sram_clock_lead $out/${level}_clock_$corner.rpt
  puts "FLOW clock arrival $out/${level}_clock_$corner.rpt"
}
