# Stage reports

source flow/lib/clock.tcl

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  return [list [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}

# Utilisation: cells, taps and macros over the core
proc utilisation {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    if {[string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

# Count instances by kind
proc instance_counts {} {
  set counts [dict create cells 0 macros 0 taps 0 flops 0 buffers 0 hold_buffers 0 slvt 0 fill 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name]} {
      dict incr counts fill
    } else {
      dict incr counts cells
      if {[string match *DFF* $name] || [string match SDF* $name]} {
        dict incr counts flops
      }
      if {[string match BUF* $name] || [string match HB* $name]} {
        dict incr counts buffers
      }
      if {[string match hold* [$inst getName]]} {
        dict incr counts hold_buffers
      }
      if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}

# Spread of the registers' clock arrivals at each corner
proc register_latencies {} {
  sta::worst_slack_cmd max
  set pins [register_clock_pins]
  set figures {}
  foreach corner $::corners {
    set times {}
    foreach pin $pins {
      set time [clock_arrival [get_full_name $pin] $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    dict set figures clock_latency_min_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$times]]
    dict set figures clock_latency_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$times]]
  }
  return $figures
}

# Write the reports of a stage and print its summary
proc stage_reports {stage {images 1}} {
  set dir $::build/reports/$stage
  file mkdir $dir
  set summary [dict create stage $stage level $::level]
  dict set summary utilisation_pct [format %.1f [utilisation]]
  set summary [dict merge $summary [instance_counts]]

  # Timing, from placement on
  set placed [expr {$stage ne "floorplan"}]
  if {$placed} {
    foreach {corner side} [list $::setup_corner max $::hold_corner min TT max TT min] {
      if {$corner ni $::corners} {
        continue
      }
      lassign [corner_slack $corner $side] worst total
      set check [dict get {max setup min hold} $side]
      dict set summary ${check}_wns_${corner}_ps [format %.1f $worst]
      dict set summary ${check}_tns_${corner}_ps [format %.1f $total]
      report_checks -path_delay $side -scenes $corner -group_path_count 20 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $dir/${check}_$corner.rpt
    }
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $dir/electrical.rpt
  }
  report_design_area > $dir/area.rpt
  report_cell_usage -verbose -file $dir/cells.rpt
  if {$::clock_tree_built} {
    report_clock_skew > $dir/clock_skew.rpt
    report_clock_latency > $dir/clock_latency.rpt
    set summary [dict merge $summary [register_latencies]]
  }

  # Summary
  set file [open $dir/summary.txt w]
  dict for {key value} $summary {
    puts $file "$key $value"
  }
  close $file
  puts "FLOW summary $stage: $summary"

  if {$images} {
    save_layout_images $dir
  }
}

# Layout pictures, with and without the supply grid
proc save_layout_images {dir} {
  if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set ::image_resolution [expr {$height / 1200.0}]
  set ::image_quiet {-display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false}
    -display_option {Nets/Power false} -display_option {Nets/Ground false}}
  save_image -resolution $::image_resolution $dir/layout.png
  save_image -resolution $::image_resolution {*}$::image_quiet $dir/layout_signals.png
}

# Global route on a scratch copy of the placement, for its overflow
proc report_congestion {dir} {
  tee -variable log "global_route -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file $dir/congestion.rpt"
  set file [open $dir/congestion.txt w]
  puts $file $log
  close $file
  save_congestion_image $dir
}

proc save_congestion_image {dir} {
  save_image -resolution $::image_resolution {*}$::image_quiet \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {{Heat Maps/Routing Congestion} true} $dir/congestion.png
}
