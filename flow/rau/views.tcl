# Partition views of the top

# Take the partitions' abstracts from this level's build until a partition
# has finished. flow/lib/setup.tcl reads each partition's LEF and Liberty
# from the partition's own build, where they appear only with its finish
# stage; flow/rau/abstracts.tcl writes earlier ones from its latest
# database. Source this file ahead of setup.tcl.
set partition_views $::env(FLOW_BUILD)/abstracts

proc partition_view {file} {
  if {[regexp {^build/(rau_seq|rau_lane)/([^/]+)$} $file -> partition name] && ![file exists $file]} {
    set abstract $::partition_views/$name
    if {![file exists $abstract]} {
      puts "FLOW ERROR: no view $file nor $abstract"
      exit 1
    }
    puts "FLOW partition view $abstract"
    return $abstract
  }
  return $file
}

rename read_lef read_lef_file
proc read_lef {args} {
  read_lef_file {*}[lreplace $args end end [partition_view [lindex $args end]]]
}

rename read_liberty read_liberty_file
proc read_liberty {args} {
  read_liberty_file {*}[lreplace $args end end [partition_view [lindex $args end]]]
}
