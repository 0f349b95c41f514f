# Saturating fetch-add ECO of the execute lane

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/finish.tcl
step load
set start $::env(ECO_START)
read_db $start
set_repair_defaults
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set touched {}

# Follow the edits in the global route
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Pin of a placed instance, checked against the master that the frozen
# netlist gives it
proc pin {name pin {master *}} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "no instance $name"
  }
  if {![string match $master [[$inst getMaster] getName]]} {
    flow_error "$name is [[$inst getMaster] getName], expected $master"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    flow_error "no pin $name/$pin"
  }
  return $term
}

proc pin_net {name term_name {master *}} {
  set net [[pin $name $term_name $master] getNet]
  if {$net eq "NULL"} {
    flow_error "$name/$term_name is not connected"
  }
  return $net
}

# Move a pin onto another net
proc move {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $term disconnect
  }
  $term connect $net
  lappend ::touched $net
}

# Take the next free spare of a master, wire its inputs in pin order and
# return its output net
set spare_pins {
  NAND2 {A B} NOR2 {A B} INV {A} BUF {A} OAI21 {A1 A2 B} AOI22 {A1 A2 B1 B2}
}
set used_spares {}
proc gate {label kind args} {
  set pins [dict get $::spare_pins $kind]
  if {[llength $args] != [llength $pins]} {
    flow_error "$label: $kind takes [llength $pins] inputs"
  }
  set chosen NULL
  foreach inst [$::block getInsts] {
    if {![string match "[string tolower $kind]*" [string range [$inst getName] 6 end]] ||
        ![string match spare_* [$inst getName]] || [$inst getName] in $::used_spares} {
      continue
    }
    set chosen $inst
    break
  }
  if {$chosen eq "NULL"} {
    flow_error "$label: no free $kind spare"
  }
  set name [$chosen getName]
  lappend ::used_spares $name
  $chosen setDoNotTouch 0
  foreach term_name $pins net $args {
    move [$chosen findITerm $term_name] $net
  }
  set out [odb::dbNet_create $::block eco_$label]
  move [$chosen findITerm Y] $out
  $chosen setDoNotTouch 1
  puts "FLOW spare $name ([[$chosen getMaster] getName]) drives eco_$label"
  return $out
}

# Issue stage: execute flag for every code up to 11 with pass clear
# The new flag drives the buffer in front of input_execute, so that net and
# its nine loads keep their wiring.
step issue
set issue_pass [pin_net _33836_ Y INVx1*]
set issue_code3_n [pin_net {u_issue.input_op\[140\]$_DFF_P_} QN]
set issue_code2_n [pin_net {u_issue.input_op\[139\]$_DFF_P_} QN]
set issue_high [gate issue_high NOR2 $issue_code3_n $issue_code2_n]
set issue_execute [gate issue_execute NOR2 $issue_pass $issue_high]
move [pin _34167_ A BUF*] $issue_execute

# Lookup stage: code 11 with pass clear
# The saturating add is (code3 & !code2 & !pass) & (code1 & code0), held as
# the two NANDs that the OAI21 gates below take.
step lookup
set lookup_pass_n [pin_net {lookup_op\[141\]$_DFF_P_} QN]
set lookup_code3_n [pin_net {lookup_op\[140\]$_DFF_P_} QN]
set lookup_code2 [pin_net _27233_ Y INVx1*]
set lookup_code1 [pin_net _27236_ Y INVx1*]
set lookup_code0 [pin_net _36326_ Y INVx1*]
set lookup_upper [gate lookup_upper NOR2 $lookup_code3_n $lookup_code2]
set lookup_low_n [gate lookup_low_n NAND2 $lookup_code1 $lookup_code0]
set lookup_upper_n [gate lookup_upper_n NAND2 $lookup_upper $lookup_pass_n]

# Set the fetch-add and signed flags for it
set fetch_add [pin_net _36336_ Y AND3*]
set fetch_add_n [gate fetch_add_n INV $fetch_add]
move [pin {execute_fetch_add$_DFF_P_} D] [gate fetch_add OAI21 $lookup_low_n $lookup_upper_n $fetch_add_n]
set signed [pin_net _36323_ Y AND3*]
set signed_n [gate signed_n INV $signed]
move [pin {execute_signed$_DFF_P_} D] [gate signed OAI21 $lookup_low_n $lookup_upper_n $signed_n]

# Select all ones as the replacing operand
# Each execute_replacement bit is an OA21 whose A2 input takes the
# compare-and-swap select through a buffer tree. Buffers that serve only
# those pins are moved whole onto the new select; pins on shared nets go to
# spare buffers.
set compare_swap [pin_net _27240_ Y AND3*]
set compare_swap_n [gate compare_swap_n INV $compare_swap]
set replace_select [gate replace_select OAI21 $lookup_low_n $lookup_upper_n $compare_swap_n]

set select_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  set net [[pin "execute_replacement\\\[$bit\\\]\$_DFF_P_" D] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match OA21* [[[$driver getInst] getMaster] getName]]} {
    flow_error "execute_replacement\[$bit\] is not driven by an OA21"
  }
  lappend select_pins [[$driver getInst] findITerm A2]
}

proc serves_only {net pins} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || $term in $pins} {
      continue
    }
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]] ||
        ![serves_only [[$inst findITerm Y] getNet] $pins]} {
      return 0
    }
  }
  return 1
}

proc split_tree {net pins} {
  set buffers {}
  set direct {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    if {$term in $pins} {
      lappend direct $term
      continue
    }
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {[serves_only $out $pins]} {
      lappend buffers $term
    } else {
      lassign [split_tree $out $pins] more_buffers more_direct
      lappend buffers {*}$more_buffers
      lappend direct {*}$more_direct
    }
  }
  return [list $buffers $direct]
}

lassign [split_tree $compare_swap $select_pins] select_buffers select_direct
foreach term $select_buffers {
  move $term $replace_select
}
set group 0
for {set first 0} {$first < [llength $select_direct]} {incr first 16} {
  set buffered [gate replace_select_$group BUF $replace_select]
  foreach term [lrange $select_direct $first [expr {$first + 15}]] {
    move $term $buffered
  }
  incr group
}
puts "FLOW replacing-operand select: [llength $select_buffers] buffer input(s) and [llength $select_direct] pin(s) moved"

# Execute stage: take the operand (all ones) when the sum carries out
# The adder holds the inverted carry into bit 63 as a net (_16949_ in the
# frozen netlist), so the carry out is one OAI21 from it: maj(old63, a63,
# carry63) = !((!(old63 | a63) | !carry63) & !(old63 & a63)). Gated by both
# flags, it enters take_operand behind its last NAND.
step execute
set carry_63_n [pin_net _35506_ Y OA21*]
set old_63 [pin_net _26344_ Y BUF*]
set a_63 [pin_net _26345_ Y INVx1*]
set fetch_add_n [pin_net {execute_fetch_add$_DFF_P_} QN]
set signed_n [pin_net {execute_signed$_DFF_P_} QN]
set neither_63 [gate neither_63 NOR2 $old_63 $a_63]
set both_63_n [gate both_63_n NAND2 $old_63 $a_63]
set carry_out [gate carry_out OAI21 $neither_63 $carry_63_n $both_63_n]
set saturating [gate saturating NOR2 $fetch_add_n $signed_n]
set saturate_n [gate saturate_n NAND2 $saturating $carry_out]
set take_old [pin_net _35634_ Y NAND2*]
set take_old_n [gate take_old_n INV $take_old]
move [pin {update_take$_DFF_P_} D] [gate take NAND2 $take_old_n $saturate_n]

# Count what was used
set used_masters [dict create]
foreach name $used_spares {
  dict incr used_masters [[[$block findInst $name] getMaster] getName]
}
puts "FLOW spares used: [llength $used_spares] [dict get $used_masters]"
set touched [lsort -unique [lmap net $touched {$net getName}]]
puts "FLOW nets touched: [llength $touched]"

# Route the changed nets again
step route
file mkdir $build/reports/eco
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco/congestion.rpt
route_in_detail $build/reports/eco
if {$route_violations} {
  save_stage eco_failed
  flow_error "detailed route left $route_violations violation(s)"
}
save_stage eco_route

# Time the routed change
# Extraction runs in a session of its own, because it drops the router's
# patches from the database that this session goes on to write.
step extract
set ::env(FLOW_STAGE) eco_route
exec openroad -no_init -exit -threads $::env(THREADS) flow/lib/spef.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/eco_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Mend misses by Vt swaps where asked
# A swap changes the implant under a cell, so the change is no longer
# metal-only and the sign-off configuration must stop keeping base_layers.
step swaps
if {[info exists ::env(ECO_VT_SWAPS)] && $::env(ECO_VT_SWAPS)} {
  puts "FLOW slew drivers: [speed_slow_drivers] swap(s)"
  puts "FLOW setup paths: [speed_setup_paths] swap(s)"
  puts "FLOW hold paths: [slow_hold_paths] swap(s)"
} else {
  puts "FLOW swaps: none, metal-only"
}

# Write the layout and netlist before extraction
step write
save_stage eco
file copy -force $build/eco.odb $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_abstract_lef -bloat_occupied_layers $build/$level.lef

# Time the extracted layout at every corner
step extract_final
extract_route_parasitics
stage_reports eco
report_supply_drop

# Stream the layout and write the timing views
step gds
write_gds $build/final.def $build/final.gds
step views
write_timing_views
step done
