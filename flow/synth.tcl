# Synthesis of one level

yosys -import

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_BUILD)/synth
file mkdir $out

# Slow-corner libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

# Cells kept out of mapping
# The fractional sizes follow the platform's own list. DFFHQx4 is the only flop
# with Q, and it has no scan twin, so flops come out as DFFHQN and are swapped
# for SDFH after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
read_liberty -lib {*}$cell_libs {*}$macro_libs

# Read the RTL
# Hardened partitions stay black boxes, instantiated by name.
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set slang_args [list --top $level]
if {[info exists ::env(SYNTH_SLANG_ARGS)]} {
  lappend slang_args {*}$::env(SYNTH_SLANG_ARGS)
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $level

# Drop the partitions' parameters
# Each block is hardened with its defaults, and a hard macro in a gate
# netlist takes no parameters.
foreach module $blackboxes {
  set text [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Coarse synthesis
set prefix_adder $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $level -run :fine -extra-map $prefix_adder
synth -top $level -run fine: -noabc -extra-map $prefix_adder

# Name flops after their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for the clock period
# The delay target is set well under the 1176 ps period on purpose. ABC's
# structure hardly moves with it, but its sizing does: 700 ps left a lane's
# worst path with about 240 ps for wires, the clock tree and scan at zero
# wire load, for 0.2% more area than a target of 1000 ps.
set abc_target 700
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc {*}$abc_libs {*}$dont_use_args -constr $constraints -D $abc_target \
  -script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D};stime -c"

# Flatten the modules kept for placement
# Their cells get public names first, so that the flattened names begin
# with the instance path, which placement reads.
if {[llength [tee -q -s result.string select -list A:keep_hierarchy]]} {
  yosys rename -enumerate -pattern cell_% A:keep_hierarchy t:* %i
  setattr -mod -unset keep_hierarchy A:keep_hierarchy
  flatten
}

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/$level.v
tee -q -o $out/stat.rpt stat {*}[concat {*}[lmap lib [concat $cell_libs $macro_libs] {list -liberty $lib}]]

# Count cells by kind
proc count {pattern} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$pattern] -> number
  return $number
}
set macros [count "t:fake*"]
set blocks 0
foreach module $blackboxes {
  incr blocks [count "t:$module"]
}
set cells [expr {[count "t:*"] - $macros - $blocks}]
set logic [expr {$cells - [count "t:BUF* t:TIE*"]}]
set flops [count "t:DFF* t:SDF*"]
set report [open $out/cells.rpt w]
puts $report [format "%-10s %8d" cells $cells]
puts $report [format "%-10s %8d" logic $logic]
puts $report [format "%-10s %8d" flops $flops]
puts $report [format "%-10s %8d" macros $macros]
puts $report [format "%-10s %8d" blocks $blocks]
foreach {vt suffix} {LVT L RVT R SLVT SL} {
  set number [count "t:*_ASAP7_75t_$suffix"]
  puts $report [format "%-10s %8d %6.1f%%" $vt $number [expr {100.0 * $number / max($cells, 1)}]]
}
close $report
puts [exec cat $out/cells.rpt]
