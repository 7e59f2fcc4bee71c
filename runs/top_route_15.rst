Top route 15: the top of commit 2d5f3b0 on the routed slice's views
===================================================================

The flow of commit 1ae79a2 on the RTL of commit 2d5f3b0, from an empty
build folder on a new machine: ``make pdn``, ``make bumps``, ``make grt``
and ``make route LEVEL=fbc_top`` (the route with ``-o
build/fbc_slice/6_route.odb``, so that it began while the slice's route
of run ``slice_route_9`` ended), then ``make gds LEVEL=fbc_top`` for the
ECO stage (Vt swaps, rounds held back), the final stage and the GDS.

Against ``top_route_13`` the flow changed in four ways, each for a miss of
that run:

- The top is built on the routed slice's views (SLICE_VIEW_SET=route, now
  the default). The slice's route had not ended when the top began, so
  build/fbc_slice/views held copies of the committed views/fbc_slice/,
  which the rebuilt slice then reproduced but for the committed files'
  first line, a comment that names their generator
  (runs/slice_route_9.rst). The top's stages from its floorplan to its
  GDS read those copies; its sign-off run read the rebuilt files.
- M9 straps every 5.4 um a net in place of 10.8 um (the static drop of
  ``top_route_13``), and the bump model written again from the new grid
  (signoff/fbc_top.bumps.toml, 3 source points a bump in place of 1 or 2).
- Repair after global routing aims 40% below the slew limit, in place of
  20% (43 slew misses at SS on ``top_route_13``).
- M7 obstructions of 1.62 um inside each slice's east and west edges from
  the first global route on (flow/fbc_top/routing.tcl), so that no global
  routing cell lets a guide turn from M7 to M6 over a slice's side of an
  edge (37 of the 40 route violations of ``top_route_13``). The global
  routing grid's columns are 0.57 um wide from x = 0, and the stage's check
  found every edge's grid cell inside its strip. The check was seen to
  fail on a bad input: on the same 6_grt.odb with a strip of 0.3 um it
  lists 10 of the 16 edges, among them all five edges of ``top_route_13``'s
  violations (u_slice1 east, u_slice2 and u_slice3 east and west).

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Synthesis, floorplan,     7 min      frozen die; 288 south strip straps
grid                                 joined, the slices' 448 M6 pins joined
                                     to M8, no pad outside the kit's rules
Placement                 4 min      setup -4.9 ps at SS, ideal clocks
Clock tree                14 min     setup -293.7 ps at SS, hold +10.6 ps at
                                     SS and +10.0 ps at FF
Global route              1 h 4 min  setup +2.3 ps, hold +10.3 ps at SS, no
                                     overflow, no slew miss
Detailed route            1 h 56 min 5 violations after 23 passes
ECO stage                 4 min      Vt swaps; rounds held back
Final stage, GDS          4 min      extracted at SS, TT and FF
========================= ========== ========================================

The global route stage's repair took 45 minutes at the 40% slew margin:
it found 1,591 slew misses and inserted 1,904 buffers in 1,152 nets and
resized 528 cells; setup repair then took the SS slack from -246.6 ps to
+2.3 ps. The first global route took 14 min 35 s, with no overflow after
its extra passes, 1,525,462 um of wire and M7 at 9.96% of its capacity.
The stage ended with 73,040 cells without fill (71,947 in ``top_route_13``).

Detailed route
--------------

Violations after each pass (route.log, ``route steps`` lines) and minutes
at 14 threads, against ``top_route_13``::

  pass        0       1      2      3    4    14   last
  route 15    26,420  3,769  2,212  127  51   6    5 (pass 22)
  route 13    25,058  4,032  2,632  207  144  117  40 (pass 32)

The passes took 33.5, 42.0, 20.2, 10.6 and 4.1 minutes, then 0.1 to 0.4
each; from pass 12 the count stayed at 5 or 6, and the rip-up-all passes
from pass 15 to 22 left 5. The first two passes ran beside the slice's
route and sign-off, 20 threads on 15 cores. After pass 1 there were 343
M6 shorts and 31 V6 shorts (351 and 59 in routes 13 and 14).

The 5 violations left (reports/route_drc.rpt) are V6 cut spacing-table
markers, each between a cut and the route's own V6 keep-out of
flow/fbc_top/route_steps.tcl, 0.08 um outside a slice's edge: two at the
east edge of ``u_slice0`` (x = 124.064 um), one at the east edge of
``u_slice3`` and two at the west edge of ``u_slice2``. The keep-outs are
removed once the route ends, so these markers have no shape of the layout
on their other side; sign-off's routing check judges the written layout.
No M6 or M7 violation is left at the slices' edges.

ECO stage
---------

The swap session moved 91 drivers one flavour faster for slew (75 of them
clock tree buffers, for clock pins over the constraints' clock-path limit),
after which 6 data pins and 163 clock pins stayed over; its setup passes at
SS moved 338 and then 41 cells one flavour faster, from -84.7 to -39.4 ps,
and a third found none left to move (eco/vt_swap.txt).

Final stage
-----------

The final stage's reports (reports/final_*_summary.txt), routed and
extracted:

====== ============ =========== ========================
Corner Setup WNS    Hold WNS    Slew, cap, fanout misses
====== ============ =========== ========================
SS     -37.8 ps     -19.9 ps    6
TT     +104.5 ps    -24.1 ps    0
FF     +179.7 ps    -33.0 ps    0
====== ============ =========== ========================

Setup misses at SS at 33 endpoints (TNS -560.0 ps): ``axi1_wready`` into
``u_axi1.axi_wdata`` bits 229 to 255 (worst -37.8 ps at bit 254, with the
capture clock 135.8 ps before the launch clock at the port) and
``u_lookup.gather_data_q`` bits 79, 89 and 90 (-36.5 ps at worst).

Hold misses at 14, 73 and 200 or more endpoints at SS, TT and FF (the report lists 200
endpoints; TNS -1.97 ns at FF). At FF: ``axi1_awready`` into
``u_axi1.axi_awvalid_reg`` (-33.0 ps) and the engine's AW address
registers, the slices' base register inputs (``u_slice4`` and ``u_slice0``
``ctrl_body_base`` and ``ctrl_hdr_base``, -31.1 ps at worst) and the tile
port registers of ``u_tile0`` and ``u_tile1`` (-27.1 ps at worst).

The slew misses at SS are the lookup responses into
``u_lookup.hdr_rsp_data`` (worst 361.5 ps against 320 ps, 454.6 ps in
``top_route_13``) and two internal pins.

.. image:: top_route_15.png
   :width: 360

The routed top, drawn by flow/scripts/picture.py from its GDS.

Sign-off
--------

Command: ``signoff run signoff/fbc_top.toml --out build/signoff/fbc_top -j
4``, the whole run, on the final database, its SPEF and GDS, with the
slice of ``slice_route_9`` (build/fbc_slice/views and its GDS). Results by
check:

- routing: passes; the row ``fbc_top:routing`` is removed, since nothing
  fails under it.
- lvs: passes; the row ``fbc_top:lvs`` is removed.
- ir: passes, 1.39% on VDD (9.76 mV) and on VSS (9.75 mV), at
  ``wire27298`` in the channel east of ``u_slice1`` (255.69, 90.99 um);
  by region (scripts/ir_regions.py): south strip 0.58% and 0.83%, band
  1.14% and 1.12%. The row ``fbc_top:ir`` is removed.
- slack: setup -37.8 ps at SS (33 endpoints), hold -19.9 / -24.1 /
  -33.0 ps at SS / TT / FF in func (14, 73 and 258 endpoints), -34.5 ps at
  FF in shift (229).
- clocks: clock-pin slew 143.05 ps at TT against 60 ps at
  ``u_tile0.entry_data[282]_reg/CLK``, 178 of 15,403 pins, in func and
  shift; port-register skew 51.36 ps at SS against 47.15 ps at
  ``u_tile1.port_data_q[87]_reg/CLK``, 18 of 1,355 port registers; the
  other items pass.
- electrical: 6 data pins over the slew limit at SS, in func and shift.
- rebuilt: failed in this run, since build/handoff/fbc_top/flat_timing.txt
  was written only after flat timing had run; ``signoff run
  signoff/fbc_top.toml --only rebuilt --out
  build/signoff_try/fbc_top_15_rebuilt`` then passed, with the committed
  summary written from this layout's flat timing.
- Passed: size, placement, design, structure, equiv, grid, crossings,
  parasitics, corners, macros, power, rtl, bench, exceptions, constrained,
  sdc, coverage, gatesim and mutants (four survivors noted at the top,
  in rtl/fbc_slice_reader.v lines 127 and 144, rtl/fbc_quadtree.v line 611
  and rtl/fbc_axi_wr.v line 128). The top's own cells draw 28.65 mW on the
  workload (power/instances.tsv), each slice 22.66 mW by its own run.

Flat timing and port skew
-------------------------

``make handoff-flat-timing`` on the final netlists and SPEF of both
levels, with propagated clocks (summary committed as
views/fbc_top/flat_timing.txt)::

  func   setup  -154.4 / +30.9 / +129.3 ps at SS / TT / FF
         hold   -24.5 / -33.9 / -46.8 ps
  shift  setup  -890.7 / +884.9 / +899.8 ps
         hold   -24.5 / -33.9 / -33.4 ps

The worst func setup path is the top's own, ``axi1_wready`` into
``u_axi1.axi_wdata[254]_reg`` (-154.4 ps flat, -37.8 ps in the top's own
timing); across the edge -64.2 ps from ``u_lookup.lookup_req_addr[9]``
into ``u_slice0``; inside each slice +9.6 ps or more. Hold misses on
``u_xbar.link_in_data`` into the slices' link receivers (-24.5 ps into
``u_slice5`` at SS). In shift at SS scan_en misses by 890.7 ps (design
review R32).

``make port-skew``: 58, 50 and 37 groups over 30 ps or off their slice at
SS, TT and FF; the slices' port registers stand after the top's by up to
143.9 ps at SS and 66.8 ps at FF, both on ``u_slice0``'s link inputs.

Own checks
----------

``make own-checks``: SLVT share 3.64% at the top (2,113 of 58,028 cells)
and channel width pass (widest plain channel 11.664 um); clock network
slew fails at the top, 163 pins over 75 ps at SS and 146 at TT and FF,
worst 147.9 ps at ``u_tile0.entry_data[282]_reg/CLK``. The slice's checks
pass.

What follows
------------

The route and the grid now pass sign-off. What keeps the top from
SIGNOFF PASS is its timing and clock tree: hold at every corner (the ECO
stage's repair rounds, held back since DRT-1231 on the slice, would add
the hold buffers), setup on the AXI W data inputs, the south strip's
clock leaves, whose sinks spread along the strip, and the lookup
responses' long wires.
