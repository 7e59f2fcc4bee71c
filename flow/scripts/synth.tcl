# Synthesis of one level to ASAP7 cells at the slow corner
yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source $flow_dir/config.tcl
source $flow_dir/$level/settings.tcl

file mkdir $out_dir/reports

# Libraries as black boxes
# The SRAMs' pins and area are the same in every view, so the kit's own one serves.
foreach lib [concat $slow_libs [sram_libs TT]] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# RTL
set slang_args [list --top $level --keep-hierarchy --ignore-assertions]
foreach module $synth_black_boxes {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(PARAMS)]} {
  foreach param $::env(PARAMS) {
    lappend slang_args -G $param
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Kit cells that the RTL places by name are marked before mapping adds more.
setattr -set kit_instance 1 "*/t:*_ASAP7_75t_*"

# Registers marked no_clock_gate in the RTL pass the mark to their flops.
setattr -set no_clock_gate 1 a:no_clock_gate %ci1 c:* %i

# Units kept apart for counting and mapping
# read_slang names each elaborated copy after its instance, for example
# fbc_axi_wr$fbc_top.u_axi0, so every copy of a unit is kept.
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach module $synth_keep_modules {
  set copies [lsearch -all -inline -regexp $modules "^[string map {$ \\$} $module](\\$.*)?\$"]
  if {$copies eq ""} {
    error "no unit $module to keep"
  }
  foreach copy $copies {
    setattr -mod -set keep_hierarchy 1 $copy
  }
}

# Register arrays
# Arrays become plain registers before generic synthesis, so that no word is
# merged into a wider one and every flop keeps its element's index.
yosys proc
memory_collect
memory_map
opt_clean

# Generic synthesis
# State machines keep their RTL encoding, so that each state bit is a
# register of the RTL.
synth -top $level -flatten -nofsm -run :fine
synth -top $level -flatten -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flop names
# Each register bit gets a wire of its own, and its flop takes that wire's
# name, so that reports and the equivalence checks read in RTL terms.
splitnets
yosys rename -wire -suffix _reg "*/t:\$_*DFF*"

# Clock gates
# The gates take their test enable from scan_en in the floorplan stage, where
# the flops become scan flops, so SE is tied low here.
# Port registers whose enable holds a ready pin keep it as a multiplexer,
# because a gate's clock comes ahead of the registers' and its enable would
# need the pin early in the cycle.
dffunmap -ce-only a:no_clock_gate
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping
# ABC maps for delay against the clock period, with the adders left to the
# Kogge-Stone carry map above rather than to the kit's full-adder cells.
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib $abc_libs {
  lappend liberty_args -liberty $lib
}
abc -script $flow_dir/scripts/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# Reports
tee -o $out_dir/reports/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $slow_libs [sram_libs TT]] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat -top $level {*}$stat_args

# Cell count per module
# Cells are standard cells only: macros and instances of kept units are
# counted apart, and the level's total adds every unit once per instance.
package require json
set cell_lib_args {}
foreach lib $slow_libs {
  lappend cell_lib_args -liberty $lib
}
set stat_text [tee -q -s result.string stat -json -top $level {*}$cell_lib_args]
set stat_json [string range $stat_text [string first "\n\{" $stat_text] end]
set handle [open $out_dir/reports/synth_stat.json w]
puts $handle $stat_json
close $handle
set stat [json::json2dict $stat_json]
set handle [open $out_dir/reports/synth_cells.txt w]
puts $handle [format "%-40s %6s %8s %7s %6s %10s" module copies cells flops gates area_um2]
set total_cells 0
set vt_cells [dict create R 0 L 0 SL 0]
dict for {module data} [dict get $stat modules] {
  set name [string trimleft $module "\\"]
  set label [regsub {^([^$]+)\$[^.]*\.(.*)$} $name {\1 (\2)}]
  set copies [expr {$name eq $level ? 1 : 0}]
  dict for {parent parent_data} [dict get $stat modules] {
    dict for {type count} [dict get $parent_data num_cells_by_type] {
      if {[string trimleft $type "\\"] eq $name} { incr copies $count }
    }
  }
  set cells 0
  set flops 0
  set gates 0
  dict for {type count} [dict get $data num_cells_by_type] {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $type -> vt]} continue
    incr cells $count
    dict incr vt_cells $vt [expr {$count * $copies}]
    if {[string match DFF* $type]} { incr flops $count }
    if {[string match ICG* $type]} { incr gates $count }
  }
  set area [dict get $data area]
  dict for {type count} [dict get $data num_cells_by_type] {
    set child "\\$type"
    if {[dict exists $stat modules $child]} {
      set area [expr {$area - $count * [dict get $stat modules $child area]}]
    }
  }
  incr total_cells [expr {$cells * $copies}]
  puts $handle [format "%-40s %6d %8d %7d %6d %10.1f" $label $copies $cells $flops $gates $area]
}
puts $handle ""
puts $handle "Standard cells in $level: $total_cells"
foreach vt $vt_flavours {
  puts $handle [format "  %-5s %6d  %5.1f%%" ${vt}VT [dict get $vt_cells $vt] \
    [expr {100.0 * [dict get $vt_cells $vt] / max(1, $total_cells)}]]
}
close $handle

# Flat netlist
# Units are mapped apart but written flat, so that every name in the netlist
# reads as in the RTL with dots between levels (u_clock_div.u_div_buf).
setattr -mod -unset keep_hierarchy
flatten
opt_clean

# Black boxes are written without parameters, which the netlist reader of
# OpenROAD does not take. The level leaves them at their defaults.
foreach module $synth_black_boxes {
  set dump [tee -q -s result.string dump "$level/t:$module"]
  foreach parameter [lsort -unique [regexp -all -inline {parameter \\(\w+)} $dump]] {
    if {[string match "parameter*" $parameter]} continue
    setparam -unset $parameter "$level/t:$module"
  }
}

# Kit cells that the RTL places by name are listed, so that placement leaves
# them as written: a generated clock is defined on one of them.
set kept [tee -q -s result.string select -list "$level/a:kit_instance"]
set handle [open $out_dir/1_synth.kept w]
foreach cell [split [string trim $kept] "\n"] {
  puts $handle [string range $cell [string length $level/] end]
}
close $handle

write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
