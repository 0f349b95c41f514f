# Hold repair on the branch that misses

# repair_timing -hold puts its delay cell on the first driver of a failing
# path whose loads have more setup slack than the hold miss at the fast
# corner. The cell costs three to four times that delay at the slow corner,
# so on a net that long paths share it takes their setup: a 145 ps HB4xp67
# behind the rsp_ready input buffer left 39 endpoints 11.4 ps short at SS
# (runs T8). These steps run after it and keep setup_margin of setup slack
# on every path through a delay cell.

# Take out the hold cells that leave a path through them short of setup
proc remove_tight_hold_cells {setup_margin} {
  set names {}
  foreach inst [get_cells -quiet hold*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $output slack_max] < $setup_margin} {
      lappend names [get_full_name $inst]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  foreach name $names {
    puts "FLOW hold cell $name removed"
  }
  return [llength $names]
}

# Output pins of the cells on a path's data part, start first
proc path_driver_pins {path_end} {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string match */CLK $name] || [string match */clk $name]} {
      break
    }
    set inst [$pin instance]
    if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set drivers [linsert $drivers 0 $pin]
    }
  }
  return $drivers
}

# Put one delay cell on a driver's net, in front of the loads that miss
# hold, and keep it only if every path through it keeps setup_margin
proc try_hold_cell {driver end_pin hold_margin setup_margin} {
  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if {[get_property $load slack_min] < $hold_margin} {
      lappend loads $load
    }
  }
  if {$driver eq $end_pin} {
    set loads [list $end_pin]
  }
  if {![llength $loads]} {
    return 0
  }
  set inst [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $loads \
    -buffer_name hold_branch_ -net_name hold_branch_net_]
  if {[get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max] < $setup_margin} {
    remove_buffers [get_full_name $inst]
    return 0
  }
  return 1
}

# Mend every hold miss left, one delay cell a path and round
# The cell goes on the first net from the path's start whose setup slack
# can pay for it, and only in front of the loads that miss hold. Where no
# net has setup_margin to spare, a cell right at the endpoint may take the
# path's setup slack down to 0. The endpoints and their drivers are
# collected before any cell is inserted, because a path found before an
# insertion points into freed memory after it (signal 11 in run X7).
proc mend_hold_on_branches {hold_margin setup_margin} {
  set inserted 0
  set left 0
  for {set round 0} {$round < 8} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
        -group_path_count 5000 -endpoint_path_count 1] {
      lappend ends [list [$path_end pin] [path_driver_pins $path_end]]
    }
    set left 0
    set added 0
    foreach end $ends {
      lassign $end end_pin drivers
      if {[get_property $end_pin slack_min] >= $hold_margin} {
        continue
      }
      set mended 0
      foreach driver $drivers {
        if {[get_property $driver slack_max] < $setup_margin} {
          continue
        }
        if {[try_hold_cell $driver $end_pin $hold_margin $setup_margin]} {
          set mended 1
          break
        }
      }
      if {!$mended && [get_property $end_pin slack_max] > 0} {
        set mended [try_hold_cell $end_pin $end_pin $hold_margin 0]
      }
      if {$mended} {
        incr added
      } else {
        incr left
      }
    }
    incr inserted $added
    puts "FLOW hold round $round: [llength $ends] endpoint(s) under $hold_margin ps, $added cell(s) added, $left left"
    if {!$added} {
      break
    }
  }
  return [list $inserted $left]
}
