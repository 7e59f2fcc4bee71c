Top route 3: the top built by make on the slice of slice_route_4
================================================================

The top from the flow at commit 2246121 (RTL 86bb10c), built with ``make
gds LEVEL=fbc_top THREADS=8`` in the project's own build folder, on the
views of the slice of ``slice_route_4``. Its floorplan has the fixes of
``top_route_2``: a placement density of 0.35, soft blockages over the
channels, and the slices' grid without a halo.

Placement, clock tree and global routing
----------------------------------------

============================== ============================ =========================
Stage (SS unless named)        Figure                       top_route_1
============================== ============================ =========================
placement, ideal clocks        setup -97.2 ps, TNS -0.14 ns -94.3 ps
clock tree                     setup -338.7 ps, TNS -28.4   -333.3 ps, -14.2 ns
                               ns; hold +12.3 ps, +3.4 ps
                               at FF; 2,004 hold cells      2,786 hold cells
global routing                 0 overflow in 8 min 44 s,    0 overflow, 12 min 27 s,
                               1,574,500 um                 1,719,720 um
slew repair                    2,326 buffers for 1,365      2,821 buffers
                               misses
setup repair                   -307.4 to -137.6 ps,         -479.8 to -257.5 ps
                               688 to 14 endpoints
hold repair                    146 cells                    444 cells
after the stage                setup -138.4 ps, TNS -1.03   -253.7 ps, -3.7 ns,
                               ns, hold +6.4 ps, 17 slew    hold +9.9 ps
                               misses, 63,033 cells         64,633 cells
stage time                     42 min                       2 h
============================== ============================ =========================

After the tree, the clk register groups lay within 765.0 to 794.4 ps and
the slices' clock pins at 900.6 ps with their insertion delay. The worst
endpoints after global routing are the enables of the two clock gates fed
from the AXI W ready inputs (-138.4 and -117.3 ps), tile port 0's ready
register (-68.5 ps), a lookup gather register (-52.9 ps) and tile port 0's
head registers (-38 ps). No clock pin is among the 17 slew misses, where
``top_route_1`` had the leaf buffers of a tile entry's clock at up to 460 ps.

Detailed routing
----------------

The flow's detailed route (64 iterations) began at 07:53. Its initial pass
left 39,139 violations in 39 min 15 s, against 45,714 in ``top_route_1``,
and the first optimization pass was at 30,436 after three tenths of the die
(33,268 at two tenths, where ``top_route_1`` had 40,029) when the kernel
killed the router for want of memory (20 GB resident). A scratch ECO round
on the slice, started beside it, had grown to 18 GB. make therefore stopped
at the route stage, and this run has no routed database.

To see how far the band had improved, the same global route was then
routed by hand outside make, with the detailed router cut to one
optimization pass as in ``top_route_1`` (eight threads, 1 h 50 min). The
initial pass again left 39,139 violations, so the route repeats at a fixed
thread count. After the optimization pass:

=========================== ============== ==============
Violations after two passes top_route_1    top_route_3
=========================== ============== ==============
all                         15,780         8,622
y = 160 to 180 um           10,408         2,851
y = 180 to 200 um           4,660          4,460
y = 200 to 220 um           185            773
south strip (y < 20 um)     151            337
=========================== ============== ==============

The strip next to the lower row's pins is largely cleared, but the middle
of the band (y = 180 to 200 um, mostly over x = 80 to 200 um) is as
crowded as before. Over the whole die the violations are mostly spacing and
end-of-line rules on M2 to M4, with 1,207 shorts on M2 and M4. That is where the spread cells now stand
thickest, so the band still needs more routing room or fewer wires through
its middle. The flow's own route has more passes to mend it, but none has
yet finished.
