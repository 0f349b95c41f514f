# Spare cells

# Spare gates by master and count
set spare_mix {
  NAND2x1_ASAP7_75t_R 8
  NOR2x1_ASAP7_75t_R 6
  INVx1_ASAP7_75t_R 6
  BUFx2_ASAP7_75t_R 4
  XOR2x1_ASAP7_75t_R 4
  AOI22x1_ASAP7_75t_R 4
  OAI21x1_ASAP7_75t_R 4
  DFFHQNx1_ASAP7_75t_R 4
}

# Centre of the instances whose names match any of the patterns, in um
proc instance_centre {patterns} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set name [$inst getName]
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# Create the spare gates in a block around a point, inputs tied low
# Flops take the clock, so that they stay timed and the tree builder sees
# them as ordinary sinks. Gates are kept from the repairs by dont_touch;
# flops are not, because the tree builder refuses dont_touch sinks.
proc add_spare_cells {x y clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set columns 8
  set pitch_x [ord::microns_to_dbu 1.2]
  set pitch_y [ord::microns_to_dbu 0.54]
  set origin_x [ord::microns_to_dbu $x]
  set origin_y [ord::microns_to_dbu $y]
  set index 0
  set created {}
  dict for {master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${kind}_$n]
      set column [expr {$index % $columns - $columns / 2}]
      set row [expr {$index / $columns - 2}]
      $inst setLocation [expr {$origin_x + $column * $pitch_x}] [expr {$origin_y + $row * $pitch_y}]
      $inst setPlacementStatus PLACED

      # Tie the inputs
      set tie [odb::dbInst_create $block $tie_master spare_tie_$index]
      $tie setLocation [expr {$origin_x + $column * $pitch_x}] [expr {$origin_y + $row * $pitch_y}]
      $tie setPlacementStatus PLACED
      set low [odb::dbNet_create $block spare_low_$index]
      [$tie findITerm L] connect $low
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $term connect $clock_net
        } else {
          $term connect $low
        }
      }
      lappend created $inst $tie
      incr index
    }
  }
  # Supplies first, because global_connect skips dont_touch instances.
  connect_supplies
  foreach inst $created {
    if {![string match DFF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  puts "FLOW spare cells: $index gates at $x $y"
  return $created
}
