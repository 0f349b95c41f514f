# Scan insertion

# Replace every DFFHQN flop by the SDFH scan flop of the same size and Vt.
# The instance keeps its name, so registers still match the RTL. SE goes to
# scan_en, and SI stays open until the chains are stitched.
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
      continue
    }
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFH${size}_ASAP7_75t_$vt for [$inst getName]"
    }

    # Record the flop's place and nets
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Put the scan flop in its place
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr count
  }
  puts "scan: replaced $count flops by scan flops"
  return $count
}

# Centre of an instance pin or a port, in database units
proc scan_pin_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list into parts of equal length, the first ones one longer
proc scan_split {items parts} {
  set total [llength $items]
  set result {}
  set start 0
  for {set i 0} {$i < $parts} {incr i} {
    set length [expr {$total / $parts + ($i < $total % $parts ? 1 : 0)}]
    lappend result [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $result
}

# Cut the flops into parts of equal count and compact shape, halving each
# set across its longer side. An item stands for as many flops as its first
# element lists.
proc scan_regions {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set first [expr {$parts / 2}]
  set total 0
  foreach flop $sorted {
    incr total [llength [lindex $flop 0]]
  }
  set goal [expr {double($total) * $first / $parts}]
  set cut 1
  set count 0
  set best -1
  set index 0
  foreach flop [lrange $sorted 0 end-1] {
    incr count [llength [lindex $flop 0]]
    incr index
    set miss [expr {abs($count - $goal)}]
    if {$best < 0 || $miss < $best} {
      set best $miss
      set cut $index
    }
  }
  return [concat \
    [scan_regions [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [scan_regions [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Bounding box of a region: left bottom right top
proc scan_box {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Order the flops of one region in a serpentine of rows of equal count. It
# starts in the corner nearest the head, and the number of rows is made odd
# when the tail lies on the other side, even when it lies on the head's side.
proc scan_serpentine {flops head tail} {
  lassign [scan_box $flops] left bottom right top
  lassign $head head_x head_y
  set count [llength $flops]
  set rows [expr {max(1, round(sqrt(double($count) * max($top - $bottom, 1) / max($right - $left, 1))))}]
  set middle [expr {($left + $right) / 2.0}]
  set crosses [expr {($head_x < $middle) != ([lindex $tail 0] < $middle)}]
  if {($rows % 2 == 1) != $crosses} {
    incr rows
  }
  set rows [expr {min($rows, $count)}]
  set rising [lsort -integer -index 2 $flops]
  if {$head_y > ($bottom + $top) / 2.0} {
    set rising [lreverse $rising]
  }
  set forward [expr {$head_x < $middle}]
  set ordered {}
  foreach row [scan_split $rising $rows] {
    set row [lsort -integer -index 1 $row]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Stitch the scan flops into chains by placement.
# Chain i runs from port scan_in[i] to its tail: port scan_out[i] in a
# partition, or the sequencer's scan_in[i] at the top, behind which the RTL
# already joins the partitions' chains. Each chain takes the region of flops
# nearest its head and tail. SDFH has only QN, so every stage inverts.
proc scan_stitch {report {group_limit 0} {span_limit 0}} {
  set block [ord::get_db_block]
  set span_dbu [expr {$span_limit * [$block getDbUnitsPerMicron]}]
  set sequencer [$block findInst u_seq]

  # Collect the scan flops
  # Flops behind one clock gate stay together in a chain, at the centre of
  # the group. Their shift paths then share a leaf of the clock tree, where
  # a step between two gated branches takes the branches' skew as hold and
  # needed a delay cell nearly every time. Gates with more flops than a
  # given limit, or whose flops spread wider than a given span, have them
  # taken one by one.
  set groups [dict create]
  set flops {}
  foreach inst [lsort -command scan_by_name [$block getInsts]] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    set driver [expr {$clock eq "NULL" ? "NULL" : [scan_gate_of $clock]}]
    if {$driver eq "NULL"} {
      lappend flops [list [list [list $inst $x $y]] $x $y]
    } else {
      dict lappend groups [$driver getName] [list $inst $x $y]
    }
  }
  dict for {gate members} $groups {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($group_limit > 0 && [llength $members] > $group_limit)
        || ($span_dbu > 0 && $span > $span_dbu)} {
      foreach member $members {
        lappend flops [list [list $member] {*}[lrange $member 1 2]]
      }
      dict unset groups $gate
      continue
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    lappend flops [list $members $x $y]
  }
  puts "scan: [llength $flops] chain items, [dict size $groups] of them clock gate groups"

  # Find the head net and the tail of each chain
  set chains {}
  for {set i 0} {[set port [$block findBTerm "scan_in\[$i\]"]] ne "NULL"} {incr i} {
    if {$sequencer ne "NULL"} {
      set tail [$sequencer findITerm "scan_in\[$i\]"]
      set head [$tail getNet]
    } else {
      set tail [$block findBTerm "scan_out\[$i\]"]
      set head [$port getNet]
    }
    lappend chains [list $i $head $tail [scan_pin_centre $port] [scan_pin_centre $tail]]
  }
  set chain_count [llength $chains]
  if {$chain_count == 0 || [llength $flops] < $chain_count} {
    error "scan: [llength $flops] chain items for $chain_count chains"
  }

  set regions [scan_regions $flops $chain_count]
  set file [open $report w]
  foreach chain $chains {
    lassign $chain index head tail head_point tail_point

    # Take the nearest region left
    set best -1
    set index_region 0
    foreach region $regions {
      lassign [scan_box $region] left bottom right top
      set x [expr {($left + $right) / 2}]
      set y [expr {($bottom + $top) / 2}]
      set distance 0
      foreach point [list $head_point $tail_point] {
        incr distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      }
      if {$best < 0 || $distance < $best_distance} {
        set best $index_region
        set best_distance $distance
      }
      incr index_region
    }
    set items [scan_serpentine [lindex $regions $best] $head_point $tail_point]
    set regions [lreplace $regions $best $best]
    set ordered {}
    set here $head_point
    foreach item $items {
      set members [scan_nearest_order [lindex $item 0] $here]
      lappend ordered {*}$members
      set here [lrange [lindex $members end] 1 2]
    }

    # Join the flops
    set net $head
    set position 0
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
        $output connect $net
      }
      puts $file "$index $position [$inst getName]"
      incr position
    }

    # Close the chain at its tail
    if {$sequencer ne "NULL"} {
      $tail disconnect
      $tail connect $net
    } else {
      scan_drive_port $tail $net
    }
    puts "scan: chain $index has $position flops"
  }
  close $file
}

# Clock gate that drives a flop's clock net, through buffers, or NULL for
# an ungated flop
proc scan_gate_of {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Order flops by nearest neighbour, from the one nearest a point
proc scan_nearest_order {members point} {
  set ordered {}
  lassign $point x y
  while {[llength $members] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    lappend ordered $member
    set members [lreplace $members $best $best]
    lassign [lrange $member 1 2] x y
  }
  return $ordered
}

proc scan_by_name {first second} {
  return [string compare [$first getName] [$second getName]]
}

# Move an output port onto a net, and remove the tie cell that held it,
# with any port buffer in between
proc scan_drive_port {port net} {
  set old [$port getNet]
  $port connect $net
  while {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
    set terms [$old getITerms]
    if {[llength $terms] == 0} {
      odb::dbNet_destroy $old
      return
    }
    set driver [[lindex $terms 0] getInst]
    set master [[$driver getMaster] getName]
    if {[llength $terms] > 1 || ![regexp {^(TIE|BUF)} $master]} {
      error "scan: [$port getName] was held by more than a tie cell"
    }
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
}
