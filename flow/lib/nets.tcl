# High-fanout nets

# Split a list of {term x y} into groups of at most size, by halving the
# longer side each time
proc split_by_place {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

# Build a balanced buffer tree under a placed net
# The resizer buffers a net of thousands of loads as a chain along its
# Steiner tree, which puts 30 buffers between scan_en and the far flops.
# Grouping the loads by place and buffering each group gives a tree of two
# or three levels instead.
proc build_fanout_tree {net_name master_name fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      if {!$found} {
        lassign [[$term getInst] getLocation] x y
      }
      lappend loads [list $term $x $y]
    }
  }
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set next {}
    foreach group [split_by_place $loads $fanout] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set buffer [odb::dbInst_create $block $master ${net_name}_tree_${level}_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${net_name}_branch_${level}_$count]
      foreach load $group {
        set term [lindex $load 0]
        $term disconnect
        $term connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set loads $next
    incr level
  }
  puts "FLOW fanout tree on $net_name: $count buffers in $level levels"
}
