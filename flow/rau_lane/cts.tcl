# Execute lane clock tree

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
step load
load_stage place

# Buffers of the tree that clock flops, each with its flops' mean arrival
# at a corner, in ps
proc clock_leaves {corner} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set times {}
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
        lappend times [clock_arrival [[$term getInst] getName]/CLK $corner]
      }
    }
    if {[llength $times]} {
      lappend leaves [list $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
  return $leaves
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Clock gate above a net of the tree, or the port for the ungated part
proc clock_branch {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return port
}

# Remove clock buffers that drive nothing, up the tree
proc remove_idle_clock_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  return $removed
}

# Bring every leaf to the median arrival within tolerance ps
# An early leaf gets a delay buffer in front, which is then sized up or down
# the list by the measured error.
proc balance_clock_leaves {corner tolerance} {
  set block [ord::get_db_block]
  set delay_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set leaves [clock_leaves $corner]
  set target [median [lmap leaf $leaves {lindex $leaf 1}]]
  set times [lmap leaf $leaves {lindex $leaf 1}]
  puts [format "FLOW clock leaves: %d from %.1f to %.1f ps at %s, target %.1f ps" [llength $leaves] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $corner $target]

  # Put a delay buffer in front of early leaves
  set delays {}
  set index 0
  foreach leaf [clock_leaves $corner] {
    lassign $leaf inst time
    if {$time > $target - $tolerance} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_masters 2]] clock_delay_$index]
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clock_delay_net_$index]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    lappend delays [list $delay $inst 2]
    incr index
  }
  puts "FLOW clock delay buffers: [llength $delays]"

  # Size the delay buffers by the remaining error
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set arrival [dict create]
    foreach leaf [clock_leaves $corner] {
      dict set arrival [lindex $leaf 0] [lindex $leaf 1]
    }
    set resized 0
    set updated {}
    foreach item $delays {
      lassign $item delay inst step
      set error [expr {[dict get $arrival $inst] - $target}]
      if {$error > $tolerance && $step > 0} {
        incr step -1
      } elseif {$error < -$tolerance && $step < [llength $delay_masters] - 1} {
        incr step
      } else {
        lappend updated $item
        continue
      }
      $delay swapMaster [[ord::get_db] findMaster [lindex $delay_masters $step]]
      lappend updated [list $delay $inst $step]
      incr resized
    }
    set delays $updated
    puts "FLOW clock delay pass $pass: $resized resized"
    if {!$resized} {
      break
    }
  }
  estimate_parasitics -placement
  set times [lmap leaf [clock_leaves $corner] {lindex $leaf 1}]
  puts [format "FLOW clock leaves balanced: from %.1f to %.1f ps at %s" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $corner]
}

# Take the banks off the clock
step sram_clocks
set sram_clocks [detach_sram_clocks]

# Size the clock gates
# The RTL instantiates ICGx1 in RVT, which took 35 to 50 ps at SS into its
# branch. Every gate of the lane drives 64 to 516 flops, so each takes x4
# in SLVT like the tree buffers.
step clock_gates
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    incr gate_count
  }
}
puts "FLOW clock gates sized: $gate_count"

# Build the register tree
# Clock wires are estimated as M5, on which the tree is routed, in place of
# the platform's average of all layers.
step clock_tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Take out the latency balancing's delay buffers
# The balancing estimates the gated branches with its own wire model and left
# the register tree about 74 ps later than the clock gates' registers at FF.
# Hold repair then put delay cells on setup paths from those registers.
set delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
puts "FLOW delay buffers removed: [llength $delay_buffers]"
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}

# Hang the clock gates' buffers on the root of their tree
# The tree builder gives the 31 gates a tree of their own, three buffers
# deep, as if they were flops. On a core of about 100 um the root reaches
# the last of those buffers, beside the gates, so the middle level comes off
# every gated branch, which holds three quarters of the flops. The gates
# themselves stay behind a buffer: hung on the root directly, their clock
# pins took 60 to 80 ps at SS on a net that spans the core.
step clock_gate_root
set block [ord::get_db_block]
set clock_port [[$block findBTerm clk] getNet]
set hung 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set feed [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} {
    continue
  }
  set feed_input [[$feed getInst] findITerm A]
  set net [$feed_input getNet]
  set root_net $net
  while {$net ne $clock_port} {
    set root_net $net
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  if {$root_net ne [$feed_input getNet]} {
    $feed_input disconnect
    $feed_input connect $root_net
    incr hung
  }
}
puts "FLOW clock gate buffers hung on their root: $hung"

# Remove the buffers left without loads
puts "FLOW clock buffers without loads removed: [remove_idle_clock_buffers]"

# Move the tree roots beside the clock pin
# The tree builder places each root at the middle of its sinks, about 48 um
# from the pin, and the port's driver then takes that wire. From beside the
# pin, the roots' own BUFx16f drive it.
step clock_roots
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.0]}]
foreach term [$clock_port getITerms] {
  [$term getInst] setLocation $root_x $root_y
  puts "FLOW clock root [[$term getInst] getName] moved beside the pin"
}
estimate_parasitics -placement

# Move leaf buffers beside their flops
# The tree builder leaves most of the table's leaf buffers at an edge of the
# bank that stands between them and their flops (25 to 51 um away). Their
# leaf nets, which the global router keeps on signal layers, then skirt the
# bank on M2 and M3 to 150 um. Placed at the centre of its flops, each
# buffer takes the crossing onto its input net, which is routed on M4 to M6
# with the rest of the tree. The tree's dummy loads go with the buffer.
step leaf_buffers
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  set loads {}
  set other 0
  foreach term [$net getITerms] {
    if {$term eq $output} {
      continue
    }
    set sink [$term getInst]
    if {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    } elseif {[string match clkload* [$sink getName]]} {
      lappend loads $sink
    } else {
      incr other
    }
  }
  if {$other || ![llength $xs]} {
    continue
  }
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$output getAvgXY] found x y
  set distance [ord::dbu_to_microns [expr {abs($x - $center_x) + abs($y - $center_y)}]]
  if {$distance < 10} {
    continue
  }
  foreach cell [concat [list $inst] $loads] {
    set box [$cell getBBox]
    $cell setLocation [expr {$center_x - [$box getDX] / 2}] [expr {$center_y - [$box getDY] / 2}]
  }
  set farthest [expr {max($farthest, $distance)}]
  incr moved
}
puts [format "FLOW leaf buffers moved to their flops: %d, up to %.1f um" $moved $farthest]
detailed_placement
estimate_parasitics -placement

# Give a gate's leaves beyond a bank a root buffer of their own
# Each table gate and its root buffer stand at one edge of bank 1, and the
# table's leaf buffers sit on both sides of it. Only M6 runs across the bank,
# where signals between the table's halves already take most of the tracks,
# and the tree's double-spaced root nets need two of them in global route.
# The router took three root nets round the bank's south end (156 to 196 um
# over spans of 69 to 77 um, run L5). A second root buffer, at the centre of
# the leaves that need the crossing, leaves the gate's output net as the only
# net across, and that net takes the default rule. With the double spacing
# kept, global route still sent two of those nets and one root net up to 75
# um out of their way (run L7).
step split_roots
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set split 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  foreach feed [$gated getITerms] {
    set root [$feed getInst]
    if {$root eq $gate || ![string match BUF* [[$root getMaster] getName]]} {
      continue
    }
    set output [$root findITerm Y]
    set net [$output getNet]
    lassign [$output getAvgXY] found root_x root_y
    foreach bank $banks {
      set far {}
      foreach term [$net getITerms] {
        if {$term eq $output || ![string match BUF* [[[$term getInst] getMaster] getName]]} {
          continue
        }
        lassign [$term getAvgXY] found x y
        set across [expr {($root_x < [$bank xMin] && $x > [$bank xMax]) || ($root_x > [$bank xMax] && $x < [$bank xMin])}]
        set beside [expr {$root_y > [$bank yMin] && $root_y < [$bank yMax] && $y > [$bank yMin] && $y < [$bank yMax]}]
        if {$across && $beside} {
          lappend far $term
        }
      }
      if {![llength $far]} {
        continue
      }
      set xs {}
      set ys {}
      foreach term $far {
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set buffer [odb::dbInst_create $block [$root getMaster] clock_split_$split]
      set box [$buffer getBBox]
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block clock_split_net_$split]
      $branch setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $branch setNonDefaultRule [$net getNonDefaultRule]
      }
      [$buffer findITerm A] connect $gated
      $gated setNonDefaultRule NULL
      [$buffer findITerm Y] connect $branch
      foreach term $far {
        $term disconnect
        $term connect $branch
      }
      puts [format "FLOW clock root %s split: %d of its leaves beyond a bank take clock_split_%d" \
        [$root getName] [llength $far] $split]
      incr split
    }
  }
}
puts "FLOW clock roots split at a bank: $split"
detailed_placement
estimate_parasitics -placement

# Feed the latest gated branches from the root
# A gate whose flops end more than 25 ps after the median of the tree's
# leaves skips the buffer in front of it. This is the FP64 adder's gate,
# whose 510 flops take three levels under it.
step late_gates
set leaves [clock_leaves $setup_corner]
set middle [median [lmap leaf $leaves {lindex $leaf 1}]]
set branch_latest [dict create]
foreach leaf $leaves {
  lassign $leaf inst time
  set branch [clock_branch [[$inst findITerm Y] getNet]]
  if {![dict exists $branch_latest $branch] || $time > [dict get $branch_latest $branch]} {
    dict set branch_latest $branch $time
  }
}
dict for {branch time} $branch_latest {
  if {$branch eq "port" || $time < $middle + 25} {
    continue
  }
  set clock_pin [[$block findInst $branch] findITerm CLK]
  set root_net [[[[[$clock_pin getNet] getFirstOutput] getInst] findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $root_net
  puts [format "FLOW clock gate %s fed from the root, its flops at up to %.1f ps against %.1f" $branch $time $middle]
}
puts "FLOW clock buffers without loads removed: [remove_idle_clock_buffers]"
estimate_parasitics -placement

# Balance the leaves of the tree
# Every buffer that clocks flops is brought within 8 ps of the median
# arrival of all such buffers at SS. The ungated part, three levels under
# its own root, would otherwise clock its flops up to 40 ps before the
# gated ones that they feed.
step balance
balance_clock_leaves $setup_corner 8

# Clock the banks ahead of their registers
# Their inputs need about 50 ps of hold at every corner, so they take the
# clock 60 ps before the registers at the fast corner, where hold is
# shortest. Each macro takes a buffer of its own beside its clock pin,
# driven from an ungated net of the register tree, and 15 ps is allowed
# for that buffer at the fast corner. The paths into the banks can spare
# that time.
step sram_attach
attach_sram_clocks $sram_clocks 60 $hold_corner BUFx4f_ASAP7_75t_L 15

# Legalise the tree
step detailed_place
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which only
# exists now.
step constraints
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
check_constraints

# Repair setup, then hold at every corner
# Hold repair may not take setup slack, so that its delay cells stay off the
# long paths.
step repair_setup
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
step repair_hold
repair_timing -hold -hold_margin 5
step detailed_place
detailed_placement
check_placement -verbose
connect_supplies
check_supply_pins

# Save
step save
save_stage cts
estimate_parasitics -placement
stage_reports cts
report_sram_clock_lead $build/reports/cts/sram_clock_lead.rpt
step done
