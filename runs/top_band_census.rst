Top band census: what crosses the band of top_route_8
=====================================================

The band between the slice rows (y = 163.62 to 226.26 um) carries every
horizontal signal wire of the top, on M2, M4 and M6. The detailed route of
``top_route_8`` left 28,390 violations after its initial pass and 4,972
after its second, and 4,371 of those 4,972 lie in the band (1,372 between
x = 120 and 200 um). This census counts what occupies the band in that
route, to say which logic the crossing wires belong to and how far each
bus has to travel.

``scripts/band_census.py`` read the routed database (6_route.odb, the
detailed route's own wires after its two passes) and the router's
violation report (reports/route_drc.rpt) of ``top_route_8``, in one
``openroad -python`` session of 44 s and 0.5 GB::

    openroad -python -no_init -exit scripts/band_census.py

Every horizontal wire piece inside the band that spans a vertical cut is
counted at that cut, once per layer and once per net. A track counts as
free unless it lies within one spacing of a supply shape at the cut. The
logic behind a net is found by walking from it through buffers and gates
(six levels at most) to flops, slice pins and top ports, and the net is
named by the modules of the flops at both ends. A net that loads only SI
pins is a scan net, and a net that carries a clock or is driven by a clock
tree cell is a clock net. The full tables are in build/census/band_census.txt.

Crossings
---------

The band has 1,625 M2 tracks at every cut, 225 of them under the M2 rails,
and 1,305 M4 and 979 M6 tracks. None of the cuts below lies on an M5 strap
column, so no M6 pad takes a track there.

===== ===== ============= ================ ================ ================
x     nets  on M2 / M4 /  M2 pieces / 1400 M4 pieces / 1305 M6 pieces / 979
(um)        M6
===== ===== ============= ================ ================ ================
80    1,525 368 / 684 /   393 (28%)        685 (52%)        519 (53%)
            484
120   2,006 580 / 844 /   614 (44%)        848 (65%)        626 (64%)
            606
160   2,132 555 / 858 /   575 (41%)        859 (66%)        746 (76%)
            730
200   2,103 496 / 899 /   733 (37%)        901 (69%)        733 (75%)
            718
260   1,850 518 / 778 /   526 (38%)        780 (60%)        572 (58%)
            563
360   1,573 607 / 648 /   642 (46%)        651 (50%)        356 (36%)
            334
440   1,434 497 / 653 /   523 (37%)        653 (50%)        301 (31%)
            291
===== ===== ============= ================ ================ ================

At x = 160 um the crossing nets fill 58% of the 3,684 free horizontal
tracks, M6 more than M4 and M4 more than M2. The lower and upper halves of
the band are alike (M4 68% and 64%, M6 77% and 75% at x = 160 um). No cut is
near full, so the crossing demand alone does not explain the violations.
What M2 keeps free is also where the band's cells reach their pins, which
this count does not see.

Groups
------

=========================== =========== ======= =================================
Group at x = 160 um         nets        share   notes
=========================== =========== ======= =================================
scan chain (SI loads only)  376         17.6%   361 driven by repair buffers
u_tile0 to u_xbar           297         13.9%   tile bus to the link registers
u_tile1 to u_xbar           293         13.7%   tile bus to the link registers
slice link_out              267         12.5%   240 from ``u_slice1`` and
                                                ``u_slice5`` to u_axi0
slice lookup                251         11.8%   ``u_slice0`` and ``u_slice4``,
                                                159 pins each, to u_lookup
u_axi0 alone                228         10.7%   chunk buffers and W path
clock                       82          3.8%
u_tile0, u_tile1 alone      119         5.6%
slice ctrl                  65          3.0%    u_regs to six slices
slice link_in               47          2.2%
other                       107         5.0%    u_xbar 24, u_regs 11, mixed ends
total                       2,132       100%
=========================== =========== ======= =================================

Of the 2,132 nets, 1,616 are driven by a repair buffer and 6 by a hold
cell. Across the band the groups change with x:

==================== ==== ==== ===== ===== ===== ===== ===== =====
Group                x=80 120  160   200   260   320   360   440
==================== ==== ==== ===== ===== ===== ===== ===== =====
scan chain           113  267  376   462   420   378   335   180
tile buses to u_xbar 574  574  590   589   622   510   229   0
slice link_out       97   242  267   260   0     0     64    268
slice lookup         114  249  251   254   388   397   356   271
u_axi0, u_axi1       387  423  228   133   2     19    57    413
clock                91   97   82    74    66    59    20    99
slice ctrl           67   67   65    67    66    68    68    0
slice link_in        9    5    47    12    6     53    63    183
u_tile alone, other  73   82   226   252   280   285   381   20
total                1525 2006 2132  2103  1850  1769  1573  1434
==================== ==== ==== ===== ===== ===== ===== ===== =====

Measured as horizontal wire, the scan nets are the largest group in the
band and in the hot window:

================== =========== ====== ============== ======
Group              band (um)   share  x 120-200 (um) share
================== =========== ====== ============== ======
scan chain         133,399     16.2%  29,510         17.0%
u_tile0 to u_xbar  89,048      10.8%  23,528         13.6%
u_tile1 to u_xbar  88,472      10.8%  23,328         13.5%
u_axi0             52,303      6.4%   21,440         12.4%
slice link_out     78,075      9.5%   21,278         12.3%
slice lookup       122,465     14.9%  20,033         11.6%
clock              39,277      4.8%   8,349          4.8%
all groups         822,514     100%   173,424        100%
================== =========== ====== ============== ======

Slice ports and module placement
--------------------------------

Every slice has the same pins along its link edge, ctrl to the west, then
link_in, lookup and link_out. The spans are from the slice's west edge,
which lies at x = 5.616, 135.648, 265.680 and 395.712 um for the two
slices of each column.

=========== ========= ============ ===================================
Port group  per slice eight slices span from the west edge (um)
=========== ========= ============ ===================================
ctrl        70        560          2.1 to 13.1
link_in     286       2,288        13.2 to 58.6 (``link_in_data`` 256)
lookup      159       1,272        61.6 to 88.2 (``lookup_rsp_data``
                                   128, ``lookup_req_addr`` 27)
link_out    167       1,336        88.4 to 116.3 (``link_out_data``
                                   128, ``link_out_addr`` 34)
=========== ========= ============ ===================================

The flops keep their module's name after synthesis, the gates do not, so
the boxes below are of the named cells (flops, clock gates and a few
others).

=========== ===== ======= ===================== ==============
Module      cells in band box x0 y0 x1 y1 (um)  centroid (um)
=========== ===== ======= ===================== ==============
u_xbar      2,392 2,392   21.5 165.8 437.0      228.6 196.2
                          224.4
u_lookup    389   230     17.4 1.1 393.9 221.9  305.3 109.9
u_axi0      3,213 2,642   1.3 1.1 230.6 224.6   105.1 160.3
u_axi1      3,213 2,633   354.6 1.1 518.7 224.9 454.3 155.5
u_tile0     1,787 1,493   36.5 1.1 339.2 235.4  239.1 163.7
u_tile1     1,787 1,347   34.3 1.1 352.9 220.6  244.2 146.6
u_regs      246   246     2.9 165.2 381.0 224.1 25.6 201.0
=========== ===== ======= ===================== ==============

So the long horizontal runs are these. The two tile buses (about 290 bits
each) rise at x = 240 um and fan out to u_xbar's link registers beside
every column's link_in pins, 175 to 220 um to the west column and as far to
the east. The link_out pins of ``u_slice1`` and ``u_slice5`` (x = 224 to
252 um) feed u_axi0, whose flops sit between x = 60 and 140 um, about
130 um west. The lookup pins of ``u_slice0`` and ``u_slice4`` (x = 67 to
94 um) feed u_lookup, whose gather registers stand by the ``hdr_`` pins
(centroid x = 305 um), over 200 um east. All eight slices take the same pin order, so the link_out of
the second column faces away from its AXI port.

Scan hops
---------

The top's four chains were stitched by location after global placement
(45,012 um of estimated hop wire in reports/scan_chains.txt) and then
reordered after the clock tree by clock arrival, leaf cluster by leaf
cluster (reports/cts_scan_reorder.txt). Each change of cluster is a jump
to wherever the next cluster lies. The routed top now has:

=================================== ==========
Scan hops (source to SI pin)        value
=================================== ==========
hops                                12,987
under 10 um                         10,611
10 to 100 um                        1,641
100 to 200 um                       312
200 um or more                      423
Manhattan length                    264,863 um
buffers on scan hops                4,307
routed wire of buffered scan nets   186,570 um
hops inside the band across x = 160 560, 386 of them over 100 um in x
=================================== ==========

The buffered scan nets are 12.6% of the top's 1,479,543 um of routed
signal wire, and 376 of them cross x = 160 um in the band.

Cells and violations
--------------------

=========== ====== ====== ====== ==== ===== ====== ==========
x (um)      cells  flops  repair hold clock u_axi0 violations
=========== ====== ====== ====== ==== ===== ====== ==========
40 to 80    3,188  865    491    16   98    475    204
80 to 120   3,219  1,067  587    34   228   1,066  333
120 to 160  3,881  1,031  1,162  71   278   720    731
160 to 200  4,037  1,005  1,144  172  139   176    641
200 to 240  3,561  988    1,164  18   82    116    614
240 to 280  3,941  780    1,475  20   107   0      295
280 to 320  4,053  904    1,024  343  100   0      429
320 to 360  2,760  540    679    72   37    0      326
=========== ====== ====== ====== ==== ===== ====== ==========

Repair buffers are cells named by the placement and global route repairs
(place, wire, rebuffer, clone, load_slew and the port buffers). Between
x = 120 and 240 um they number about 1,160 per 40 um column, more than
the flops, and that is where the violations are.

Few nets detour. Of the 2,132 nets at x = 160 um, 2,003 are routed within
1.2 times their half-perimeter and none beyond 3 times, and the worst are
u_xbar nets at about 2.9.

What it suggests
----------------

The band's crossings take 58% of the free horizontal tracks at the worst
cut, so the route fails on the local load in x = 120 to 240 um (cells,
repair buffers and the pins that use M2) rather than on the wires passing
through. Two parts of that load are not set by the data flow. The scan
reorder by clock arrival left 735 hops over 100 um and 4,307 scan buffers,
and its nets are a sixth of the band's horizontal wire. Keeping the
placement's stitch order, or ordering the clusters by location and
repairing the hold of the few hops that need it, would take most of that
out. The link_out of the second column crosses the hot window to u_axi0
because every slice has the same pin order. Placing ``u_slice1`` and
``u_slice5`` mirrored in x would put their link_out pins at x = 138 to
166 um, next to u_axi0, at the cost of moving their lookup pins about
30 um away from u_lookup. The tile buses and the lookup responses are the
design's own traffic and stay.

Not checked
-----------

Only the second pass's wires and violations were read, since the initial
pass's were not kept. Cell pins, cell obstructions and the router's own
blockages on M2 were not counted against the tracks, and no cut was put on
an M5 strap column, where the M6 pads take tracks. Gates have no module
name after synthesis, so the module boxes hold flops and named cells only,
and a net is grouped by the flops within six levels of logic. Neither
change suggested above was tried, and their effect on hold, scan shift
timing, the grid's alignment and the slice abstract is not known.
