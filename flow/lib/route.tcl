# Routing helpers

# Global route, stopping the flow when it overflows
proc route_globally {dir} {
  file mkdir $dir
  pin_access
  set failed [catch {tee -variable log "global_route -verbose -congestion_report_file $dir/congestion.rpt"} message]
  set file [open $dir/global_route.txt w]
  puts $file $log
  close $file
  regexp -line {^Total\s.*$} $log total
  if {[info exists total]} {
    puts "FLOW global route: $total"
  }
  if {$failed} {
    write_db $::build/route_failed.odb
    save_layout_images $dir
    save_congestion_image $dir
    flow_error "global route overflows ($message), see $dir/congestion.rpt"
  }
}

# Detailed route, and a count of what it left
proc route_in_detail {dir {end_iter 64}} {
  detailed_route -output_drc $dir/drc.rpt -drc_report_iter_step 10 -verbose 1 \
    -droute_end_iter $end_iter
  set violations 0
  if {[file exists $dir/drc.rpt]} {
    set file [open $dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set ::route_violations $violations
  puts "FLOW detailed route: $violations violation(s)"
}

# Extract the routed nets and annotate every corner
proc extract_route_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::build/$::level.spef
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
