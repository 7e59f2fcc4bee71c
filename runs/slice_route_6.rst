Slice route 6: the frozen outline
=================================

The slice rebuilt by ``make gds views LEVEL=fbc_slice`` from an empty slice
folder on commit 245e045, at six threads, with the RTL of 2bdfe2a. The
flow is that of ``slice_route_5`` with the floorplan holding the outline
frozen with the RTL, 118.368 x 153.360 um, instead of sizing it from the
netlist. The routed views were written by the views script of commit
cee2341, which writes them as before. Its sign-off ran inside ``make
signoff`` (``signoff run signoff/fbc_slice.toml -j 3 --record``) beside the
top's detailed route.

Stage times
-----------

================= ========= ===========
Stage             Threads   Time
================= ========= ===========
synthesis         6         0 min 56 s
floorplan         6         0 min 16 s
power grid        6         0 min 53 s
placement         6         2 min 22 s
clock tree        6         2 min 53 s
global route      6         6 min 22 s
detailed route    6         1 h 36 min
ECO (timing only) 6         2 min 1 s
final             6         2 min 15 s
GDS and views     6         2 min 11 s
sign-off          3 jobs    50 min
================= ========= ===========

The clock tree views for the top (``make views-cts``, three sessions) took
2 min 3 s beside the detailed route. The detailed route took eight passes:
15,913 violations after the initial one, then 2,546, 1,864, 102, 6, 4, 4
and 0.

Results
-------

=============================== ===================== =====================
                                ``slice_route_5``     ``slice_route_6``
=============================== ===================== =====================
outline                         118.368 x 153.900 um  118.368 x 153.360 um
utilization, placed / routed    --                    53.6% / 57.25%
cells (fill and decap left out) 47,785                46,850
global route, SS setup          --                    +5.3 ps
setup SS / TT / FF, extracted   +2.3 / +247.6 /       -21.7 / +207.9 /
                                +316.5 ps             +306.8 ps
hold SS / TT / FF, extracted    +35.0 / +22.7 /       +18.2 / +11.6 /
                                +11.4 ps              +5.1 ps
router's violations             0                     0
port registers at the tree      within 13.4 ps        within 13.1 ps
=============================== ===================== =====================

Sign-off (build/checks/signoff_fbc_slice.log)::

    FAIL  slack        35 of 36 items passed, 1660 s
            fail setup/func/SS: -0.021721 ns (at least 0), u_reader.pass_buffer[0]_reg/QN to u_quadtree.scan_pixels[8]_reg/D; 11 of 19466 endpoints miss, by 0.1153 ns in all
    FAIL  clocks       7 of 10 items passed, 2662 s
            fail port_skew/func/SS/clk: 0.051023 ns (at most 0.04715), u_link_rx.g_level[4].g_node[10].value[110]_reg/CLK at 0.4972, mean 0.4461; 3 of 686 port registers over
            fail slew/func/TT: 63.38 ps (at most 60), u_link_rx.g_level[4].g_node[10].value[180]_reg/CLK; 1 of 9468 pins over
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL fbc_slice (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The electrical check failed only on the stale pending row of
``slice_route_5``'s slew pin: no pin is over a limit now, and the row was
removed. DRC, LVS, IR, the RTL and gate comparisons, bench, mutants,
coverage and the committed views (``rebuilt``) pass.

Cause
-----

The outline is 0.54 um shorter than that of ``slice_route_5`` and the same
as that of ``slice_route_4``, at the same netlist. Global routing read
+5.3 ps at SS after repair aimed at 30 ps, and extraction took 27 ps
from the quadtree's scan-pixel registers, as it did in ``slice_route_1``.
The clock tree stage had the port registers within 13.1 ps of their mean,
and three of them ended 51.0 ps after it: the leaf of
``u_link_rx.g_level[4].g_node[10]`` moved in detailed routing, which is how
the top's trunks move (runs/top_cts_7.rst).

ECO trial
---------

A scratch copy of the routed database with one ECO round
(flow/scripts/eco.tcl, eco_rounds 1, four threads) resized 50 cells (13 up,
37 Vt) and cloned one, which took setup at SS from -21.7 to +30.7 ps on
the extracted wires, and put three hold buffers on ``u_link_rx`` scan
inputs. Its incremental global route then stopped with GRT-0116 (routing
finished with congestion), before detailed routing. The same round with
``-allow_congestion`` on that step (a scratch copy of flow/scripts/eco.tcl,
not the flow) reached detailed routing, whose first three passes left
3,127, 512 and 417 violations. Two earlier starts of it, at four threads,
were stopped by a memory guard that kept the top's detailed route and
sign-off alive (47 GB shared with both). The round then routed clean through
make and the slice was signed off on it (runs/slice_eco_2.rst).
