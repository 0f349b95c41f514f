# Sequencer clock tree

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
step load
load_stage place

# Take the SRAMs off the clock
step sram_clocks
set sram_clocks [detach_sram_clocks]

# Clone the wide clock gates
# A gate of the dispatch buffer or the state pipeline drives 74 to 227 flops
# spread over up to 317 um, and the subtree under it took three or four
# levels, so its registers ended about 100 ps behind the free ones (runs C9,
# C10). Each such gate is split by place into clones of at most 24 flops
# within 30 um, on the same clock, enable and test enable, so that every
# gate drives its own flops and the tree reaches all gates at one depth.
step gate_clones
proc split_by_place {loads count limit} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $count && max($spread_x, $spread_y) <= $limit} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $count $limit] \
    [split_by_place [lrange $sorted $half end] $count $limit]]
}
set block [ord::get_db_block]
set clone_limit [ord::microns_to_dbu 30.0]
set split_gates 0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_slots.* [$inst getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach term [$gated getITerms] {
    if {[$term getInst] ne $inst} {
      lassign [$term getAvgXY] found x y
      lappend loads [list $term $x $y]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set groups [split_by_place $loads 24 $clone_limit]
  if {[llength $groups] < 2} {
    continue
  }
  incr split_gates
  foreach group [lrange $groups 1 end] {
    set name [$inst getName]_clone_$clones
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$clone findITerm GCLK] connect $net
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    $clone setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $clone setPlacementStatus PLACED
    foreach load $group {
      set term [lindex $load 0]
      $term disconnect
      $term connect $net
    }
    incr clones
  }
}
puts "FLOW clock gates cloned: $split_gates gates into $clones more"
connect_supplies
detailed_placement

# Size the clock gates
# The RTL instantiates ICGx1 in RVT. A gate keeps x1 for up to 15 flops
# within 20 um, and takes x4 for more flops (72 to 224) or a wider spread,
# such as the expected bytes of a history slot, whose eight flops the
# placer spreads over about 50 um. Every gate goes to SLVT like the tree
# buffers.
step clock_gates
set block [ord::get_db_block]
set gate_count 0
set wide_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set terms [[[$inst findITerm GCLK] getNet] getITerms]
  set xs {}
  set ys {}
  foreach term $terms {
    if {[$term getInst] ne $inst} {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  set size [expr {[llength $terms] > 16 || $span > 20 ? "x4" : "x1"}]
  $inst swapMaster [[ord::get_db] findMaster ICG${size}_ASAP7_75t_SL]
  incr gate_count
  if {$size eq "x4" && [llength $terms] <= 16} {
    incr wide_count
  }
}
puts "FLOW clock gates sized: $gate_count, $wide_count of them x4 for their spread"

# Keep the history slots' gates as placed, without a subtree
# The tree builder moves every unfixed gate to the middle of its flops and
# hangs a root and a leaf buffer under it, even for eight flops. A slot
# gate stands beside its eight flops in the held array, so it is held for
# the tree builder and drives them itself. Holding every gate this way left
# some clones of the dispatch gates with 24 flops on one wide net, and the
# latest register then came 98 ps later (runs C11).
set held_gates {}
foreach inst [$block getInsts] {
  if {[string match u_slots.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    cts::set_skip_clock_nets [[$inst findITerm GCLK] getNet]
    lappend held_gates $inst
  }
}
puts "FLOW slot clock gates held without a subtree: [llength $held_gates]"

# Build the register tree
# Clock wires are estimated as M5, on which the tree is routed, in place of
# the platform's average of all layers. By default the tree builder puts
# the clock gates on a tree of their own and delays the ungated registers'
# tree to match it. With every gate cloned down to its own flops, one tree
# for gates and registers alike took the latest register from 337 to
# 313 ps at SS and the earliest from 267 to 220 ps (runs C11). The root net of
# every subtree would take a double-spaced rule, about 600 nets here, and
# global route then stalled, dropping those rules a few at a time, so the
# tree is built without them.
step clock_tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay
set_propagated_clock [all_clocks]
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

# Split leaves that spread over more than 50 um
# The tree builder clusters a gated register's flops into leaves whatever
# their spread, and the dispatch registers stand partly in the east strip
# and partly under the control banks. One such leaf of seven flops spanned
# 82 x 40 um, and at global route parasitics it read 206.6 ps of wire delay
# and 621 ps of slew at FF, for a hold miss of 165.4 ps (runs R4). The
# loads of such a leaf are split by place into parts of at most 50 um, each
# behind a buffer of its own on the leaf net.
step split_leaves
proc split_by_span {loads limit} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || max($spread_x, $spread_y) <= $limit} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_span [lrange $sorted $half end] $limit]]
}
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set split_limit [ord::microns_to_dbu 50.0]
set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set loads {}
  set leaf 1
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set leaf [expr {$leaf && ![string match BUF* [[[$term getInst] getMaster] getName]]}]
      lassign [$term getAvgXY] found x y
      lappend loads [list $term $x $y]
    }
  }
  if {!$leaf || [llength $loads] < 2} {
    continue
  }
  set groups [split_by_span $loads $split_limit]
  if {[llength $groups] < 2} {
    continue
  }
  foreach group $groups {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set name clock_leaf_split_$split_buffers
    set buffer [odb::dbInst_create $block $split_master $name]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    set part [odb::dbNet_create $block ${name}_net]
    $part setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $part
    foreach load $group {
      set term [lindex $load 0]
      $term disconnect
      $term connect $part
    }
    incr split_buffers
  }
  incr split_leaves
}
puts "FLOW leaves split: $split_leaves, with $split_buffers buffers"
connect_supplies

# Move the tree roots beside the clock pin
# The tree builder places each root at the middle of its sinks, over 60 um
# from the pin, and the port's driver then takes about 70 ps at SS into
# that wire. From beside the pin, the roots' own BUFx12f drive it.
step clock_roots
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 1.0]}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach term [[[$block findBTerm clk] getNet] getITerms] {
  [$term getInst] setLocation $root_x $root_y
  puts "FLOW clock root [[$term getInst] getName] moved beside the pin"
}
estimate_parasitics -placement

# Clock the SRAMs ahead of their registers
# Their inputs need about 50 ps of hold at every corner, so they take the
# clock 60 ps before the registers at the fast corner, where hold is
# shortest. Each macro takes a buffer of its own beside its clock pin,
# driven from an ungated net of the register tree, and 15 ps is allowed
# for that buffer at the fast corner. The paths into the SRAMs can spare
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
step repair_setup
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
# Hold repair may not take setup slack, because with it the tree stage put
# delay cells on input-port paths that then missed setup by 78.8 ps (runs C2).
step repair_hold
repair_timing -hold -hold_margin 5

# Mend the hold misses that repair leaves
# Repair left the registers of hist_data[70] and [71] 7 ps short on a late
# leaf (run X4), although they had 167 ps of setup slack, probably because
# their input buffer also feeds paths with less. A delay cell goes in front
# of each register pin that still misses hold with 50 ps of setup to spare.
# The endpoints are collected first, because a path found before a cell is
# inserted points into freed memory afterwards (signal 11 in run X7).
set mended 0
foreach round {1 2 3} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    lappend pins [$path pin]
  }
  foreach pin $pins {
    if {[get_property $pin slack_min] >= 0 || [get_property $pin slack_max] < 50} {
      continue
    }
    incr mended
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    puts "FLOW hold mended at [get_full_name $pin]"
  }
}
puts "FLOW hold delay cells after repair: $mended"

step detailed_place
detailed_placement
check_placement -verbose
connect_supplies

# Hold SLVT to a quarter of the cells
set counts [instance_counts]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
puts [format "FLOW SLVT share %.1f%%" $slvt_share]
if {$slvt_share > 25} {
  flow_error [format "SLVT share %.1f%% is over 25%%" $slvt_share]
}
check_supply_pins

# Save
step save
save_stage cts
estimate_parasitics -placement
stage_reports cts
report_sram_clock_lead $build/reports/cts/sram_clock_lead.rpt
step done
