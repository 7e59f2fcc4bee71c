# Slice partition settings, by stage

# Synthesis
set clock_period_ps 943
set synth_black_boxes {}
set synth_keep_modules {
  fbc_slice_link_rx fbc_slice_reader fbc_quadtree fbc_offset_sum fbc_packer
  fbc_hdr_cache fbc_slice_link_tx
}
set clock_gate_min_flops 8
set abc_load_ff 3.9
set abc_libs [concat [vt_libs R SS] [vt_libs L SS]]

# Floorplan
set utilization 0.54
# The outline was frozen with the RTL at 118.368 x 153.360 um, the size that
# the netlist of the freeze gave at 54%. Sized from each new netlist instead,
# the slice grew to 153.900 um when synthesis began to keep register names
# (run slice_route_5), and the top with it.
set frozen_outline {118.368 153.360}
set core_margin 1.08
set tap_distance 25
set macro_halo 2.16

# Logic strip between the link edge and the SRAMs beside it, for the port
# registers of about 700 pins. At 8.1 um, global routing overflowed along it
# above the staging SRAM once repair had added its buffers.
set link_strip 10.8

# SRAM orientation: every pin edge faces the logic
set macro_orientation {
  fakeram7_64x256 MY
  fakeram7_64x28 R0
  fakeram_256x128 R0
}

# Link edge pins, west to east, with clk alone at the middle
set pin_layers {M3 M5}
set pins_west {
  ctrl_slice ctrl_body_base ctrl_hdr_base ctrl_flush ctrl_flush_busy ctrl_idle
  link_in_credit link_in_valid link_in_last link_in_addr link_in_data
}
set pins_east {
  rst_n test_mode scan_en scan_in scan_out
  lookup_req_valid lookup_req_addr lookup_rsp_valid lookup_rsp_hit lookup_rsp_pending lookup_rsp_data
  link_out_credit link_out_resp link_out_valid link_out_last link_out_strb link_out_addr link_out_data
}
set block_views {}

# Power grid
# The M6 straps are the slice's supply pins. VDD and VSS alternate at half the
# pitch, centred so that the straps are symmetric about the horizontal centre
# line, and the top's M8 straps keep the same pitch.
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.3
set m6_strap_width 0.288

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set cell_padding 1

# Clock tree
# Repair sees the slow corner for setup and both for hold. Clock wires are
# estimated on M5, and the tree is built of RVT buffers.
set repair_corners {SS FF}
set clock_estimate_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Leaf clusters of 12 registers within 20 um keep every clock pin's edge
# inside the constraints' 75 ps at SS; clusters of 20 within 30 um left six
# pins at up to 79.7 ps (run slice_route_1).
set cts_cluster_size 12
set cts_cluster_diameter 20
# The tree builder buffers to the Liberty's slew limit: the inputs of the
# large gated trees' level-4 buffers came to 93.8 ps at SS routed and
# extracted, against the constraints' clock-path limit of 75 ps (run
# slice_route_9). Clock nets with a load pin over 66 ps at SS on estimated
# wires are split behind new buffers where a load lies more than 8 um from
# the driver.
set clock_split_target 66
set clock_split_reach 8
set clock_split_passes 4
# Hold keeps 15 ps at repair: the routed slice kept 0.1 ps of a 10 ps margin
# at FF (run slice_route_1), and flat timing reads a block up to 6 ps worse.
# A margin of 20 ps took 3,497 hold buffers at the clock tree, against 2,492.
set hold_margin 15
set hold_buffer_percent 30
# Groups behind one clock gate or leaf buffer are delayed to within 10 ps of
# the latest group, with BUFx2 taken at 25 ps a stage.
set balance_tolerance 10
set balance_unit_delay 25
set balance_buffer BUFx2_ASAP7_75t_R
# Balancing in four plain passes overshot: a register hung on a trunk net
# made the trunk buffer a group head, and its chain delayed every leaf below
# it, so that leaves at 490 ps ended at 558 to 572 ps. The port registers'
# chain head u_reader.phase[0]_reg sat on such a leaf and came 52 ps after
# the port registers' mean at SS, against a limit of 47 ps (run
# slice_route_4). Trunk registers are now delayed at their own clock pins,
# and a head takes no more than the groups below it need.
set balance_passes 6
set balance_options {split 1 nested 1 trunk 1}
# Port registers, the chains' first and last among them, that still stand
# more than 20 ps from their mean join a leaf near it within 30 um.
set port_skew_tolerance 20
set port_gather_reach 30
# Hold buffers crowd the inputs beside the pins. From the clock tree on,
# cells keep no padding, and legalizing may move a cell further than the
# placer's default of 500 sites and 100 rows.
set repair_padding 0
set max_displacement {2000 400}

# Routing
# Global routing keeps a quarter of each layer's tracks free for the detailed
# router. Decap, and filler where no decap fits, fill the gaps before detailed
# routing.
set layer_adjustment 0.25
# Repair after global routing aims past the limits: extraction of the routed
# wires read setup 27 ps worse and 48 slews over 320 ps where global routing
# read none (run slice_route_1).
set route_setup_margin 30
set route_slew_margin 20
# Hold is repaired here to 20 ps. The extracted layout read scan hops into
# u_link_rx up to 15 ps worse than global routing did (-0.2 ps at FF against
# 14.1 ps, run slice_route_4), and flat timing reads hold inside the block
# 4 to 6 ps worse. At 25 ps the repair took 4,021 buffers, and global routing
# then overflowed along the link inputs (GRT-0232, run slice_route_5).
set route_hold_margin 20
set route_iterations 64
# Each Vt flavour has its own implant, so every flavour's cells are offered.
set decap_cells {}
set fill_cells {}
foreach vt $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Final reports
set report_corners {SS TT FF}
set physical_cells {FILLER* DECAP* TAPCELL*}

# Floorplan check
set utilization_tolerance 1.0
set placed_utilization_limit 62.0
