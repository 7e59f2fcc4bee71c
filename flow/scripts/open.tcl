# Session setup shared by the OpenROAD stages

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set constraints_dir [file join [file dirname $flow_dir] constraints]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source $flow_dir/config.tcl
source $flow_dir/$level/settings.tcl

set_thread_count $::env(THREADS)
file mkdir $out_dir/reports

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

# Technology and cells
# A session reads one corner, or several for repair, each with its own
# Liberty, the SRAMs' scaled views among them.
proc read_kit {{corners SS}} {
  global tech_lef sc_lefs sram_lefs block_views platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $sc_lefs $sram_lefs] {
    read_lef $lef
  }
  foreach {lef lib} $block_views {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc corner_libs {corner} {
  global vt_flavours block_views
  set libs {}
  foreach vt $vt_flavours {
    lappend libs {*}[vt_libs $vt $corner]
  }
  foreach lib [sram_libs $corner] {
    if {![file exists $lib]} {
      stage_error "no $corner view of an SRAM at $lib (make sram-views)"
    }
    lappend libs $lib
  }
  foreach {lef lib} $block_views {
    if {$lib eq ""} continue
    set lib [string map [list CORNER $corner] $lib]
    if {![file exists $lib]} {
      stage_error "no $corner timing view at $lib"
    }
    lappend libs $lib
  }
  return $libs
}

# Checkpoints are written under a temporary name and renamed, so that a
# stage that stops half way leaves no file that make would take as done.
proc write_checkpoint {path} {
  write_db $path.tmp
  file rename -force $path.tmp $path
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
