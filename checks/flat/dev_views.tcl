# Netlist and estimated SPEF of one placed level, to exercise the flat checks before routing

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/config.tcl
set level $::env(LEVEL)
set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)
file mkdir $out_dir

# Kit and slice abstract
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $sc_lefs $sram_lefs] {
  read_lef $lef
}
if {$level eq "fbc_top"} {
  read_lef $::env(SLICE_LEF)
}
foreach lib [concat $slow_libs [sram_libs SS]] {
  read_liberty $lib
}
read_db $database

# Clock tree
# The placed databases have no tree, so an unrepaired stock tree stands in
# for one, to give the propagated clocks something to measure.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  read_sdc $root/constraints/$level/func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30
}

# Views
# Placement estimates stand in for extraction until the routed level exists.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/$level.spef
write_verilog $out_dir/$level.v
puts "wrote $out_dir/$level.v and $out_dir/$level.spef from $database"
