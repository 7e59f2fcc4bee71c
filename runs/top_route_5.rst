Top route 5: a taller band, the slices' clock set at the top's registers
========================================================================

The top rebuilt from its floorplan with the flow of commit e5feeb8 (RTL
86bb10c, slices of ``slice_route_4``), at eight threads through make:
``make grt LEVEL=fbc_top THREADS=8``, then ``make gds LEVEL=fbc_top
THREADS=8``. Its changes, in commits 071edcc and e5feeb8 and taken back
after this run (see Outcome), follow from ``top_route_4`` and ``top_grt_5``:

* The band between the slice rows is two strap pitches taller: 73.44 um
  between the rows against 62.64 um, since M4 was 63 to 74% full across
  the band's height where the detailed route failed, and uneven global
  routing shares did not route in time. The die, still 4:3, grows from
  520.560 x 390.420 um to 534.600 x 400.950 um
  (flow/fbc_top/settings.tcl, ``crossbar_band``).
* The slices' tree is set at the top's latest register group (no offset),
  and where the slices' chain comes later than that, a chain of delay
  buffers between the clk port and the top's own tree delays every top
  register (flow/scripts/clock_balance.tcl, ``align_block_tree``).
* The slices' clock chain (``block_clock_net_*``) keeps twice the spacing
  in routing, since its routed stages had taken half as much load again
  as estimated (flow/fbc_top/routing.tcl, ``clock_net_rules``).
* Global routing reads the constraints again once the global routes'
  parasitics exist, ahead of its setup repair, so that the port budgets
  count from a register chosen on real clock wires; and each report corner
  is timed in a session of its own on the global routes
  (``route_constraints_after_routes``, ``grt_report_corners``).
* Slew and load are repaired at global routing on the placement's wire
  estimate, inside the incremental global route
  (``route_slew_repair_on_placement``; see below).

The bump model (signoff/fbc_top.bumps.toml) was written again by
flow/fbc_top/bumps.tcl from the new power grid: still 12 x 9 bumps at a
43.2 um pitch, at new places.

The slice
---------

The slice was not changed. While the top was placed, ``make bumps
THREADS=4`` was started, and since the stage stamps hold the thread count,
make rebuilt the slice's placement, clock tree and global route at four
threads and began its detailed route, which was stopped. The three stages
were then built again by make at eight threads. The instances, masters,
places and orientations of that global route equal those of the routed
slice database (a dump of each, compared line by line), and the clock tree
database is byte-identical to the one recorded before (its SHA-256). The
stamps of the later stages were written by make's stamp rule on the kept
routed slice, so that it and its views stand, as in ``top_route_4``. Each
later change to a shared script that the slice reads but whose commands
for the slice stay the same (grt.tcl, clock_balance.tcl) was taken up the
same way.

Floorplan and placement
-----------------------

======================= ========================= =========================
Figure                  top_route_4               top_route_5
======================= ========================= =========================
die                     520.560 x 390.420 um      534.600 x 400.950 um
band between the rows   62.64 um                  73.44 um
utilization, floorplan  (not kept)                71.36%
setup at placement, SS  -97.2 ps, TNS -0.14 ns    -45.0 ps, TNS -0.05 ns
cells at placement      52,518                    53,442
======================= ========================= =========================

Clock tree
----------

The stage's report of the slices' tree::

  8 block clock pins, 13 buffers
  blocks at 911.1 ps with insertion, latest register group 870.0 ps, offset 0.0 ps,
  0 delay buffers on the blocks' tree, 2 on the registers' tree, blocks now 889.7 ps,
  latest register group now 934.3 ps

Two BUFx2 stages (``register_tree_delay_1`` and ``_2``) went ahead of the
top's tree; the procedure counts 25 ps a stage, and they gave about 32 ps
each, so the slices now stand about 45 ps before the latest group on the
estimate, where ``top_route_4`` had them 100.8 ps after it. The group
balancing then brought the clk groups to 899.4 to 929.7 ps (765.0 to
794.4 ps in ``top_route_4``) with 824 delay buffers (603), and the
divided clock's registers to 934.8 ps against the clk registers' 916.4 ps.

=========================== ========================== ==========================
Clock tree stage            top_route_4                top_route_5
=========================== ========================== ==========================
SS, session alone           setup -338.7 ps, TNS       setup -338.2 ps, TNS
                            -28.45 ns, hold +12.3 ps   -9.81 ns, hold +8.9 ps
FF, session alone           setup +20.4 ps, hold       setup +14.3 ps, hold
                            +3.4 ps                    +9.4 ps
hold cells (stage session)  2,004                      2,566
hold buffers at FF alone    1,294                      1,737
cells without fill          60,424                     64,148
=========================== ========================== ==========================

The worst setup path is unchanged in kind: the AXI0 AW ready input into
u_axi0's stage registers, whose clock (787.5 ps) arrives 136 ps before the
port budget's reference register (923.3 ps), behind three HB4 hold cells
that the FF session put on the input.

Global routing
--------------

The first two tries of the stage were stopped. In both, the slew repair
on the global routes' parasitics had printed nothing past its first line
after 30 min (constraints read after the global route) and 12 min (read
before it, as in ``top_route_4``); a stack taken from the running process
showed the repair placing a buffer on one long net and the global router
running a pass for it (``FastRouteCore::run`` under ``updateDirtyRoutes``,
called from ``resizeToTargetSlew``). A scratch session afterwards, from the
same clock tree database at three threads with the repair's -verbose
progress, showed it moving, and slowing: 20,000 of 51,644 nets in 18.6
min with 1,158 buffers, with and without the spacing rule on the slices'
clock chain alike (the second session was then stopped), and 33,000 nets
in 64 min with 2,115 buffers, after which it printed nothing for 28 min
and was stopped. In ``top_route_4`` the whole stage took 42 min. The third try repaired slew
on the placement's wire estimate: begun after that repair, the incremental
global route stopped with a segment fault in detailed placement
(``GlobalRouter::addDirtyNet`` from ``instItermsDirty``), since the global
router had not seen the repair's new nets. The fourth, with the
repair inside the incremental global route, ran through in 36 min
(``make grt LEVEL=fbc_top THREADS=8``):

=============================== ========================== ==========================
Global route stage              top_route_4                top_route_5
=============================== ========================== ==========================
global route                    12 extra passes, 0         12 extra passes, 0
                                overflow, 1,574,500 um     overflow, 1,707,034 um
slew repair                     2,326 buffers, on the      1,399 buffers and 32
                                global routes              resizes, on the placement
                                                           estimate
setup repair at SS              -307.4 to -137.6 ps,       -377.1 to -208.9 ps,
                                688 to 14 endpoints        1,625 to 138 endpoints,
                                (constraints read before   TNS -80.95 to -3.97 ns
                                any parasitics)            (constraints read on the
                                                           global routes)
hold repair at SS               146 buffers (81            49 buffers (685
                                endpoints, -69.7 ps)       endpoints, -71.8 ps)
SS, each corner alone           setup -208.1 ps, TNS       setup -344.3 ps, TNS
                                -9.65 ns (442), hold       -7.54 ns, hold +10.1 ps
                                +9.7 ps
FF, each corner alone           setup +38.0 ps, hold       setup -74.5 ps, hold
                                -75.8 ps, TNS -18.6 ns     -45.1 ps, TNS -26.46 ns
slew, cap and fanout misses     17 (stage report)          767 (SS), 405 (FF)
cells without fill              63,033                     66,246
utilization                     76.50%                     72.59%
stage time                      42 min (top_route_3)       36 min
=============================== ========================== ==========================

The ``top_route_4`` corner figures were read afterwards by a session of
each corner alone (runs/top_grt_5.rst); those of this run come from the
stage's own sessions of each corner.

The slew repair on the placement estimate does not see the global routes'
detours: 767 pins miss the slew limit at SS afterwards, worst 981.3 ps
against 320 ps on u_tile1's entry data registers, and the long wires of
the band's tile and AXI paths carry most of them. That is the likely part
of the loss between the setup repair's end (-208.9 ps, TNS -3.97 ns) and
the stage's report (-344.3 ps, TNS -7.54 ns), together with the hold
buffers and the incremental global route after them; the split between
these was not measured.

The worst setup path at SS is the AXI1 W ready input into the clock gate
``_32185_`` (-344.3 ps): the gate's clock arrives at 718.9 ps, 284.7 ps
before the port budget's reference register (1,003.6 ps), and the path
crosses the band from the west edge in 432.6 ps. The worst hold at FF is
the AXI0 AW ready input into ``u_axi0.awfire_q_reg`` (-45.1 ps).

Timing at this global route was far from met (setup -344.3 ps at SS, 767
slew misses), so it was no candidate for a closing route. It was routed,
since the question this run asks, whether the taller band routes, is one
that global routing cannot answer: it left no overflow in both runs.

Detailed routing
----------------

The route stage (``make gds LEVEL=fbc_top THREADS=8``) took 1 h 46 min:
the initial pass left 40,762 violations (47 min; 39,139 in ``top_route_4``)
and the repair pass 9,556 (58 min; 8,622), with the router's memory at a
peak of 19.7 GB. The taller band did not lower the count. By height:

=========================== =============== ===============
Violations after two passes top_route_4     top_route_5
=========================== =============== ===============
all                         8,622           9,556
y < 20 um (south strip)     337             361
y = 20 to 160 um            90              211
y = 160 to 180 um           2,851           3,927
y = 180 to 200 um           4,460           4,365
y = 200 to 220 um           773             568
y of 220 um and over        111             124
=========================== =============== ===============

The band now runs from y = 163.62 to 237.06 um, so the violations sit in
its lower half, between the lower row's link edge and the band's middle,
and along x they follow the placed cells (1,087, 1,361 and 1,017 of them
between x = 80 and 200 um in the 40 um columns of y = 160 to 200 um). By
layer they are on M3 (3,273), M2 (2,934) and M4 (2,353), and by kind 3,298
end-of-line keep-outs, 2,703 metal spacing, 1,725 shorts, 833 end-of-line
spacing, 609 rechecks, 335 cut spacing and 53 cut shorts: pin access and
local wiring, not the horizontal tracks that the taller band added.

The placement picture of this run (build/fbc_top/reports/place.png) shows
why: at the target density of 0.35 the placer again packed the top's cells
against the lower row, in two dense blocks at about x = 70 to 170 um and 410
to 530 um, and left the upper half of the band almost empty. The next
change is therefore to the placement of the band's cells (their spread over
the band's height), not to its height.

Timing on the extracted layout
------------------------------

The ECO stage timed the routed database (its rounds are held back, so
6_eco.odb is a copy), and the final stage's reports on the extracted
layout, each corner in a session of its own, read the same:

====== ======================== ======================== ======================== ========================
Corner top_route_4 setup        top_route_5 setup        top_route_4 hold         top_route_5 hold
====== ======================== ======================== ======================== ========================
SS     -224.9 ps, -18.02 ns     -395.8 ps, -22.50 ns     -51.9 ps, -10.89 ns      -24.1 ps, -0.55 ns
TT     -69.3 ps, -0.13 ns       -224.9 ps, -1.20 ns      -86.8 ps, -35.57 ns      -39.0 ps, -9.49 ns
FF     +17.7 ps                 -124.5 ps, -0.17 ns      -121.2 ps, -73.96 ns     -53.8 ps, -42.74 ns
====== ======================== ======================== ======================== ========================

Slew, load and fanout misses: 1,929 at SS, 935 at TT and 751 at FF (238,
126 and 100 in ``top_route_4``).

Hold is better at every corner: with the slices no longer after the top's
registers, the worst hold at FF is now a slice-to-top path (u_slice7 into
``u_axi1.beat_data[376]_reg``, -53.8 ps) instead of the configuration
registers' paths into the slices (-121.2 ps). Setup is worse at every
corner, and fails at FF too: the worst path at every corner is the AXI1 W
ready input into the clock gate ``_32185_`` (-395.8 ps at SS), and the
slew misses grew eightfold, which follows from the slew repair on the
placement estimate. How much of the setup loss comes from the slew misses
and how much from the clock changes was not split.

Outcome
-------

The taller band did not lower the route's violations, and the routed top
is worse than that of ``top_route_4`` on setup, slew and routing, better
on hold. The flow went back to that of ``top_route_4`` (this record's
commit), and the build folder to that run's databases, which were kept
aside for it and restored byte for byte, stamps included, so that its
sign-off records stand. This run's databases were kept outside the
repository. No sign-off run was made on them.

What it decided:

* The band's violations come from the placed cells' pin access and local
  wiring in the band's lower half, not from a lack of horizontal tracks:
  the next try spreads the band's cells over its height.
* The slew repair on the global routes' parasitics becomes very slow with
  this run's changes, and the placement estimate in its place leaves
  hundreds of slew misses: neither is a way forward as it stands. A
  scratch run from ``top_route_4``'s placement with only the clock change
  (the slices set at the latest group, four delay stages ahead of the
  top's tree, the flow of ``top_route_4`` otherwise, six threads; at its
  clock tree the slices came at 882.8 ps against the latest group's 910.3
  ps, with setup -343.7 ps, TNS -43.51 ns at SS and hold +8.3 ps at FF)
  showed the same: the slew repair on the global routes had not ended after 15
  min, with the same stack. So the slowness comes with the clock change,
  not with the taller band; which net it dwells on was not found.
* Setting the slices at the top's latest register group takes the worst
  FF hold from -121.2 to -53.8 ps and moves it to the slice-to-top paths.

.. image:: top_route_5.png
   :width: 360

The routed top of this run (flow/scripts/picture.py on its GDS), and its
placement (flow/scripts/render.py, the placement stage's picture):

.. image:: top_route_5_place.png
   :width: 360

Scratch placements on the restored floorplan
--------------------------------------------

After the flow went back, the placement stage was run twice in scratch
sessions from ``top_route_4``'s power grid database (3_pdn.odb), at three
threads, with the flow's scripts copied outside the repository and one
setting changed in each; a scratch script then summed the placed cell area
in each half of the band (y = 163.62 to 194.94 and 194.94 to 226.26 um) and
in 20 by 10.44 um bins. Neither was taken further:

=============================== ============== ============== ========== ============
Placement                       lower half     upper half     densest    setup at SS
                                (um2)          (um2)          bin        (placed)
=============================== ============== ============== ========== ============
``top_route_4`` (density 0.35)  3,821          1,609          0.36       -97.2 ps
routability-driven, 0.35        3,889          1,564          0.35       -19.4 ps
density 0.25                    3,245          2,218          0.27       -152.5 ps
=============================== ============== ============== ========== ============

The routability-driven placer inflated the cells by 1.9% and left the
spread as it was, since its congestion estimate sees no overflow in the
band. A density of 0.25 moves about a sixth of the band's cell area to the
upper half. The band's densest bins stand at the target density in every
case, so the cells' own density is not high; of the route violations in
the 40 um above the lower row, 30% lie within 15 um of a channel's mouth,
which hold 24% of its width, and the densest 10 um columns are those of
x = 80 to 180 um in both runs. The cells in the band's lower half there
are mostly u_axi0's (434 of 980 um2) and top-level buffers (354 um2), with
u_tile0, u_tile1 and u_xbar at 57 to 67 um2 each (``top_route_4``'s
placement); the dense block on the right was not broken down.

Not checked
-----------

No sign-off run, flat timing, port skew, scan shift or clock-slew check was
made on this build. The scratch run of the clock change alone was stopped
in its global-route stage, so its timing on the global routes is not known. The split of the setup loss between the slew misses,
the clock changes and the constraints read on the global routes was not
measured, nor the routed delay of the slices' clock chain under its
spacing rule.
