# Kit files and library choices shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Vt flavours
# RVT comes first: it gives the flops, clock buffers, tie cells and fill. LVT and
# SLVT are open to the mapper and to repair, with SLVT held to 35% of the cells.
set vt_flavours {R L SL}
set primary_vt [lindex $vt_flavours 0]

proc vt_libs {vt corner} {
  global lib_dir
  set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
  list \
    $lib_dir/asap7sc7p5t_AO_${vt_name}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt_name}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${corner}_nldm_211120.lib.gz
}

set sc_lefs {}
set slow_libs {}
foreach vt $vt_flavours {
  lappend sc_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend slow_libs {*}[vt_libs $vt SS]
}
set slow_seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# SRAM macros
# The kit has a typical view of each SRAM only. Its SS and FF views are that
# view scaled by the spread of the kit's own cells (scripts/sram_views.py,
# make sram-views), so they are estimates.
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_64x28}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
}
set sram_view_dir [file join [file dirname [file dirname [file normalize [info script]]]] build sram_views]

proc sram_libs {corner} {
  global sram_masters lib_dir sram_view_dir
  set libs {}
  foreach master $sram_masters {
    if {$corner eq "TT"} {
      lappend libs $lib_dir/$master.lib
    } else {
      lappend libs $sram_view_dir/${master}_$corner.lib
    }
  }
  return $libs
}

# Cells kept out of mapping and repair
# DFFHQx4 is the only flop with a Q output and has no scan twin, so it is barred
# and every flop maps to DFFHQNx1 to DFFHQNx3, which swap one for one with SDFHx1
# to SDFHx3. The small xp and x1p cells are barred as in the kit's own setup.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt
set clock_gate_cell ICGx1_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set site_name asap7sc7p5t

# Die plan
# Both levels size themselves from these: the top is a 4:3 rectangle of two
# rows of four slices with a strip for the port registers along the south
# edge, a crossbar band between the rows, a margin to the north and at each
# side, and a channel between neighbouring slices.
set die_aspect [expr {4.0 / 3.0}]
set south_strip 10.0
set crossbar_band 65.0
set north_margin 10.0
set side_margin 6.0
set slice_channel 12.0

# Placement grid
# Block origins keep a grid that holds the site and the M3 and M5 tracks, so
# that a slice's pins lie on the top's tracks. SRAM origins keep a multiple of
# the row height and the M4 pitch, so that their M4 pins lie on tracks.
set row_height 0.270
set site_width 0.054
set block_x_grid 0.432
set block_y_grid 0.540
set macro_y_grid 2.160
