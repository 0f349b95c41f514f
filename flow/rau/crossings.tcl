# Nets across the partitions

# Over a partition the top has only M7, which runs north to south, so a net
# with pins west and east of a partition must run around one of its ends.
# The global router searches only a few gcells beyond a net's box, far too
# little for the sequencer, 260 um tall, and too little for a lane when
# both pins lie level with its middle, so it routes such a net straight
# over the block. Each such net is therefore split by buffers at the two
# corners of the nearer end that has room, which leaves straight parts
# along the west side, across the end and along the east side.
# Centre of a pin or a port, in database units
proc term_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# A net that reaches a clock pin, which the tree builder owns
proc clock_net {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Room for corner buffers beyond one end of a block: half the gap to the
# core edge or to the next partition, at most 4 um, and none under 2 um
proc end_room {inst side} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {$side eq "north"} {
    set gap [expr {[$core yMax] - [$box yMax]}]
  } else {
    set gap [expr {[$box yMin] - [$core yMin]}]
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {$side eq "north" && [$other_box yMin] >= [$box yMax]} {
      set gap [expr {min($gap, [$other_box yMin] - [$box yMax])}]
    } elseif {$side eq "south" && [$other_box yMax] <= [$box yMin]} {
      set gap [expr {min($gap, [$box yMin] - [$other_box yMax])}]
    }
  }
  if {$gap < [ord::microns_to_dbu 2.0]} {
    return 0
  }
  return [expr {min($gap / 2, [ord::microns_to_dbu 4.0])}]
}

# Split every signal net that crosses one of the blocks with corner
# buffers, and return the buffers
proc detour_crossings {blocks buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set buffers {}
  if {![info exists ::detour_count]} {
    set ::detour_count 0
    foreach inst [$block getInsts] {
      if {[regexp {^detour_(\d+)_} [$inst getName] -> number]} {
        set ::detour_count [expr {max($::detour_count, $number + 1)}]
      }
    }
  }
  foreach inst $blocks {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set edge [ord::microns_to_dbu 1.0]
    set west_x [expr {$x0 - [ord::microns_to_dbu 2.0]}]
    set east_x [expr {$x1 + [ord::microns_to_dbu 2.0]}]
    set north_room [end_room $inst north]
    set south_room [end_room $inst south]
    set detoured 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [clock_net $net]} {
        continue
      }

      # Sort the pins by side
      set driver {}
      set west {}
      set east {}
      set spans_west 0
      set spans_east 0
      set sum_y 0
      set count 0
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        lassign [term_point $term] x y
        if {[string match *dbBTerm* $term]} {
          set drives [expr {[$term getIoType] eq "INPUT"}]
        } else {
          set drives [$term isOutputSignal]
        }
        set inside [expr {$y > $y0 && $y < $y1}]
        if {$x <= $x0 + $edge} {
          set side west
          set spans_west [expr {$spans_west || $inside}]
        } elseif {$x >= $x1 - $edge} {
          set side east
          set spans_east [expr {$spans_east || $inside}]
        } else {
          set side middle
        }
        if {$drives} {
          set driver $side
        } elseif {$side ne "middle"} {
          lappend $side $term
        }
        if {$inside} {
          incr sum_y $y
          incr count
        }
      }
      if {!$spans_west || !$spans_east || $driver ni {west east}} {
        continue
      }

      # Buffer at the near corner, then at the far one, on the nearer end
      # that has room
      set north [expr {$sum_y / $count > ($y0 + $y1) / 2}]
      if {($north && !$north_room) || (!$north && !$south_room)} {
        set north [expr {!$north}]
      }
      set y [expr {$north ? $y1 + $north_room : $y0 - $south_room}]
      if {$driver eq "west"} {
        set corners [list $west_x $east_x]
        set far $east
      } else {
        set corners [list $east_x $west_x]
        set far $west
      }

      # Buffer the leg across the end every 70 um
      # Across the sequencer's north end (138 um) a BUFx4f alone left
      # 334.4 ps of slew at SS on two far corner buffers after routing,
      # against 320 ps (runs T8).
      set cross [expr {abs([lindex $corners 1] - [lindex $corners 0])}]
      set legs [expr {max(1, int(ceil(double($cross) / [ord::microns_to_dbu 70.0])))}]
      set points {}
      for {set leg 0} {$leg <= $legs} {incr leg} {
        lappend points [expr {[lindex $corners 0] + ([lindex $corners 1] - [lindex $corners 0]) * $leg / $legs}]
      }
      set input $net
      set part 0
      foreach x $points {
        set name detour_${::detour_count}_$part
        incr part
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        lappend buffers $buffer
        set input $output
      }
      foreach term $far {
        if {![string match *dbBTerm* $term]} {
          $term disconnect
        }
        $term connect $input
      }
      incr ::detour_count
      incr detoured
    }
    puts "FLOW nets detoured around [$inst getName]: $detoured"
  }
  return $buffers
}

# Strip of a register or port, by name: the west port on the west, the
# result queues, merge and east port on the east
proc strip_of {name} {
  set name [string map {\\ {}} $name]
  if {[string match u_west.* $name] || [string match req_* $name]} {
    return west
  }
  if {[string match u_east.* $name] || [string match {result\[*} $name] || [string match rsp_* $name]} {
    return east
  }
  return other
}

# Strips of the registers and ports that a cell feeds through logic
proc cone_strips {inst} {
  set name [$inst getName]
  if {[info exists ::cone_memo($name)]} {
    return $::cone_memo($name)
  }
  set ::cone_memo($name) {}
  set strips {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      lappend strips [strip_of [$port getName]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[$master isBlock]} {
        lappend strips other
      } elseif {[$master isSequential]} {
        lappend strips [strip_of [[$load getInst] getName]]
      } else {
        lappend strips {*}[cone_strips [$load getInst]]
      }
    }
  }
  set ::cone_memo($name) [lsort -unique $strips]
  return $::cone_memo($name)
}

# Hold the west port in the west strip and the east logic in the east
# strip: their registers by name, and every cell whose logic feeds one
# strip only. Other cells stay free. Boxes are in database units.
proc keep_in_strips {west_box east_box} {
  set block [ord::get_db_block]
  array unset ::cone_memo
  foreach side {west east} box [list $west_box $east_box] {
    set region [odb::dbRegion_create $block ${side}_strip]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set groups($side) [odb::dbGroup_create $region ${side}_strip]
    set counts($side) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    if {[$master isSequential]} {
      set strips [strip_of [$inst getName]]
    } else {
      set strips [cone_strips $inst]
    }
    if {$strips in {west east}} {
      $groups($strips) addInst $inst
      incr counts($strips)
    }
  }
  puts "FLOW cells held in the west strip: $counts(west), in the east strip: $counts(east)"
}

# Drop the strips' regions and groups
proc release_strips {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# Flops of a return station, by name
proc station_flops {name} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${name}* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    flow_error "no flop of $name"
  }
  return $flops
}

# Stand a station's flops one row above another round a point, in database
# units, and fix them for global placement
proc place_station {name x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set flops [station_flops $name]
  set width [[[lindex $flops 0] getMaster] getWidth]
  set column [expr {round(double($x - $width / 2 - [$core xMin]) / [$site getWidth])}]
  set row [expr {round(double($y - [$core yMin]) / [$site getHeight] - [llength $flops] / 2.0)}]
  set left [expr {[$core xMin] + $column * [$site getWidth]}]
  foreach flop $flops {
    $flop setLocation $left [expr {[$core yMin] + $row * [$site getHeight]}]
    $flop setPlacementStatus FIRM
    incr row
  }
  puts [format "FLOW station %s fixed round %.1f %.1f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Registers that a flop reaches through logic, forward from its outputs or
# back from its data input. Only data pins count, to leave out the scan
# chain, and partition pins end the search.
proc register_cone {inst direction} {
  set found {}
  set visited {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach term [$cell getITerms] {
      if {[set net [$term getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {$direction eq "fanout"} {
        if {![$term isOutputSignal]} {
          continue
        }
      } elseif {![$term isInputSignal] || ($cell eq $inst && [[$term getMTerm] getName] ne "D")} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set master [$neighbour getMaster]
        if {$neighbour eq $cell || [$master isBlock]} {
          continue
        }
        if {$direction eq "fanout" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        if {[$master isSequential]} {
          if {$direction eq "fanin" || [[$other getMTerm] getName] eq "D"} {
            lappend found $neighbour
          }
        } elseif {$neighbour ni $visited} {
          lappend visited $neighbour
          lappend cells $neighbour
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Centre of an instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shortest route between two points in um, with no horizontal run over a
# partition. Vertical runs may cross one on M7. A shortest route lies on
# the grid of the points' and the partitions' coordinates, so the search
# runs over that grid alone.
proc route_length {from to} {
  set boxes {}
  set xs [list [lindex $from 0] [lindex $to 0]]
  set ys [list [lindex $from 1] [lindex $to 1]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set goal [list [lsearch $xs [lindex $to 0]] [lsearch $ys [lindex $to 1]]]
  set open [dict create [list [lsearch $xs [lindex $from 0]] [lsearch $ys [lindex $from 1]]] 0]
  set closed [dict create]
  while {[dict size $open]} {

    # Take the nearest open node
    set node {}
    dict for {key distance} $open {
      if {$node eq {} || $distance < $length} {
        set node $key
        set length $distance
      }
    }
    if {$node eq $goal} {
      return [ord::dbu_to_microns $length]
    }
    dict unset open $node
    dict set closed $node 1

    # Relax its neighbours
    lassign $node i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next [list [expr {$i + $di}] [expr {$j + $dj}]]
      lassign $next k l
      if {$k < 0 || $l < 0 || $k >= [llength $xs] || $l >= [llength $ys] || [dict exists $closed $next]} {
        continue
      }
      set x0 [expr {min([lindex $xs $i], [lindex $xs $k])}]
      set x1 [expr {max([lindex $xs $i], [lindex $xs $k])}]
      set y [lindex $ys $j]
      set blocked 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$dj == 0 && $y > $by0 && $y < $by1 && $x0 < $bx1 && $x1 > $bx0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set distance [expr {$length + $x1 - $x0 + abs([lindex $ys $l] - $y)}]
      if {![dict exists $open $next] || $distance < [dict get $open $next]} {
        dict set open $next $distance
      }
    }
  }
  flow_error "no route from $from to $to"
}

# Print where the return stations stand and the longest route of each leg
# between their registers, and fail if a leg is over the limit in um
proc check_return_legs {limit} {
  foreach name {return_first_q return_second_q return_third_q} {
    set flops [station_flops $name]
    set points [lmap flop $flops {inst_centre $flop}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    puts [format "FLOW station %s at %.1f %.1f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set failed {}
  foreach {leg station direction pattern} {
    "east strip to first" return_first_q fanin u_east.*
    "first to second" return_first_q fanout return_second_q*
    "second to third" return_second_q fanout return_third_q*
    "third to west strip" return_third_q fanout u_west.*
  } {
    set longest -1
    foreach flop [station_flops $station] {
      foreach register [register_cone $flop $direction] {
        if {![string match $pattern [$register getName]]} {
          continue
        }
        set length [route_length [inst_centre $flop] [inst_centre $register]]
        if {$length > $longest} {
          set longest $length
          set ends [lmap inst [list $flop $register] {string map {\\ {}} [$inst getName]}]
          if {$direction eq "fanin"} {
            set ends [lreverse $ends]
          }
        }
      }
    }
    if {$longest < 0} {
      flow_error "no register path for the return leg $leg"
    }
    puts [format "FLOW return leg %-20s %6.1f um  %s" $leg $longest [join $ends " - "]]
    if {$longest > $limit} {
      lappend failed [format "%s (%.1f um)" $leg $longest]
    }
  }
  if {[llength $failed]} {
    flow_error "return legs over $limit um: [join $failed {, }]"
  }
}
