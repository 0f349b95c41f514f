# Flow setup

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build

# Fail the stage
proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Time and memory of a step
proc step {name} {
  set now [clock milliseconds]
  if {[info exists ::step_start]} {
    set seconds [expr {($now - $::step_start) / 1000.0}]
    puts [format "FLOW step %-24s %8.1f s  %6.0f MB" $::step_name $seconds [resident_mb]]
  }
  set ::step_name $name
  set ::step_start $now
}

proc resident_mb {} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  if {[regexp {VmHWM:\s+(\d+)} $text -> kb]} {
    return [expr {$kb / 1024.0}]
  }
  return 0
}

# Vt flavours and corners
set vt_flavours {R L SL}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
} else {
  set corners {SS FF TT}
}
set setup_corner SS
set hold_corner FF

# Decompress Liberty into the build tree
set liberty_dir build/liberty
file mkdir $liberty_dir
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
proc liberty_file {group vt corner} {
  set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $::liberty_dates $group].lib
  if {[file exists $::platform/lib/NLDM/$name]} {
    return $::platform/lib/NLDM/$name
  }
  set target $::liberty_dir/$name
  if {![file exists $target]} {
    set partial $target.[pid]
    exec gunzip -c $::platform/lib/NLDM/$name.gz > $partial
    file rename -force $partial $target
  }
  return $target
}

# Macros of the kit in this project
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# Hardened partitions of this level, read from their own builds
set partitions {}
if {$level eq "rau"} {
  set partitions {rau_seq rau_lane}
}

# Read LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
foreach partition $partitions {
  read_lef build/$partition/$partition.lef
}

# Name a macro's typical view after the corner
# OpenSTA keeps one library of a name, so each corner reads a copy of its own.
proc macro_liberty {master corner} {
  set target $::liberty_dir/${master}_$corner.lib
  if {![file exists $target]} {
    set source [open $::platform/lib/NLDM/$master.lib]
    set text [read $source]
    close $source
    regsub {library\s*\(\s*(\w+)\s*\)} $text "library(\\1_$corner)" text
    set partial $target.[pid]
    set copy [open $partial w]
    puts -nonewline $copy $text
    close $copy
    file rename -force $partial $target
  }
  return $target
}

# Read Liberty for each corner
suppress_message STA 1212
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [liberty_file $group $vt $corner]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner [macro_liberty $master $corner]
  }
  foreach partition $partitions {
    read_liberty -corner $corner build/$partition/${partition}_$corner.lib
  }
}

# Read the SDC and refuse names that match nothing
proc read_constraints {} {
  set file constraints/$::level.sdc
  tee -variable log "read_sdc $file"
  set unmatched [regexp -all -line {^.*(not found|no .* match|matched no).*$} $log]
  if {$unmatched} {
    flow_error "$unmatched constraint(s) in $file match nothing"
  }

  # Drop setup from scan_en while repairing
  # The flow times the functional period only, and the SDC leaves scan_en
  # free there, so that paths from it get hold repair. Its setup applies
  # only in shift, which sign-off times at 10 ns with its 40% budget;
  # repaired at the functional period it would spend SLVT cells on the
  # clock gates' SE pins. Timing views keep it.
  if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# Parasitics by layer, and cells the repairs must not pick
proc set_repair_defaults {} {
  source $::platform/setRC.tcl
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
  # Free the delay cells for hold repair, which the *xp* pattern bars.
  unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
}

# Read the netlist of this level
proc load_netlist {} {
  read_verilog $::build/synth/$::level.v
  link_design $::level
  set_repair_defaults
  set ::clock_tree_built 0
  read_constraints
}

# Read the database of an earlier stage
proc load_stage {stage} {
  read_db $::build/$stage.odb
  set_repair_defaults
  if {$stage in {floorplan}} {
    set ::clock_tree_built 0
  } else {
    estimate_parasitics -placement
    set ::clock_tree_built [expr {$stage ni {place}}]
  }
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Tie every supply pin to its net, new cells included
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_sdc -no_timestamp $::build/$stage.sdc
}
