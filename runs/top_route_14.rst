Top route 14: V6 keep-outs at the slices' edges, stopped in pass 3
==================================================================

The top's detailed route with V6 keep-outs along each slice's east and west
edges, from 1.0 um inside to 0.08 um outside (flow/fbc_top/route_steps.tcl,
commit 8d234ce), on the 6_grt.odb of ``top_route_13`` (the same placement,
clock tree and global route), by ``make route LEVEL=fbc_top`` in a
checkout of its own with a copy of that build folder, at 14 threads.

The first attempt began at 17:46 and was killed by the kernel's
out-of-memory killer at 18:04, in pass 0, when the route (18.9 GB), the
top's flat timing (six sta sessions) and its sign-off run held the memory
together. The second began at 18:49, alone but for the landing check of
commit 8d234ce (19:19 to 19:43).

Passes
------

Violations after each pass, from the router's counts and per-layer tables
(route.log), against ``top_route_13``::

  pass  run        violations  minutes  M6 shorts  V6 shorts  V6 cut spacing
  0     route 13   25,058      35.9     2,319      0          315
  0     route 14   25,149      26.3     2,319      88         318
  1     route 13   4,032       36.2     351        1          70
  1     route 14   4,093       41.1     351        59         73
  2     route 13   2,632       18.3     267        0          37
  2     route 14   2,689       21.1     267        53         40

In passes 0 to 2 the router keeps to the global route's guides. With the
keep-outs it still placed V6 cuts inside them, 88 after pass 0, 59
after pass 1 and 53 after pass 2, and the M6 shorts stayed those of ``top_route_13`` to the
wire: the keep-outs add violations of their own and move no wire in these
passes. The guides themselves turn from M7 to M6 in the grid cells that
hold a slice's edge. Whether the passes from 3 on, which leave the guides,
move the cuts out of the keep-outs was not seen: the session ended in
pass 3, and no database was written.

What follows
------------

The next route of the top runs with the keep-outs from pass 0, as
committed, and is read at pass 3, the first pass off the guides, against
``top_route_13`` (63 M6 shorts after pass 3). If the cuts stay, the turn
must be kept out of the slices' edge cells in global routing.
