Top scan 8: chains reordered in bands of clock arrival
=====================================================

The band census of ``top_route_8`` (runs/top_band_census.rst) found the
scan hops to be the largest group of the band's horizontal wire, with 735
hops over 100 um and 4,307 buffers on them. The four chains of the top are
stitched by location after global placement, each in a strip of the die,
and the clock tree stage then reorders each chain leaf cluster by leaf
cluster from the latest clock to the earliest, so that no hop needs hold
cells. Consecutive clusters in that order lie anywhere along the strip, so
each chain crosses its strip about once a cluster.

All sessions below ran outside make on copies of the databases of
``top_route_8`` (RTL 2bdfe2a, slices of ``slice_route_6`` on their clock
tree views), with the clock tree, global routing and detailed routing
scripts of the flow as committed with this record, at eight threads.

Orders compared
---------------

The flops of each chain, their leaf nets and their SS clock arrivals were
read from 5_cts_tree.odb of ``top_route_8`` by scripts/scan_order_dump.tcl
and reordered by scripts/scan_order_study.py::

    env LEVEL=fbc_top OUT_DIR=build/scan_study BUILD_DIR=build THREADS=1 \
      TREE_DB=build/fbc_top/5_cts_tree.odb SLICE_VIEWS_DIR=build/fbc_slice/views_cts \
      openroad -no_init -exit scripts/scan_order_dump.tcl
    python3 scripts/scan_order_study.py build/scan_study/scan_dump.txt

Hops
are Manhattan distances between consecutive flops. A hop "to a later
clock" changes leaf and lands on a flop whose arrival is more than 5 ps
later than its source's.

================================ ============ ============ ===============
Order                            hops (um)    leaf changes to a later clock
                                                           by over 5 ps
================================ ============ ============ ===============
cluster by cluster (the flow)    263,510      1,530        19
nearest flop in 10 ps bands      44,062       7,876        644
nearest cluster in 10 ps bands   76,865       1,492        115
nearest cluster in 20 ps bands   70,517       1,492        243
nearest cluster in 40 ps bands   68,558       1,492        292
================================ ============ ============ ===============

Mixing the flops of a band took the shortest hops but changed leaf on
most of them. Taken through the clock tree stage, it added 6,012 hold
buffers in the FF session against 1,292, and 2,440 cells in all, so it was
dropped. Taking the nearest cluster inside each 10 ps band keeps the
cluster walk and its few hops to later clocks, and cuts the hop length by
71%. The flow now does that for the top (``scan_reorder_band 10`` in
flow/fbc_top/settings.tcl); the stage reports the hop length before and
after (reports/cts_scan_reorder.txt), which on 5_cts_tree.odb of
``top_route_8`` read 263,510 um and 77,725 um.

Clock tree and global routing
-----------------------------

================================ ================ ================
Figure                           ``top_route_8``  10 ps bands
================================ ================ ================
buffers from repair_design       3,846 (746 nets) 253 (65 nets)
hold buffers, SS / FF session    1,297 / 1,292    1,482 / 1,934
cells after the clock tree       67,507           64,740
clock tree SS setup WNS, TNS     -203.8 ps,       -204.9 ps,
                                 -59.2 ns         -60.0 ns
global route wire, first pass    1,589,210 um     1,383,590 um
global route M2 / M4 / M6 usage  30.1 / 36.6 /    23.8 / 32.0 /
                                 25.3%            18.4%
global route overflow            0                0
setup after global routing       -14.4 ps,        -16.6 ps,
repair, WNS and TNS              -0.055 ns        -0.068 ns
cells after global routing       68,419           65,386
================================ ================ ================

The SS hold session adds 185 buffers and the FF session 642 more than
before, on the hops between clusters that now reach a later clock. Setup
at the tree and after global routing stays within 2.2 ps of the old
order.

Initial detailed pass
---------------------

``detailed_route`` on the new 6_grt.odb, with the flow's two passes, at
eight threads (``top_route_8`` ran at 14):

=========================== ======================= =======================
Initial pass                ``top_route_8``         10 ps bands
=========================== ======================= =======================
violations                  28,390                  19,777
M2 shorts, end-of-line      2,680, 5,421 + 1,237    1,696, 4,011 + 877
keep-out and spacing
M4 shorts, end-of-line      1,221, 1,383 + 286      790, 790 + 158
M6 shorts and spacing       1,899, 1,365            1,036, 904
routed wire                 1,479,344 um            1,278,552 um
time                        34 min 51 s at 14       41 min 23 s at 8
                            threads                 threads
=========================== ======================= =======================

The second pass was stopped before it ended to free the machine for the
slice's sign-off, so the two-pass count on this order is not known.

The router's whole schedule
---------------------------

Before the scan order was changed, the two-pass route of ``top_route_8``
(6_route.odb, 4,972 violations) was read into ``detailed_route
-droute_end_iter 64`` at eight threads, which keeps the routed wires and
works on the violations. Its first pass took 45 minutes and left 4,451
violations, and its second was stopped at half way with the count
unchanged, so the route does not converge from there in a build's time.

What was not checked
--------------------

The top has not been built by make with this order. The reordered chains were not simulated (the scan shift check runs on a
whole build), and shift-mode hold and setup were not read in these
sessions. The slice keeps the old order, which it routes clean with.
