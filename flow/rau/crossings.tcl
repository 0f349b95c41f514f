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
