Top route 13: the first routed top of the RTL of commit 2d5f3b0
===============================================================

The flow of commit acec1f9 from an empty build folder: the slice's stages
to its clock tree views (``make views-cts``), then the top to its detailed
route (``make route LEVEL=fbc_top -o build/fbc_slice/6_route.odb``, so that
the top's route did not wait for the slice's), beside the slice's route,
ECO, final stage, views and GDS (``make views gds LEVEL=fbc_slice``, run
``slice_route_8``). Then ``make gds LEVEL=fbc_top`` for the top's ECO and
final stages and GDS. The top's detailed route is the stepped route of
flow/fbc_top/route_steps.tcl (commit c67b30f): the router's schedule to
pass 14, then rip-up-all passes. An earlier route on this flow was begun
and stopped in its third pass when its session ended, with the same counts
after passes 0 and 1; it left no database.

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Synthesis                 1 min      40,454 cells, as in ``top_route_10``
Floorplan, grid           3 min      frozen die of 520.560 x 390.420 um
Placement                 3 min      setup +0.4 ps at SS, ideal clocks
Clock tree                9 min      setup -242.1 ps at SS, hold +8.8 ps at
                                     FF; shift hold +10.0 ps at FF
Global route              25 min     setup -32.2 ps at SS, hold +10.2 ps,
                                     no overflow
Detailed route            2 h 6 min  40 violations after 33 passes
ECO stage                 6 min      Vt swaps (below); rounds held back
Final stage, GDS          7 min      extracted at SS, TT and FF
========================= ========== ========================================

Every figure up to the global route equals that of ``top_route_10``. The
top reached its detailed route 39 minutes after its synthesis began.

Detailed route
--------------

Violations after each pass (route.log, ``route steps`` lines), and the
router's minutes for each pass, at 14 threads::

  passes 0 to 4     25,058  4,032  2,632  207  144
                    35.9    36.2   18.3   10.7 4.3
  passes 5 to 14    138  136  134  131  128  127  125  125  119  117
                    0.5 to 1.3 min each
  passes 15 to 32   122  91  84  126  49  49  78  46  41  78  46  58
  (rip-up-all)      53  55  37  60  51  40
                    0.4 to 0.8 min each

Passes 0 to 7 left the counts of ``top_route_10`` to ``top_route_12``;
from pass 8 on the stepped route, which keeps the workers at 7 global
routing cells where the router's own loop widens them after a congested
pass, left a few more (117 after pass 14 against 99). The rip-up-all
passes took the count down to 37 at best and ended at 40 after the last
of the 18, since none reached 0. No pass stalled, and 6_route.odb was
written. The session's peak memory was 23.2 GB.

The 40 violations, by the router's report (reports/route_drc.rpt)::

  Viol/Layer          M6     M7
  EOL                  1      0
  Metal Spacing        2      0
  Short               36      1

All 40 lie at the east and west edges of the lower row's slices: 22 at
the east edge of ``u_slice2`` (x = 384.048 um), 10 at the east edge of
``u_slice3``, 4 at the east edge of ``u_slice1``, 4 at the west edges of
``u_slice2`` and ``u_slice3``. The 36 shorts are top wires on M6 inside a
slice's M6 obstruction, up to 0.35 um in from its edge. The wires of one
of them, ``net32031`` (``wire32861`` in the south strip to
``u_lookup.hdr_rsp_data[93]_reg``, which stands in the channel east of
``u_slice2``), read from the database: M7 from the south strip up the
track at x = 383.824 um, 0.224 um inside ``u_slice2``, to y = 62.416 um,
then a V6 cut and M6 east to x = 384.444 um in the channel. The slices
obstruct M1 to M6 and leave M7 open, so that the top's vertical wires cross
them on M7; a wire that runs on M7 over a slice and ends in the channel
must turn onto M6, and the router turned it at the edge, inside the
obstruction. The one M7 short is two nets on one M7 track just inside
``u_slice2``'s east edge, and the spacing and end-of-line markers are M6
wire ends 0.005 and 0.053 um outside an edge. The flow now keeps V6 cuts
out of a strip along those edges (runs/top_route_14.rst).

ECO stage
---------

The stage swapped 117 cells for the slew limits at SS and TT (70 data
drivers and 47 clock tree buffers, eco/vt_swap.txt), after which 62 pins
stayed over, then ran
three setup swap passes at SS: 175 cells one flavour faster at -181.4 ps,
7 at -95.3 ps, and none at -74.3 ps, where no cell on the worst path was
left to swap. The rounds are held back (flow/fbc_top/eco_settings.tcl),
so 6_eco.odb is the swapped database.

Final stage
-----------

The final stage's reports (reports/final_*_summary.txt), routed and
extracted:

====== ============ =========== ========================
Corner Setup WNS    Hold WNS    Slew, cap, fanout misses
====== ============ =========== ========================
SS     -74.3 ps     -5.2 ps     43
TT     +118.5 ps    -16.4 ps    23
FF     +183.5 ps    -26.9 ps    14
====== ============ =========== ========================

Setup misses at SS at 9 endpoints (TNS -146.7 ps). The worst runs from
``u_axi1.bvalid_q_reg`` across the die to ``u_regs.error_q[3]_reg``,
through a 148.7 ps wire buffer and a hold buffer of the clock tree stage
(HB4xp67, 104.3 ps), with the capture clock 91.6 ps before the launch
clock; then ``u_lookup.gather_data_q[89]`` (-21.3 ps) and
``u_axi1.axi_wdata`` bits 229 to 254 (-2.3 to -15.8 ps) and one input of
``u_slice7`` (-5.6 ps).

Hold misses at FF (TNS -1.58 ns) at every one of the 200 endpoints that
the report lists for clk, so at 200 or more: among those 200, the link
inputs of ``u_slice1`` (82) and ``u_slice5`` (36) and the AW address
registers of both engines (61), led by ``axi0_awready`` into
``u_axi0.axi_awaddr[10]_reg`` at -26.9 ps, where the register's clock
arrives 92.1 ps after the port's. These are the groups that missed hold on
``top_route_8`` (-26.6 ps at SS there).

The slew misses at SS are long wires: the lookup responses into
``u_lookup.hdr_rsp_data`` (worst 454.6 ps against 320 ps), wires in the
engines' W skid registers and one tile port register.

.. image:: top_route_13.png
   :width: 360

The routed top, drawn by flow/scripts/picture.py from its GDS.

Sign-off
--------

Command: ``signoff run signoff/fbc_top.toml --only timing,layout,lvs --out
build/signoff_try/fbc_top_13 -j 2``, on the final database, its SPEF and
GDS, with the slice of ``slice_route_8``. It ended::

  SIGNOFF FAIL fbc_top (not signed off): 9 passed; failed: ir; open:
  routing, lvs, slack, clocks, electrical; not applicable: antenna

- routing: 36 M6 shorts, 2 M6 spacing, 1 M6 end-of-line and 2 M7 shorts,
  the router's 40, and 1 short of ``net19076`` to ``net32016``.
- lvs: that one short; every other item passed.
- slack: the final stage's figures (setup -74.3 ps at SS; hold -5.2,
  -16.4 and -26.9 ps at SS, TT and FF, in func and shift alike, 245
  endpoints at FF).
- clocks: port-register skew passes; clock-pin slew 71.6 ps at TT against
  60 ps at ``u_axi0.stage_data_q[114]_reg/CLK``, 18 of 15,403 pins.
- electrical: 43, 23 and 14 data pins over the slew limit at SS, TT and
  FF.
- ir: 2.02% on VDD and 2.32% on VSS against 2%, at ``wire27261`` in the
  channel east of ``u_slice1`` (255.8, 92.1 um).
- Passed: grid, placement, macros, power (209.5 mW, 181.3 mW of it in the
  slices), parasitics, corners, exceptions, constrained, sdc.

``signoff run signoff/fbc_top.toml --only levels`` then passed on the
slice's whole run of ``slice_route_8`` (SIGNOFF PASS) and asked for the
pending row ``fbc_top:levels`` to be removed.

Flat timing and port skew
-------------------------

``make handoff-flat-timing`` on the final netlists and SPEF of both
levels, with propagated clocks (summary committed as
views/fbc_top/flat_timing.txt)::

  func   setup  -136.8 / +43.0 / +132.5 ps at SS / TT / FF
         hold   -26.6 / -32.0 / -39.7 ps
  shift  setup  -1,208.5 / +881.8 / +897.8 ps
         hold   -26.6 / -32.0 / -33.7 ps

The worst func setup path runs from ``axi1_wready`` into
``u_axi1.axi_wdata[232]_reg`` (-136.8 ps), and across the edge from
``u_regs.hdr_base[25]`` into ``u_slice7`` (-83.7 ps); inside each slice
setup is +9.7 ps or more. Hold misses on ``u_xbar.link_in_data`` into the
slices' link receivers (-33.7 ps into ``u_slice1`` at FF) and on the base
registers into the slices (-39.7 ps into ``u_slice4``). In shift at SS,
scan_en reaches the SE pin of a clock gate in ``u_slice7`` through 52
buffers of the top's scan_en net, most driving about 50 SE pins and the
next buffer (5.3 ns from the port to the slice), and 19 of the slice's
own: each level's own timing passes on its own budget, the two together
do not (design review R32).

``make port-skew``: 53, 46 and 27 groups over 30 ps or off their slice at
SS, TT and FF; the slices' port registers stand after the top's by up to
147.4 ps at SS (``u_slice0``'s link inputs) and 89.8 ps at FF
(``u_slice1``'s), against about 185 ps at SS on ``top_route_8``.

Own checks
----------

``make own-checks``: SLVT share 3.31% at the top (1,887 of 56,935 cells)
and channel width pass; clock network slew fails at the top, 19 pins over
75 ps at SS, worst 87.9 ps at ``u_axi0.stage_data_q[114]_reg/CLK``. The
slice's checks pass.

``make scan-shift LEVEL=fbc_top THREADS=2``: the top's four chains of
23,055, 23,055, 23,055 and 23,054 flops, across the final netlists of both
levels, shift in Verilator from three power-up states and pass (347 s).

What changed
------------

- flow/fbc_top/route_steps.tcl keeps V6 cuts out of a strip along each
  slice's east and west edges, from 1.0 um inside to 0.08 um outside, for
  the detailed route, so that no wire can turn from M7 to M6 where its M6
  wire would lie in the slice's obstruction.

Not run
-------

The top's drc check and the checks of a whole run that need the final
netlist (gatesim, size, equiv, rtl, structure, crossings) or compare it
(rebuilt, goals, record) were not run on this layout. The checks that CI
runs on the top's sources (lock, design, bench, coverage, mutants) passed
on commit acec1f9 in its landing run, not in this run. The ECO stage's
repair rounds are held back.
