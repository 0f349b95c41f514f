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

# Mean clock arrival of the registers on a clock, in ps
proc register_arrival {corner} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set time [clock_arrival [get_full_name $pin] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Hang each SRAM clock pin on the net of the register tree whose arrival,
# near the macro, comes closest to lead ps before the registers' mean
proc attach_sram_clocks {detached lead corner} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set target [expr {[register_arrival $corner] - $lead}]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match CLKBUF* [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set time [clock_arrival [$inst getName]/Y $corner]
    if {$time eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list $net $time $x $y]
  }
  foreach item $detached {
    lassign $item pin_name old_net
    lassign [split $pin_name /] inst_name pin
    set term [[$block findInst $inst_name] findITerm $pin]
    lassign [$term getAvgXY] found pin_x pin_y
    # Score by timing error plus 1 ps for every um of wire to the pin, so
    # that a macro never hangs on a distant trunk.
    set best {}
    foreach candidate $candidates {
      lassign $candidate net time x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set score [expr {abs($time - $target) + $distance}]
      if {![llength $best] || $score < [lindex $best 0]} {
        set best [list $score $net $time $distance]
      }
    }
    lassign $best score net time distance
    $term connect $net
    puts [format "FLOW SRAM clock %-28s on %-24s arrival %6.1f ps, target %6.1f, %5.1f um away" \
      $pin_name [$net getName] $time $target $distance]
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
