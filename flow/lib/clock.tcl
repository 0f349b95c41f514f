# Clock tree helpers

# Rising clock arrival at a pin for one corner, midway between early and
# late, in ps
proc clock_arrival {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Clock pins of the SRAMs, taken off their nets
# The tree builder would put the SRAMs on a macro tree of their own, with
# its own insertion delay. They are hung on the register tree afterwards.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [[$term getMTerm] getName] ni $::sram_clock_pins} {
        continue
      }
      lappend detached [list [$inst getName]/[[$term getMTerm] getName] [$net getName]]
      $term disconnect
    }
  }
  puts "FLOW SRAM clock pins detached: [llength $detached]"
  return $detached
}

set sram_clock_pins {clk rclk wclk}

# Clock pins of the flops, macros left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean clock arrival of the flops, in ps
proc register_arrival {corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [register_clock_pins] {
    set time [clock_arrival [get_full_name $pin] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A net of the clock tree that no clock gate drives, directly or through
# buffers
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Ungated clock nets of the tree with their arrival and pin places
proc clock_tree_nets {corner} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated_clock_net $net]} {
      continue
    }
    set time [clock_arrival [$inst getName]/Y $corner]
    if {$time eq ""} {
      continue
    }
    set points {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
    lappend nets [list $net $time $points]
  }
  return $nets
}

# The net that best delivers an arrival near a point: timing error plus
# 0.2 ps for every um to the nearest pin of the net, about what the wire
# adds at the fast corner, so that of two nets on time the nearer one wins
proc nearest_clock_net {nets time x y} {
  set best {}
  foreach candidate $nets {
    lassign $candidate net arrival points
    set nearest [tcl::mathfunc::min {*}[lmap point $points {
      expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
    }]]
    set score [expr {abs($arrival - $time) + 0.2 * [ord::dbu_to_microns $nearest]}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $net $arrival]
    }
  }
  return [lrange $best 1 2]
}

# Hang each SRAM clock pin, through a buffer of its own beside the pin, on
# the ungated net of the register tree that clocks it lead ps before the
# flops' mean. The first choice allows buffer_delay for the buffer; three
# more passes measure the lead and move the buffer's input up or down the
# tree by the error, which takes the wire to the buffer into account.
proc attach_sram_clocks {detached lead corner buffer_master buffer_delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  sta::worst_slack_cmd max
  set nets [clock_tree_nets $corner]
  set target [expr {[register_arrival $corner] - $lead}]
  set buffers {}
  set index 0
  foreach item $detached {
    lassign $item pin_name old_net
    lassign [split $pin_name /] inst_name pin
    set term [[$block findInst $inst_name] findITerm $pin]
    lassign [$term getAvgXY] found x y
    lassign [nearest_clock_net $nets [expr {$target - $buffer_delay}] $x $y] net arrival
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block sram_clock_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $term connect $leaf
    lappend buffers [list $pin_name $buffer $x $y]
    incr index
  }

  # Correct by the measured lead
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [expr {[register_arrival $corner] - $lead}]
    foreach item $buffers {
      lassign $item pin_name buffer x y
      set error [expr {[clock_arrival $pin_name $corner] - $target}]
      set input [$buffer findITerm A]
      set wanted [expr {[clock_arrival [$buffer getName]/A $corner] - $error}]
      lassign [nearest_clock_net $nets $wanted $x $y] net arrival
      if {abs($error) > 5 && $net ne [$input getNet]} {
        $input disconnect
        $input connect $net
      }
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [expr {[register_arrival $corner] - $lead}]
  foreach item $buffers {
    lassign $item pin_name buffer
    set net [[$buffer findITerm A] getNet]
    puts [format "FLOW SRAM clock %-44s from %-28s lead %5.1f ps at %s" $pin_name [$net getName] \
      [expr {$target + $lead - [clock_arrival $pin_name $corner]}] $corner]
  }
}

# SRAM clock lead over the registers that feed each macro, for the record
proc report_sram_clock_lead {file} {
  set out [open $file w]
  foreach corner $::corners {
    set registers [register_arrival $corner]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getMTerm] getName] ni $::sram_clock_pins} {
          continue
        }
        set name [$inst getName]/[[$term getMTerm] getName]
        set time [clock_arrival $name $corner]
        puts $out [format "%s %-32s arrival %7.1f ps, registers %7.1f ps, lead %6.1f ps" \
          $corner $name $time $registers [expr {$registers - $time}]]
      }
    }
  }
  close $out
}
