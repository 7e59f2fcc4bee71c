# Stage sessions of one corner each
#
# With several corners in one session, a divided clock takes the slow
# corner's latency up to its divider at every corner, so that hold at the fast
# corner reads misses that one corner alone does not have ('signoff help
# closing', asap7 notes). A level that sets corners_apart repairs and reports
# hold so, each corner in a child session of its own
# (flow/scripts/corner_session.tcl), which reads the database and the corner
# from the environment.

# The technology and cells with one named corner, so that reports carry the
# corner's name
proc read_kit_corner {corner} {
  global tech_lef sc_lefs sram_lefs block_views platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $sc_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach {lef lib} $block_views {
    read_lef $lef
  }
  define_corners $corner
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

proc run_corner_session {corner in_db out_db stage {mode func}} {
  global flow_dir
  set ::env(SESSION_CORNER) $corner
  set ::env(SESSION_IN) $in_db
  set ::env(SESSION_OUT) $out_db
  set ::env(SESSION_STAGE) $stage
  set ::env(SESSION_MODE) $mode
  set name ${stage}_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
  set log $::env(OUT_DIR)/logs/$name[expr {$out_db eq "" ? "" : "_repair"}].log
  file mkdir [file dirname $log]
  puts "$stage at $corner in $mode in a session of its own: log in $log"
  if {[catch {exec openroad -no_init -exit $flow_dir/scripts/corner_session.tcl > $log 2>@1} message]} {
    stage_error "$stage session at $corner in $mode failed: [lindex [split $message \n] end]"
  }
}

# Group arrivals at one corner (flow/scripts/clock_groups.tcl)
proc run_group_session {corner in_db} {
  global flow_dir
  set ::env(SESSION_CORNER) $corner
  set ::env(SESSION_IN) $in_db
  set log $::env(OUT_DIR)/logs/clock_groups_$corner.log
  puts "clock groups at $corner in a session of its own: log in $log"
  if {[catch {exec openroad -no_init -exit $flow_dir/scripts/clock_groups.tcl > $log 2>@1} message]} {
    stage_error "clock group session at $corner failed: [lindex [split $message \n] end]"
  }
}
