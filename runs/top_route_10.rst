Top route 10: the top on the RTL of commit 2d5f3b0
==================================================

``make signoff`` on commit 2d5f3b0, from an empty build folder, builds the
top beside the slice of ``slice_route_7``, on the slice's clock tree views.
The RTL adds the engines' six-slot rings and the tile ports' grant rule
(runs/rtl_rate_10.rst), and the flow the shift mode's hold repair at the
clock tree (runs/shift_clocks_1.rst), the M3 rail straps of the band (run
``top_grid_9``) and a detailed route cut at 40 passes. The top runs at
eight threads, and its detailed route at 14 once the slice's route has
ended.

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Synthesis                 1 min      40,454 cells (35,773 in ``top_route_8``)
Floorplan, grid           5 min      frozen die of 520.560 x 390.420 um
Placement                 6 min      setup +0.4 ps at SS, ideal clocks
                                     (-101.1 ps in ``top_route_8``)
Clock tree                18 min     setup -242.1 ps at SS (TNS -43.6 ns),
                                     hold +8.8 ps at FF; shift hold +10.0
                                     ps at FF after the shift repair
Global route              43 min     setup -32.2 ps at SS (TNS -0.054 ns),
                                     hold +10.2 ps, no overflow, 1,527,864
                                     um of wire
Detailed route            5 h        stopped by the stage's 5 h time-out
                                     in its 15th pass, 99 violations after
                                     its 14th
========================= ========== ========================================

The top reached global routing 1 h 14 min after the run began, beside the
slice's placement, clock tree and global route.

.. image:: top_route_10_place.png
   :width: 360

The placed top: the slices in two rows, the band between them with the
engines' larger rings, and the south strip.

Clock tree
----------

The worst path after the tree runs from ``u_axi1.wsel_beat_q`` through the
engine's wider beat multiplexer into ``u_axi1.stage_data_q``, with three
hold buffers (HB4xp67, about 340 ps) on the register's D net, where the
FF hold repair had served shorter paths from the slot registers. Global
routing's setup repair cleared the engine's paths. What was left at SS is
three lookup responses of u_slice4 into ``u_lookup.gather_data_q``, the
path that also led ``top_grid_9`` (-24.5 ps there).

The engines grew by 4,536 cells, mostly in the band, and the global route
took 10.6% more wire than ``top_grid_9`` (1,381,266 um). Over the die it
used 24.9%, 25.3% and 33.4% of the M2, M3 and M4 resources.

Arrivals at SS, as the clock tree stage reports them (mean of the 15,403
clk registers 730.6 ps, each group against it):

================== ======= ======= ========
Group              Count   Spread  To mean
================== ======= ======= ========
port axi0\_        305     24.6    +30.1
port axi1\_        305     22.8    -8.9
port tile0\_       289     60.2    -14.9
port tile1\_       289     55.1    -12.5
port hdr\_         167     26.7    -11.0
band tile ports    2,452   123.7   +0.8
cfg_clk registers  156     26.7    +21.2
================== ======= ======= ========

Detailed route
--------------

The route began at 03:47, beside the slice's ECO round (six threads, about
21 GB), and ran at 14 threads, so that 20 threads shared 15 cores and the
two sessions held 44 to 46 of the machine's 47 GB. Violations after each
pass (the router's own counts, reports of route.log)::

  passes 0 to 4    25,058  4,032  2,632  207  144
  passes 5 to 14   138  136  134  130  125  125  122  122  112  99
  top_grid_9       18,681  2,862  1,561  150  110 ... 28 after pass 13

By the router's own elapsed times the first pass took about 59 minutes,
the second 1 h 37 min, the third 45 and the fourth 29 minutes, against 26
and 32 minutes for the first two in ``top_grid_9`` at the same thread
count alone; the passes from the sixth on took about four minutes each,
counted between their starts. At 08:47 the
stage's time-out (``ROUTE_TIMEOUT``, 5 h, mk/backend.mk) stopped the
session in its 15th pass, at 84 violations a fifth of the way through it,
and no 6_route.odb was written. The first pass
left 34% more violations than in ``top_grid_9`` (25,058 against 18,681),
with the engines' 4,536 more cells in the band and 10.6% more global route
wire; the count from pass 4 on stayed four to five times that run's.

Two things follow for the next route of the top. It must run alone, not
beside the slice's ECO round, for its time and for memory: the slice's
round was stopped for memory while both ran (runs/slice_route_7.rst). And
at about four minutes a pass from the sixth, the 40 passes of the flow
would have needed about 6 h 40 min from the start at this pace, past the
5 h time-out.

Not run
-------

The top's ECO round, with the routing obstructions at the slices' edges
that the flow now puts in (flow/scripts/eco.tcl), its final stage,
extraction, GDS, its sign-off run, flat timing, port skew and the scan
shift simulation on this commit.
