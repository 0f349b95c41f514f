# Floorplan helpers

# Placement grid
# Core edges and macro origins sit on multiples of these, so that rows, sites
# and the M4 and M5 tracks line up with the macro pins.
set grid_x 0.432
set grid_y 2.16
set core_margin 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_reach 25.0
set macro_halo {1.08 1.08}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Cell and macro area of the netlist
proc netlist_area {} {
  set block [ord::get_db_block]
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Core width and height for a utilisation and an aspect ratio (height over width)
proc core_size {utilisation aspect} {
  lassign [netlist_area] cells macros
  set area [expr {($cells + $macros) / $utilisation}]
  set width [snap_up [expr {sqrt($area / $aspect)}] $::grid_x]
  set height [snap_up [expr {$width * $aspect}] $::grid_y]
  puts [format "FLOW core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros at %.0f%%" \
    $width $height $cells $macros [expr {$utilisation * 100}]]
  return [list $width $height]
}

# Die and core with rows and tracks
proc make_floorplan {width height} {
  set margin $::core_margin
  set die_width [expr {$width + 2 * $margin}]
  set die_height [expr {$height + 2 * $margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  source $::platform/openRoad/make_tracks.tcl
  set ::core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
}

# The one macro whose instance name matches a pattern
# Names are matched as written in the RTL, without the netlist's escapes.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Place a macro by its lower left corner and fix it
proc place_sram {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lassign [macro_box $inst] x0 y0 x1 y1
  puts [format "FLOW macro %-36s %-4s %8.3f %8.3f %8.3f %8.3f" $name $orientation $x0 $y0 $x1 $y1]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Taps, end caps and the rows cut around the macros
proc insert_taps {} {
  lassign $::macro_halo halo_x halo_y
  tapcell -distance $::tap_reach \
    -tapcell_master $::tap_master \
    -endcap_master $::tap_master \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
  add_missing_taps
}

# Add a tap wherever a row site lies beyond reach of every tap in its row
# The tap tool leaves rows shorter than its minimum without taps, which
# happens in the channels beside the macros.
proc add_missing_taps {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tap_master]
  set reach [ord::microns_to_dbu $::tap_reach]
  set tap_width [$master getWidth]
  set taps_by_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps_by_row [$box yMin] [$box xMin]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set start [$box xMin]
    set end [$box xMax]
    set site [[$row getSite] getWidth]
    set taps {}
    if {[dict exists $taps_by_row $y]} {
      foreach x [dict get $taps_by_row $y] {
        if {$x >= $start && $x < $end} {
          lappend taps $x
        }
      }
    }
    set need $start
    foreach x [lsort -integer [concat $taps [list [expr {$end + 2 * $reach}]]]] {
      while {$need < $end && $need < $x - $reach} {
        set place [expr {min($need + $reach - $tap_width, $end - $tap_width)}]
        set place [expr {$start + (($place - $start) / $site) * $site}]
        set inst [odb::dbInst_create $block $master TAP_extra_$added]
        $inst setOrient [$row getOrient]
        $inst setLocation $place $y
        $inst setPlacementStatus LOCKED
        incr added
        set need [expr {$place + $tap_width + $reach}]
      }
      set need [expr {max($need, $x + $tap_width + $reach)}]
    }
  }
  puts "FLOW taps added by script: $added"
}

# Spread pins evenly along one edge, on alternating layers
# Side is west, east, south or north; from and to are along the edge in um.
proc place_pin_row {pins side from to layers} {
  set count [llength $pins]
  if {!$count} {
    flow_error "no pins for the $side edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [track_position $layer $along]
    set width [layer_width $layer]
    switch $side {
      west {set location [list 0 $along]; set size [list 0.4 $width]}
      east {set location [list $die_x $along]; set size [list 0.4 $width]}
      south {set location [list $along 0]; set size [list $width 0.4]}
      north {set location [list $along $die_y]; set size [list $width 0.4]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# The nearest routing track of a layer, across its direction
proc track_position {layer position} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [ord::microns_to_dbu $position]
  set index [expr {round(double($dbu - $origin) / $step)}]
  return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

proc layer_width {layer} {
  return [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
}

# Ports of a bus in bit order, or single ports, by pattern
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Every port placed on the die edge
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    flow_error "[llength $missing] port(s) without a pin: [lrange $missing 0 9]"
  }
}
