# Flat session: both levels linked, every slice copy annotated, top constraints read

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/config.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

set results {}
proc result {status name detail} {
  global results
  set line [format "%-4s %-36s %s" $status $name $detail]
  lappend results $line
  puts $line
}

proc write_results {} {
  global results report_dir
  set handle [open $report_dir/results.txt w]
  puts $handle [join $results "\n"]
  close $handle
}

# A missing input or an unlinked design ends the session as a failure.
proc stop {name detail} {
  result FAIL $name $detail
  write_results
  exit 1
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}

proc elapsed {step} {
  puts [format "%s after %d s" $step [expr {[clock seconds] - $::start_time}]]
}
set start_time [clock seconds]

proc ps {value} {
  format %.1f $value
}

# Inputs
set inputs [dict create \
  "top netlist" $::env(TOP_NETLIST) "slice netlist" $::env(SLICE_NETLIST) \
  "top SPEF" $::env(TOP_SPEF) "slice SPEF" $::env(SLICE_SPEF) "top SDC" $::env(SDC)]
set libraries {}
foreach vt $vt_flavours {
  lappend libraries {*}[vt_libs $vt $corner]
}
lappend libraries {*}[sram_libs $corner]
foreach library $libraries {
  dict set inputs "Liberty [file tail $library]" $library
}
dict for {what path} $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$mode $corner inputs" "no $what at $path"
  }
}
result PASS "$mode $corner inputs" "[llength $libraries] Liberty files, both netlists, both SPEF, [file tail $::env(SDC)]"

# Libraries
foreach library $libraries {
  if {[catch {captured { read_liberty $library }} message]} {
    stop "$mode $corner inputs" "[file tail $library] unreadable: [lindex [split $message "\n"] 0]"
  }
}

# Netlists
if {[catch {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  set link_text [captured { link_design fbc_top }]
} message]} {
  stop "$mode $corner link" [lindex [split $message "\n"] 0]
}
set handle [open $report_dir/link.txt w]
puts $handle $link_text
close $handle

# Every slice copy must be the slice netlist, not a black box.
set problems {}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq ""} {
    lappend problems "$slice missing"
  } elseif {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "fbc_slice"} {
    lappend problems "$slice is a black box of [get_property $cell ref_name]"
  } elseif {[llength [get_cells $slice/*]] == 0} {
    lappend problems "$slice is empty"
  }
}

# Physical-only cells have no Liberty and no connection. Any other cell
# without a Liberty model is a black box and stops the run.
set physical {TAPCELL_* FILLER* FILLERxp5* DECAP*}
set physical_count 0
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_full_name $cell] in $slices} continue
  incr leaf_count
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  set matched 0
  foreach pattern $physical {
    if {[string match $pattern $master]} { set matched 1 }
  }
  if {$matched && [llength [get_nets -quiet -of_objects $cell]] == 0} {
    incr physical_count
  } else {
    lappend problems "[get_full_name $cell] ($master) has no Liberty model"
  }
}
if {$problems ne ""} {
  stop "$mode $corner link" "[llength $problems] unlinked: [join [lrange $problems 0 4] {; }]"
}
result PASS "$mode $corner link" \
  "8 slice copies linked as netlists, $leaf_count leaf cells, $physical_count of them physical-only"

# Parasitics
# The top goes first: each slice SPEF then extends the top's network of every
# net that crosses the slice edge, where reading the top last would replace it.
if {[catch {
  set spef_text [captured { read_spef $::env(TOP_SPEF) }]
  foreach slice $slices {
    append spef_text [captured { read_spef -path $slice $::env(SLICE_SPEF) }]
  }
} message]} {
  stop "$mode $corner parasitics" [lindex [split $message "\n"] 0]
}
set spef_warnings [lsearch -all -inline -regexp [split $spef_text "\n"] {^Warning}]
set handle [open $report_dir/spef_warnings.txt w]
puts $handle [join $spef_warnings "\n"]
close $handle
if {$spef_warnings ne ""} {
  stop "$mode $corner parasitics" "[llength $spef_warnings] SPEF warnings, for example [lindex $spef_warnings 0]"
}

elapsed "parasitics"

# Annotation
# A driver with no load (an unused address bit, an open SRAM output) has no
# net in the SPEF and is only listed. Every driver with a load must be
# annotated, and every one of its loads reached.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
set handle [open $report_dir/annotation.txt w]
puts $handle $annotation
close $handle
set section ""
set unloaded 0
set missing {}
set partial {}
set counts 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
    set section [expr {$part eq "" ? "unannotated" : "partial"}]
    incr counts
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set loads [get_fanout -from $pin -flat -pin_levels 1]
  if {[llength $loads] <= 1} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {$counts != 2} {
  stop "$mode $corner annotation" "report_parasitic_annotation gave no counts"
}
# Timing with a net left to the wire-load default means nothing, so the
# session stops there.
set annotation_text "[llength $missing] loaded drivers unannotated, [llength $partial] partially annotated, $unloaded without load"
if {$missing ne "" || $partial ne ""} {
  stop "$mode $corner annotation" "$annotation_text, for example [lindex [concat $missing $partial] 0]"
}
result PASS "$mode $corner annotation" $annotation_text

# Constraints
# Derates on a slice instance as a whole are left out: they stand for the
# slice's single timing view at the top, and flat, the slice's own cells are
# timed from their Liberty at this corner. OpenSTA applies an instance derate
# only to the leaf cell that owns a pin, so on a hierarchical instance the
# command would do nothing in any case.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
set dropped_derates 0
rename ::set_timing_derate ::flat_set_timing_derate
proc ::set_timing_derate {args} {
  set objects [lindex $args end]
  if {[string is double -strict $objects]} {
    return [::flat_set_timing_derate {*}$args]
  }
  set kept {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Instance" && [get_property $object is_hierarchical]} {
      incr ::dropped_derates
    } else {
      lappend kept $object
    }
  }
  if {$kept ne ""} {
    ::flat_set_timing_derate {*}[lrange $args 0 end-1] $kept
  }
}
if {[catch {set sdc_text [captured { read_sdc $::env(SDC) }]} message]} {
  stop "$mode $corner constraints" [lindex [split $message "\n"] 0]
}
rename ::set_timing_derate {}
rename ::flat_set_timing_derate ::set_timing_derate
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The slice constraints are not read here, so the SRAMs' derate on their
# scaled views is set again, as the slice sets it.
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

set not_found [lsearch -all -inline -regexp [split $sdc_text "\n"] {not found}]
set handle [open $report_dir/sdc.txt w]
puts $handle "Read $::env(SDC), clocks $::env(CLOCKS)"
puts $handle "Slice instance derates left out: $dropped_derates"
puts $handle $sdc_text
close $handle
if {$not_found ne ""} {
  result FAIL "$mode $corner constraints" "[llength $not_found] objects not found, for example [lindex $not_found 0]"
} else {
  result PASS "$mode $corner constraints" \
    "[file tail $::env(SDC)], clocks $::env(CLOCKS), $dropped_derates slice instance derates left out, SRAM derate 10%"
}

elapsed "constraints"

# Instance groups for path queries
set top_cells {}
foreach cell [get_cells *] {
  if {[get_full_name $cell] ni $slices} {
    lappend top_cells $cell
  }
}
set slice_cells {}
foreach slice $slices {
  dict set slice_cells $slice [get_cells $slice/*]
}
