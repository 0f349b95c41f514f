# Stage checks

# Every endpoint constrained, every register clocked, no loop
proc check_constraints {} {
  tee -variable log "check_setup -verbose"
  set findings [regexp -all -line {^Warning: .*$} $log]
  if {$findings} {
    flow_error "check_setup found $findings problem(s)"
  }
  puts "FLOW check constraints: clean"
}

# Macros inside the core, upright, on the track grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu 0.048]
  set macros {}
  set problems 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FLOW macro $name is [$inst getPlacementStatus], not fixed"
      incr problems
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "FLOW macro $name is [$inst getOrient], not upright"
      incr problems
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW macro $name lies outside the core"
      incr problems
    }
    # Pins sit 0.048 um above each multiple of 0.048 of the macro's origin.
    if {[$box yMin] % $step != 0} {
      puts "FLOW macro $name is off the M4 track grid"
      incr problems
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "FLOW macro $name overlaps [$other getName]"
        incr problems
      }
    }
    lappend macros $inst
  }
  if {$problems} {
    flow_error "$problems illegal macro placement(s)"
  }
  puts "FLOW check macros: [llength $macros] legal"
}

# Every supply pin on its net, and every macro supply pin on the grid
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set problems 0
  set pins 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "FLOW supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        incr problems
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      puts "FLOW supply net $name has no grid"
      incr problems
      continue
    }
    if {[catch {check_power_grid -net $name} message]} {
      puts "FLOW supply net $name: $message"
      incr problems
    }
  }
  if {$problems} {
    flow_error "$problems supply problem(s)"
  }
  puts "FLOW check supplies: $pins pins connected"
}
