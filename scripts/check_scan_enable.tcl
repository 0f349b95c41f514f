# Scan enable paths of one level in shift

set check_name scan_enable
source scripts/timing_session.tcl

if {$check_mode ne "shift"} {
  check_fail "scan_en is timed in shift only, not in $check_mode"
}
if {![dict exists {SS max FF min} $check_corner]} {
  check_fail "setup is checked at SS and hold at FF, not at $check_corner"
}
set side [dict get {SS max FF min} $check_corner]
set check [dict get {max setup min hold} $side]
set out build/checks/scan_enable
file mkdir $out
set report $out/${check_level}_shift_${check_corner}_$check.rpt

# Collect the SE pins of every scan flop and clock gate
proc enable_pins {pattern} {
  set cells [get_cells -quiet -hierarchical -filter "ref_name=~$pattern"]
  if {![llength $cells]} {
    return {}
  }
  return [get_pins -quiet -of_objects $cells -filter "lib_pin_name==SE"]
}
set flop_pins [enable_pins SDF*]
set gate_pins [enable_pins ICG*]
if {![llength $flop_pins]} {
  check_fail "no SE pin of a scan flop (SDF*)"
}
if {![llength $gate_pins]} {
  check_fail "no SE pin of a clock gate (ICG*)"
}

# Find the SE pins that scan_en reaches
# The trace crosses every arc, so that a constant on scan_en can't hide a
# pin from the count.
set enable [get_ports -quiet scan_en]
if {![llength $enable]} {
  check_fail "no port scan_en"
}
set reached [dict create]
foreach pin [get_fanout -from $enable -flat -endpoints_only -trace_arcs all] {
  dict set reached [get_full_name $pin] 1
}
set detached {}
foreach pin [concat $flop_pins $gate_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend detached [get_full_name $pin]
  }
}
puts [format "%s: %d SE pins of scan flops and %d of clock gates, %d of them not reached from scan_en, %s" \
  $check_name [llength $flop_pins] [llength $gate_pins] [llength $detached] [elapsed]]

# Time the paths from scan_en to each group of pins
proc timed_slacks {pins side} {
  set slacks [dict create]
  set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side \
    -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set name [get_full_name [$end pin]]
    set slack [expr {1e12 * [$end slack]}]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc untimed_pins {pins slacks} {
  set untimed {}
  foreach pin $pins {
    if {![dict exists $slacks [get_full_name $pin]]} {
      lappend untimed [get_full_name $pin]
    }
  }
  return $untimed
}

proc worst_slack {slacks} {
  if {![dict size $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[dict values $slacks]]
}

set flop_slacks [timed_slacks $flop_pins $side]
set gate_slacks [timed_slacks $gate_pins $side]
set flop_untimed [untimed_pins $flop_pins $flop_slacks]
set gate_untimed [untimed_pins $gate_pins $gate_slacks]
puts [format "%s: %d of %d flop SE pins and %d of %d clock gate SE pins timed for %s from scan_en, %s" \
  $check_name [dict size $flop_slacks] [llength $flop_pins] [dict size $gate_slacks] [llength $gate_pins] \
  $check [elapsed]]

# Report the worst paths to each group
set file [open $report w]
puts $file "# $check from scan_en to the SE pins of scan flops, $check_level in shift at $check_corner"
close $file
report_checks -from $enable -to $flop_pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
set file [open $report a]
puts $file "# $check from scan_en to the SE pins of clock gates, $check_level in shift at $check_corner"
close $file
report_checks -from $enable -to $gate_pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
puts "$check_name: worst paths in $report, [elapsed]"

# Verdict
proc slack_text {slack} {
  return [expr {$slack eq "" ? "none" : [format "%.1f ps" $slack]}]
}
set flop_worst [worst_slack $flop_slacks]
set gate_worst [worst_slack $gate_slacks]
set worst [worst_slack [dict merge $flop_slacks $gate_slacks]]
set misses {}
if {[llength $detached]} {
  lappend misses "[llength $detached] SE pins not reached from scan_en (first [lindex $detached 0])"
}
if {[llength $flop_untimed]} {
  lappend misses "[llength $flop_untimed] flop SE pins without a timed $check path from scan_en (first [lindex $flop_untimed 0])"
}
if {[llength $gate_untimed]} {
  lappend misses "[llength $gate_untimed] clock gate SE pins without a timed $check path from scan_en (first [lindex $gate_untimed 0])"
}
if {$worst ne "" && $worst < 0} {
  lappend misses [format "%s slack %.1f ps" $check $worst]
}
set figures [format "%s from scan_en to %d/%d flop and %d/%d clock gate SE pins timed, worst slack %s (flops %s, clock gates %s)" \
  $check [dict size $flop_slacks] [llength $flop_pins] [dict size $gate_slacks] [llength $gate_pins] \
  [slack_text $worst] [slack_text $flop_worst] [slack_text $gate_worst]]
if {[llength $misses]} {
  puts "FAIL $check_name $check_level $check_mode $check_corner: [join $misses {, }]; $figures"
  exit 1
}
puts "PASS $check_name $check_level $check_mode $check_corner: $figures"
exit 0
