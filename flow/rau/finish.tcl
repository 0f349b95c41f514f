# Top finishing

source flow/rau/views.tcl
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/finish.tcl
step load
load_stage postroute

# Rename every net that shares an instance's name
# A SPEF reader takes NAME:N for a pin of instance NAME, so such a net's
# extracted wire is lost and the net is timed without it. The scripts that
# make buffers name their outputs apart, so this finds none unless a new
# script forgets to.
step net_names
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
if {$renamed} {
  puts "FLOW WARNING: $renamed net(s) renamed apart from instances of the same name"
} else {
  puts "FLOW nets that share an instance's name: 0"
}

# Fill the rows
step fill
fill_rows
check_supply_pins

# Write the layout and netlist before extraction, which drops the router's
# patches from the database
step write
save_stage finish
file copy -force $build/finish.odb $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Time the extracted layout at every corner
step extract
extract_route_parasitics
stage_reports finish
report_sram_clock_lead $build/reports/finish/partition_clock_lead.rpt

# Stream the layout with the partitions' own
# A partition read from an abstract of its database has no layout yet; it
# is left empty, and said so. That holds too where the abstract has been
# copied beside the partition's build, as a sign-off run of the top needs.
step gds
proc file_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}
set lefs {}
set layouts {}
set empty {}
foreach partition $partitions {
  set view build/$partition/$partition.lef
  set abstract $partition_views/$partition.lef
  lappend lefs [partition_view $view]
  if {[file exists build/$partition/final.gds]} {
    lappend layouts build/$partition/final.gds
  } elseif {![file exists $view] || ([file exists $abstract] && [file_text $view] eq [file_text $abstract])} {
    puts "FLOW WARNING: $partition has no layout yet and stays empty in $build/final.gds"
    lappend empty $partition
  } else {
    flow_error "no build/$partition/final.gds beside the finished views of $partition"
  }
}
write_gds $build/final.def $build/final.gds $lefs $layouts $empty

# Find the supply drop in a session of its own at the typical corner
# The bumps' M9 landing segments are the supply pins, so the grid is fed there.
step supply_drop
set ::env(FLOW_CORNERS) TT
exec openroad -no_init -exit -threads $::env(THREADS) flow/rau/supply_drop.tcl >@ stdout 2>@ stderr
unset ::env(FLOW_CORNERS)
step done
