# Top level settings, by stage

# Cells
# Hold repair at the clock tree may take the kit's hold buffers HB1xp67 to
# HB4xp67, which the platform's *xp* pattern bars everywhere else: the top's
# port budgets give about 2,200 hold endpoints at SS, and a delay cell mends
# one with fewer cells than a chain of buffers. Synthesis, which took 808 of
# them as plain buffers when they were free, and placement keep them barred.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Synthesis
set clock_period_ps 943
set synth_black_boxes {fbc_slice}
set synth_keep_modules {
  fbc_tile_rx fbc_link_xbar fbc_axi_wr fbc_lookup_router fbc_regs fbc_reset_ctrl
}
set clock_gate_min_flops 8
set abc_load_ff 3.9
set abc_libs [concat [vt_libs R SS] [vt_libs L SS]]

# Slice views
# The routed slice's views, one timing model a corner. Before the slice is
# routed, the top can be placed with the estimate from the slice's placement
# (views_place, slow corner only).
if {[info exists ::env(SLICE_VIEWS_DIR)]} {
  set slice_views $::env(SLICE_VIEWS_DIR)
} else {
  set slice_views $::env(BUILD_DIR)/fbc_slice/views_place
}
set block_views [list $slice_views/fbc_slice.lef $slice_views/fbc_slice_CORNER.lib]
# The slices' arcs take 5% against the routed views, one a corner, and 10%
# against the placement estimate, whose slow-corner model stands for all.
if {[file tail $slice_views] eq "views_place"} {
  set extra_constraints {slice_estimate.sdc}
} else {
  set extra_constraints {slice_routed.sdc}
}

# Floorplan
set core_margin 1.08
set tap_distance 25
set macro_halo 1.08
set bottom_row {u_slice0 u_slice1 u_slice2 u_slice3}
set top_row {u_slice4 u_slice5 u_slice6 u_slice7}
set block_orientation {bottom R0 top MX}
set south_pin_layers {M3 M5}
set west_pin_layers {M4 M6}

# West edge pins, south to north across the band, with clk at its middle
set pins_west_below {scan_in scan_out scan_en test_mode rst_n cfg_rst_n}
set pins_west_above {
  cfg_clk_out cfg_awvalid cfg_awready cfg_awaddr cfg_wvalid cfg_wready cfg_wdata cfg_wstrb
  cfg_bvalid cfg_bready cfg_bresp cfg_arvalid cfg_arready cfg_araddr
  cfg_rvalid cfg_rready cfg_rdata cfg_rresp
}

# Power grid
# The M8 pitch is the slice's M6 strap pitch, and the rows sit a whole number
# of pitches apart, so that every M8 strap over a slice lies on one of its pins.
set strap_pitch 5.4
# Rail straps feed the rails of the top's own cells, VDD and VSS side by
# side every 10.8 um, twice the M8 pitch. Each strap takes a via from every
# rail of its net and a via stack from every M8 strap of its net. On M5 the
# rail stacks left an M3 and an M4 pad on every rail at every strap, and the
# M4 pads of a VDD and VSS pair kept a horizontal M4 wire off 38 of the 113
# M4 tracks in each 5.4 um of the band at every strap column, which global
# routing, counting capacity by grid cell, hardly saw (1,736,965 M4
# resources with them and 1,742,828 without). 988 of the 4,373 violations left in the band by
# the detailed route of top_route_8 were on VDD or VSS, 379 of them M6
# spacing and shorts at the M8 via stacks and about 280 on M4. On M3 a strap
# reaches each rail through one V2 array, so M4 and M5 carry pads only at
# the M8 crossings, and 11 of the 113 tracks are taken (run top_grid_9). 0.09 um is the kit's second M3 width,
# and the offset puts each strap's centre on an M3 track.
# At 5.4 um in the band 2,873 of the detailed route's 8,622 violations lay
# on VDD or VSS (run top_route_4), and the band kept 10.8 um since.
set rail_strap_layer M3
set rail_strap_pitch 10.8
set rail_strap_width 0.09
set rail_strap_spacing 0.054
set rail_strap_offset 0.288
# Via stacks from the rail straps up to the 1.6 um M8 straps stop at three
# cut rows. A full array left an M6 pad 1.536 um tall at every crossing,
# against the kit's widest M6 of 0.64 um (1,072 M6.W.2 markers), and its end
# V7 cuts without the 11 nm of M7 beyond them (216 V7.M7.EN.1 markers, run
# top_route_6). Six rows made an M6 pad 0.444 um tall; three make one of
# 0.21 um, which keeps about four M6 tracks instead of eight.
set m8_via_rows 3
# The south strip below the lower slice row takes three M5 strap pairs
# between each pair of the core grid, every 2.7 um, with via stacks to every
# rail and six-row arrays to M8. With the strip on the core grid's M3 straps
# alone VSS dropped 2.148% at (221.319, 2.16) against the top's 2%; with the
# M5 pairs the strip's worst is 9.22 mV (run top_grid_9, an estimate on the
# routed top of top_route_8). With M5 straps every 5.4 um the strip's worst
# VSS drop was 11.81 mV (run top_pdn_7).
set strip_strap_layer M5
set strip_strap_pitch 2.7
set strip_strap_width 0.12
set strip_strap_spacing 0.072
set strip_via_rows 6
set m6_max_width 0.64
set v7_m7_enclosure 0.011
set m8_strap_width 1.6
# M9 straps every 5.4 um a net, VDD and VSS 2.7 um apart, at the width of the
# M8 straps and 1.1 um apart (the kit's spacing for wide M9 is 1.0 um). At
# 10.8 um the routed top of run top_route_13 dropped 2.02% on VDD and 2.32%
# on VSS against the top's 2%, in the channel east of u_slice1; M9 is the
# grid's most resistive layer in sign-off's extraction, and every bump feeds
# the M9 straps under its pad, which now hold twice as many of each net.
set m9_strap_width 1.6
set m9_strap_pitch 5.4
# M7 straps over the slices, VDD and VSS in turn every half pitch
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.7

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
# The top's cells fill about a sixth of the area outside the slices. At a
# target density of 0.60 the placer packed them at 50 to 70% into the 28 um
# of the band next to the lower row's pins and left the upper half of the
# band at 2 to 10%, and detailed routing left 10,408 violations in that
# strip (run top_route_1). A lower target spreads them over the band. At
# 0.35 the band's lower half still held 3,697 um2 of cells against 1,720 in
# its upper half, and its densest 20 x 10.44 um bins 34%; at 0.25 the halves
# held 3,245 and 2,218 um2, the densest bins 26%, and the worst functional
# placed slack went from -64.1 to -11.0 ps (scratch placements of one
# netlist, run top_route_6).
set place_density 0.25
set cell_padding 1

# Clock tree
# Repair sees the slow corner for setup and both for hold. Clock wires are
# estimated on M5, and the tree is built of RVT buffers.
set repair_corners {SS}
# The divided clock cfg_clk takes the slow corner's latency up to its divider
# at every corner of a session, so that the fast corner reads hold misses on
# clk to cfg_clk paths that it alone does not have. The top therefore repairs
# at SS in the stage's session, repairs hold at FF in a session of FF alone,
# and times each corner alone.
set corners_apart {FF}
set stage_report_corners {SS FF}
set clock_estimate_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 30
# Clock gates share the blocks' sink class in the tree builder, which took up
# to four a leaf across 306 um: the tile head gate at (257, 94) hung on a
# leaf in the south strip at (368, 9). Gates now share a leaf only within
# 60 um. A cluster size of one stopped the tree builder (signal 11 while it
# wrote the clock nets). The long-wire repair inside the tree keeps its SLVT
# BUFx16f cells: with LVT and SLVT barred during the tree, the registers came
# about 170 ps later and took 800 more hold cells (run top_cts_4).
set cts_gate_cluster_size 4
set cts_gate_cluster_diameter 60
# The routed and extracted top of run top_route_15 had 178 register clock
# pins over the 60 ps clock-pin slew limit at TT (worst 143.05 ps at
# u_tile0.entry_data[282]_reg/CLK) and 163 pins of its clock network over the
# constraints' 75 ps clock-path limit at SS, on the leaves of the tile entry
# registers' cloned gate nets, whose registers spread along the south strip,
# and on u_axi0.stage_data_q. Clock nets with a load pin over 60 ps at SS on
# estimated wires are split behind new buffers where a load lies more than
# 8 um from the driver, as in the slice, whose routed pins stood at most
# 13% over its target of 66 ps (run slice_route_10).
set clock_split_target 60
set clock_split_reach 8
set clock_split_passes 4
set hold_margin 10
set hold_buffer_percent 30
# Flops on the port inputs' nets get a buffer of their own, and hold repair
# pads those branches, not the pins (flow/scripts/port_branches.tcl).
set port_branch_buffer BUFx2_ASAP7_75t_R
# Setup is repaired with scan_en at 0, since the reordered chains' hops are
# timed in shift mode at 10 ns, not at the core clock.
set setup_repair_scan_en 0
# Chains are reordered in bands of 10 ps of clock arrival. Cluster by
# cluster, each of the four chains crossed its strip of the band about once
# for every leaf, 263,510 um of hops in all, and repair buffered them with
# about 4,300 cells. Taking the nearest cluster inside each 10 ps band, the
# same chains take 76,865 um, and 115 hops between clusters reach a clock
# more than 5 ps later, against 19 (arrivals at SS on 5_cts_tree.odb of run
# top_route_8). Mixing the clusters of a band flop by flop took 44,062 um,
# but made thousands of hops to later leaves, and FF hold repair then added
# 6,012 buffers.
set scan_reorder_band 10

# Clock tree as a balance
# A structure of equal BUFx12f stages with the tree builder below its taps
# (flow/scripts/clock_structure.tcl, turned on by clock_structure_port) kept
# the port groups and the slices in the same order at every corner, but at
# the clock tree stage it lost setup at SS against the balance below on both
# the netlist of run top_route_6 (TNS -37.9 against -11.0 ns, run top_cts_5)
# and that of RTL 2bdfe2a (WNS -364.1 against -249.8 ps), and took more hold
# cells, so the balance stays.
# The tree builder left the top's clk groups 872 to 1,196 ps apart and the
# cfg_clk registers about 400 ps after the clk registers (run top_cts_2), so
# that hold repair took 12,789 buffers. Each group behind one clock gate or
# leaf buffer, and each slice at its clock pin plus its insertion delay, is
# delayed to within 20 ps of the latest group of its clock. Gates and slices
# that share a leaf net with registers move off it first; a head takes no
# more delay than the groups below it need; and BUFx2 is taken at 25 ps a
# stage, which brought the clk groups to 925 to 1,146 ps (40 ps left the
# divider's chain 250 ps short).
set balance_tolerance 20
set balance_unit_delay 25
set balance_passes 6
set balance_options {split 1 nested 1 trunk 1}
# The slices are clocked by a tree of their own from the clk port (the clock
# and its port share the name), with a BUFx12f at least every 70 um. With the
# slices on its net, the tree builder matched their 473 ps of insertion delay
# with chains of 15 to 27 BUFx12f cells below its branch points, so that the
# top's registers reached 1,175 to 1,258 ps and the derates counted on all of
# it (run top_cts_4).
set block_tree_port clk
set block_tree_buffer BUFx12f_ASAP7_75t_R
set block_tree_spacing 70
# The slices' flops are set 75 ps after the top's latest register group. On
# the first such tree, with no offset, 1,925 slice-to-top paths missed hold
# at FF before repair (worst -72.7 ps) and 1,180 at SS, while the same paths
# had 380 ps of setup slack at the tenth percentile and the top-to-slice paths
# 23 ps of hold slack at FF at worst (run top_cts_4).
set block_tree_offset 75
set balance_buffer BUFx2_ASAP7_75t_R
# Port registers that still stand more than 20 ps from their mean join a
# leaf near it within 30 um, as in the slice. On the routed top of run
# top_route_15 18 of the 1,355 port registers stood up to 51.36 ps from
# the mean at SS, against the 47.15 ps of 5% of the period, and the
# port paths missed setup where the capture register came early
# (axi1_wready into u_axi1.axi_wdata) and hold where it came late
# (axi1_awready, the tile port registers).
set port_skew_tolerance 20
set port_gather_reach 30
# Group arrivals before repair are reported at each corner.
set clock_group_corners {SS TT FF}
# After the groups, the divider's clock pin and the test select's clk input
# are moved up the clk tree, so that the cfg_clk registers arrive with the
# clk registers.
set divided_clock {
  register u_clock_div.divide_q_reg/CLK
  select_fast u_clock_div.u_test_mux/A2
  select_divided u_clock_div.u_test_mux/B2
  clock cfg_clk
  reference clk
}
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
# Global routing's own settings are in flow/fbc_top/routing.tcl.
# Repair after global routing aims past the limits, as in the slice, whose
# extracted wires read setup 27 ps worse than global routing (run slice_route_1).
# Slew aims 40% below the limit: with 20% the extracted top of run
# top_route_13 had 43 pins over the slew limit at SS, worst 454.6 ps against
# 320 ps on the lookup responses from the slices, long wires that global
# routing's estimate had kept under 256 ps, and only their drivers' Vt could
# be changed after the route.
set route_setup_margin 30
set route_slew_margin 40
# Hold after global routing aims 20 ps past the limit at SS, in place of the
# clock tree's 10 ps: the top of run top_route_15 held +10.3 ps at SS after
# global routing and -19.9 ps at SS once routed and extracted.
set route_hold_margin 20
# Hold at FF after global routing (flow/scripts/grt.tcl, route_hold_apart)
# stays off. Its buffers go on the port input paths, such as axi1_awready to
# u_axi1.axi_awaddr, whose FF hold and SS setup windows do not overlap with
# the clock tree as it stands: with FF alone the stage ended at -179.8 ps of
# SS setup (run top_route_16), and with SS loaded beside FF at -217.0 ps,
# the cfg_clk ports then reading hold misses of up to -455 ps that FF alone
# does not have (run top_route_17). Without it the stage ended at +2.3 ps
# of SS setup and the routed top missed FF hold by 33.0 ps (run
# top_route_15).
set route_hold_apart 0
# The detailed route stops after pass 14, counting from 0, at the top's
# pinned 14 threads: the router runs passes 0 to route_iterations, so that
# 15 ran pass 15 as well (run top_route_12). Below 100 violations the router
# leaves its optimization passes for guides tiles passes, which route a box
# around each violation's guides. On the top of commit 2d5f3b0 pass 14 left
# 99, and in pass 15 one worker of the guides tiles pass sat in its
# initialization on one thread for more than 20 minutes, with the rest of the
# pass done (runs top_route_11 and top_route_12); the same pass ran past the
# stage's 5 h time-out in run top_route_10. Passes 0 to 14 took 4 h 6 min,
# and the ECO stage and sign-off take the violations that they leave.
set route_iterations 14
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
set placed_utilization_limit 62.0
