Runs
====

Each row is one run of the flow that decided something. Figures come from
the run's own reports (``build/LEVEL/reports/``), at the SS corner with the
SDC's 5% derates and 28 ps of setup uncertainty, at 943 ps. Placement runs
have ideal clocks, so hold is an ideal-clock figure, and their overflow
column gives the global placer's final density overflow. From the clock tree
on, hold is the worse of SS and FF, and overflow is that of global routing.

================== ====== ============ ============ ======== ========== ======== ========= ===== ============================
Run                Level  RTL          Stage        WNS (ps) TNS (ps)   Hold     Overflow  DRC   Area
================== ====== ============ ============ ======== ========== ======== ========= ===== ============================
slice_cell_count   slice  a290d10      synthesis    --       --         --       --        --    38,205 / 40,628 / 58,862
                                                                                                  cells at P = 1 / 2 / 4
slice_place_1      slice  a290d10      placement    +31.0    0.0        +13.8    0.100     --    6,331 um2 cells, 53.4%
slice_place_2      slice  a290d10      placement    +70.1    0.0        +14.1    0.100     --    6,352 um2 cells, 53.5%
slice_place_2      slice  a290d10      placement    +70.3    0.0        +14.1    0.100     --    6,352 um2 cells, 53.5%
(second repair)
top_place_1        top    cf1a698      placement    -395.3   -174,657   --       0.099     --    stopped in the report step
top_place_2        top    cf1a698      placement    -137.4   -5,295     +15.0    0.099     --    6,323 um2 cells, 75.3%
top_place_3 A      top    d81156b (1)  placement    -99.9    -99.9      +14.6    0.099     --    6,305 um2 cells, 75.3%
top_place_3 B      top    d81156b (1)  placement    -173.1   -23,490    +14.0    0.099     --    6,349 um2 cells, 75.3%
top_place_3 B      top    d81156b (1)  placement    -175.3   -25,435    +14.3    0.099     --    6,353 um2 cells, 75.3%
(second repair)
top_place_4 B      top    78c8583 (1)  placement    -320.2   -2,422     +14.0    0.100     --    6,768 um2 cells, 75.5%
top_place_5        top    67bd6a2      placement    -218.6   -4,799     +14.0    0.100     --    6,779 um2 cells, 75.5%
top_place_6        top    86bb10c      placement    +3.6     0.0        +14.0    --        --    7,001.5 um2 cells, 75.6%
slice_route_1      slice  a66f5f4 (2)  final        -27.0    -195       +0.1     0         0     6,814 um2 cells, 56.5%
top_cts_1          top    86bb10c      clock tree   -342.6   -120,224   -707.9   --        --    67,221 cells without fill
slice_route_2      slice  a340164 (2)  final        +24.5    0.0        +5.1     0         0     6,932 um2 cells, 57.1%
top_cts_3          top    cfabdf7 (3)  clock tree   -471.8   -194,633   -32.1    0         --    64,104 cells without fill
top_grt_4          top    b4e6692 (3)  global route -331.9   -33,419    -321.3   0         --    stopped in hold repair
top_cts_4          top    0447d29 (3)  clock tree   -333.3   -14,175    +8.7     --        --    61,092 cells without fill
top_route_1        top    9bcae29 (3)  global route -253.7   -3,732     +9.9     0         --    64,633 cells without fill
slice_route_4      slice  2246121 (2)  final        +1.3     0.0        -0.19    0         0     6,996 um2 cells, 57.2%
top_route_2        top    a4f1ee4 (3)  global route -182.0   -926       +10.0    0         --    63,344 cells without fill
top_route_3        top    2246121 (4)  global route -138.4   -1,032     +6.4     0         --    63,033 cells without fill
top_route_4        top    77152f8 (4)  final        -224.9   -18,022    -121.2   0         8,622 8,758 um2 cells, 76.5%
top_grt_5          top    80c25ec (5)  global route -256.2   -64,036    -0.7     0         --    65,921 cells without fill
top_route_5        top    e5feeb8 (6)  global route -344.3   -7,543     -45.1    0         --    66,246 cells without fill
top_route_5        top    e5feeb8 (6)  final        -395.8   -22,505    -53.8    0         9,556 8,917 um2 cells, 72.6%
top_route_6        top    f0d5d93 (7)  placement    -129.3   -148       +14.1    --        --    7,159 um2 cells, 75.7%
top_route_6        top    f0d5d93 (7)  global route -175.5   -6,369     -69.5    0         --    65,333 cells without fill
top_route_6        top    f0d5d93 (7)  final        -168.2   -20,623    -67.6    0         6,425 8,915 um2 cells, 76.6%
top_place_7        top    2bdfe2a      placement    -25.3    -45        +14.3    0.099     --    8,071 um2 cells, 76.2%
top_cts_5          top    6cc210d (8)  clock tree   -294.7   -37,885    +9.6     --        --    61,698 cells without fill
top_grt_7          top    f0d5d93 (9)  global route --       --         --       0         --    initial detailed pass 30,124
                                                                                                  violations (31,516 in top_route_6)
slice_route_5      slice  b2f15a2 (10) global route -2.8     -4.0       +19.6    0         --    7,079 um2 cells, 57.4%
slice_route_5      slice  b2f15a2 (10) final        +2.3     0.0        +11.4    0         0     7,079 um2 cells, 57.4%
top_cts_6          top    2bdfe2a (11) clock tree   -236.4   -36,537    -18.5    --        --    port branches; balance alone -249.8
                                                                                                  ps, -95,229 ps
top_route_7        top    2bdfe2a (12) placement    -38.3    -38        +14.2    0.098     --    8,057 um2 cells, 76.15%
top_route_7        top    2bdfe2a (12) clock tree   -167.2   -41,027    +10.0    --        --    67,988 cells without fill
top_route_7        top    2bdfe2a (12) global route -97.9    -27,291    +10.0    0         --    70,210 cells without fill
top_route_7        top    2bdfe2a (12) final        -121.8   -9,798     -60.2    0         4,515 70,210 cells without fill
slice_route_6      slice  245e045 (13) global route +5.3     0.0        +19.9    0         --    46,850 cells without fill
slice_route_6      slice  245e045 (13) final        -21.7    -115       +5.1     0         0     7,010 um2 cells, 57.25%
top_cts_7          top    2bdfe2a (14) clock tree   -47.3    -806       -39.5    --        --    hold repaired with SS and FF in
                                                                                                  one session
top_route_8        top    2bdfe2a (15) placement    -101.1   -152       +14.2    --        --    8,093 um2 cells, 76.17%
top_route_8        top    2bdfe2a (15) clock tree   -203.8   -59,226    +10.0    --        --    67,507 cells without fill
top_route_8        top    2bdfe2a (15) global route -14.4    -55        +10.0    0         --    68,419 cells without fill
top_route_8        top    2bdfe2a (15) final        -81.1    -2,328     -26.6    0         4,972 9,385 um2 cells, 76.81%
top_scan_8         top    2bdfe2a (16) clock tree   -204.9   -59,976    +10.0    --        --    64,740 cells without fill
top_scan_8         top    2bdfe2a (16) global route -16.6    -68        +10.3    0         --    65,386 cells without fill; initial
                                                                                                  detailed pass 19,777 violations
slice_eco_2        slice  e309c56 (17) final        +29.4    0.0        +11.1    0         0     7,012 um2 cells, 57.26%; SIGNOFF
                                                                                                  PASS
top_grid_9         top    2bdfe2a (18) clock tree   -185.1   -50,199    +10.0    --        --    65,416 cells without fill
top_grid_9         top    2bdfe2a (18) global route -24.5    -90        +10.1    0         --    66,074 cells without fill
top_grid_9         top    2bdfe2a (18) detailed     --       --         --       0         15    18,681 / 2,862 / 1,561 / 150
                                       route                                                      after passes 0 to 3, 15 after 64
top_lookup_9       top    (19)         global route -24.9    -165       +10.5    0         --    66,796 cells without fill; initial
                                                                                                  detailed pass 18,463 violations
slice_sram_1       slice  2bdfe2a (20) clock tree   +1.6     0.0        +11.6    --        --    46,433 cells without fill; SRAM
                                                                                                  views scaled to SS and FF
slice_sram_1       slice  2bdfe2a (20) global route +30.7    0.0        +19.9    0         --    7,026 um2 cells, 57.34%
shift_clocks_1     slice  2bdfe2a (21) placement    +19.3    0.0        +14.2    --        --    6,366 um2 cells, 53.58%
shift_clocks_1     slice  2bdfe2a (21) clock tree   +1.9     0.0        +14.8    --        --    46,017 cells without fill
shift_clocks_1     top    2bdfe2a (21) placement    -89.5    -90        +13.8    --        --    8,090 um2 cells, 76.17%
shift_clocks_1     top    2bdfe2a (21) clock tree   -201.8   -75,315    +10.0    --        --    65,310 cells without fill
slice_route_7      slice  2d5f3b0 (22) clock tree   +3.6     0.0        +14.2    --        --    47,816 cells without fill
slice_route_7      slice  2d5f3b0 (22) global route +18.3    0.0        +17.2    0         --    7,198 um2 cells, 58.32%
slice_route_7      slice  2d5f3b0 (22) detailed     --       --         --       0         0     17,287 / 2,680 / 1,927 after
                                       route                                                      passes 0 to 2, 0 after 8
top_route_10       top    2d5f3b0 (22) placement    +0.4     0.0        +13.0    --        --    9,374 um2 cells, 76.81%
top_route_10       top    2d5f3b0 (22) clock tree   -242.1   -43,619    +8.8     --        --    71,432 cells without fill
slice_route_7      slice  2d5f3b0 (23) final        +6.7     0.0        +4.6     0         0     7,198 um2 cells, 58.32%
top_route_10       top    2d5f3b0 (22) global route -32.2    -54        +10.2    0         --    71,947 cells without fill
top_route_10       top    2d5f3b0 (22) detailed     --       --         --       --        99    stopped by the 5 h time-out
                                       route                                                      in pass 15
slice_route_7      slice  2d5f3b0 (24) final        +6.7     0.0        +4.6     0         0     7,198 um2 cells, 58.32%; SIGNOFF
                                                                                                  PASS
top_route_11       top    2d5f3b0 (25) detailed     --       --         --       --        99    after pass 14; stopped in pass
                                       route                                                      15 (guides tiles)
top_route_12       top    699dbd8 (26) detailed     --       --         --       --        99    after pass 14; stopped in pass
                                       route                                                      15 (guides tiles)
slice_route_8      slice  2d5f3b0 (27) final        +6.7     0.0        +4.6     0         0     7,198 um2 cells, 58.32%; SIGNOFF
                                                                                                  PASS; views as committed
top_route_13       top    2d5f3b0 (27) detailed     --       --         --       0         40    after 33 passes, at the
                                       route                                                      slices' east and west edges
top_route_13       top    2d5f3b0 (27) final        -74.3    -147       -26.9    0         40    71,947 cells without fill
top_route_14       top    2d5f3b0 (28) detailed     --       --         --       0         2,689 after pass 2; stopped in pass
                                       route                                                      3 by the session's end
slice_route_9      slice  2d5f3b0 (29) final        +6.7     0.0        +4.6     0         0     7,198 um2 cells, 58.32%; SIGNOFF
                                                                                                  PASS; views as committed
top_route_15       top    2d5f3b0 (29) placement    -4.9     -14        +13.8    --        --    9,379 um2 cells, 76.81%
top_route_15       top    2d5f3b0 (29) clock tree   -293.7   -49,052    +10.0    --        --    70,967 cells without fill
top_route_15       top    2d5f3b0 (29) global route +2.3     0.0        +10.3    0         --    73,040 cells without fill; hold
                                                                                                  at SS
top_route_15       top    2d5f3b0 (29) detailed     --       --         --       0         5     after 23 passes, V6 cuts at the
                                       route                                                      route's own keep-outs
top_route_15       top    2d5f3b0 (29) final        -37.8    -560       -33.0    0         5     73,040 cells without fill
slice_route_10     slice  2d5f3b0 (30) clock tree   +1.1     0.0        +12.4    --        --    48,400 cells without fill
slice_route_10     slice  2d5f3b0 (30) global route +14.8    0.0        +18.7    0         --    7,264 um2 cells, 58.69%
slice_route_10     slice  2d5f3b0 (30) final        +2.5     0.0        +5.4     0         0     7,264 um2 cells, 58.69%; SIGNOFF
                                                                                                  PASS; views as committed
slice_route_11     slice  2d5f3b0 (31) final        +2.5     0.0        +5.4     0         0     7,264 um2 cells, 58.69%; views as
                                                                                                  committed; no sign-off run
top_route_16       top    2d5f3b0 (31) placement    +0.1     0.0        +13.8    --        --    9,393 um2 cells, 76.82%
top_route_16       top    2d5f3b0 (31) clock tree   -269.1   -56,935    +10.0    --        --    73,459 cells without fill
top_route_16       top    2d5f3b0 (31) global route -179.8   -32,824    +20.0    0         --    76,457 cells without fill; hold
                                                                                                  at SS and FF
top_route_17       top    2d5f3b0 (32) clock tree   -256.1   -50,212    +7.0     --        --    72,819 cells without fill
top_route_17       top    2d5f3b0 (32) global route -217.0   -15,948    +20.0    0         --    76,040 cells without fill; hold
                                                                                                  at SS and FF
================== ====== ============ ============ ======== ========== ======== ========= ===== ============================

(1) With the AXI engine taken from the working tree while it was being
changed, so not exactly the committed RTL.

(2) Flow commit; the slice RTL is that of a290d10. Routed figures are from
the extracted layout: setup at SS, hold at FF, global-route overflow and
detailed-route violations, as signoff's whole run also read them.

(3) Flow commit; the RTL is that of 86bb10c, and the slices are the routed
slice of ``slice_route_2``. The global-route row gives setup after its
repair and hold at SS before its repair.

(4) Flow commit; the RTL is that of 86bb10c, and the slices are the routed
slice of ``slice_route_4``. Built by make. The final row gives setup at SS
and hold at FF on the extracted layout, and the detailed router's
violations after its two passes.

(5) As (4), with hold at FF repaired after global routing in a session of
its own. Setup and hold are read with each corner alone, after its
repairs; not taken to detailed routing.

(6) As (4), on a band two strap pitches taller (die 534.600 x 400.950 um),
with the slices' tree set at the top's latest register group and the
constraints read again on the global routes. Setup and hold are read with
each corner alone, after the stage's repairs; the final row as in (4). The
flow then went back to that of (4).

(7) Flow commit; the RTL is that of c19e839 (the AXI ready select), and
the slices are those of (4). Built by make, with the top's M5 straps every
10.8 um and a placement density of 0.25. The placement row's WNS is a scan
hop that the functional mode holds off (-11.0 ps on functional paths); the
global-route row gives the stage's SS report, hold at SS; the final row as
in (4).

(8) Flow commit with the clock structure at a trim tolerance of 25 ps, on
the placed top of (7), run directly at four threads. The current tree on the
same placement reads -281.3 ps, -10,984 ps and +8.8 ps (runs/top_cts_5.rst).

(9) Scratch sessions on the databases of ``top_route_6``: global routing
with resistance-aware layer assignment and every track of M6 and M7, then
the initial detailed pass alone, without repair or timing.

(11) Scratch clock tree sessions at four to six threads on the placement
of ``top_place_7``, flow of fb53161 without the slice input branches; the
hold column is the worse of SS and FF (runs/top_cts_6.rst).

(12) Flow commit fb53161, built by make at eight threads, with the slices
of ``slice_route_4``. The clock tree row gives setup at SS and hold at FF
after the stage's sessions; the global-route row the stage's SS report.

(10) Flow commit; the slice RTL is that of a290d10. Built by make at six
threads from synthesis, with register names kept through synthesis, the
top's group balancing and hold repaired to 20 ps after global routing. The
global-route row gives that stage's report (setup at SS, hold at FF), the
final row as in (2).

(13) Flow commit; built by make at six threads from synthesis with the
outline frozen at 118.368 x 153.360 um. Rows as in (10); the final hold is
the worst corner (FF).

(14) Scratch clock tree session at six threads on the placement of
``top_route_8``, with hold repaired for SS and FF in one session; setup at
SS and the worse hold of SS and FF, each corner read alone
(runs/top_cts_7.rst).

(15) RTL 2bdfe2a, built by make at the pinned threads on the slices of
``slice_route_6``, whose clock tree views the top was built on up to
detailed routing (flow commits cee2341 and 3e389f3). Rows as in (12); the
final row's hold is the worst of the three corners, and its DRC column the
router's violations after two passes.

(16) Scratch sessions at eight threads on the placement of ``top_route_8``
with the scan chains reordered in 10 ps bands of clock arrival
(runs/top_scan_8.rst). Rows as in (15); the global-route row's DRC note is
the initial detailed pass at eight threads.

(17) Flow commit; the slice of ``slice_route_6`` after one ECO round with
the clock sinks, built by make at six threads from 6_route.odb. Rows as in
(13); the slice's whole sign-off run passes (runs/slice_eco_2.rst).

(18) Scratch sessions of the flow with the rail straps on M3, at six
threads to global routing and 14 in detailed routing, from the floorplan of
``top_route_8`` (runs/top_grid_9.rst). Rows as in (16); the detailed-route
row gives the router's violations after its whole schedule of 64 passes
(3 h 2 min at 14 threads).

(19) As (18) at four threads, with the lookup router's select merged by
slice column in kept units of a scratch copy of the RTL, not committed
(runs/top_lookup_9.rst).

(20) Flow commit 5586ab6 at five threads, from an empty build
folder, with the SRAMs' SS and FF views scaled from the kit's typical view
and the 10% SRAM derate on top (runs/slice_sram_1.rst). Every figure rests
on those views and is an estimate.
(21) Flow commit 6f12c28 at four threads, the shift mode with the scan
flops' SE pins held in place of scan_en. Placement by make, the clock tree
stage run directly, the top on the slice's clock tree views; shift hold is
in runs/shift_clocks_1.rst.

(22) ``make signoff`` on commit 2d5f3b0 from an empty build folder, the
slice at six threads and the top at eight beside it (runs/slice_route_7.rst,
runs/top_route_10.rst). Every figure rests on the SRAMs' scaled views and is
an estimate.

(23) The routed slice of (22), extracted at each corner, with one Vt swap
by the ECO stage of the flow of commit 275967b and no repair round; its
sign-off run is in README.rst, Sign-off.

(24) The routed slice of (22) after the ECO stage of the flow of commit
360b3d8, which also swapped the clock tree buffer ``delaybuf_7_clk`` to LVT
for the clock-path slew limit, and its whole sign-off run
(runs/slice_route_7.rst, Sign-off).

(25) The top's detailed route of (22) again, alone at 14 threads, on the
flow of commit 520634a (runs/top_route_11.rst).

(26) The top rebuilt from synthesis on the flow of commit 699dbd8, whose
placement, clock tree and global route gave the figures of (22) again, and
its detailed route with the count set to 15 (runs/top_route_12.rst).

(27) The flow of commit acec1f9 from an empty build folder on a new
machine, the stages of ``make signoff`` started by hand in its order, the
top's detailed route beside the slice's (runs/slice_route_8.rst,
runs/top_route_13.rst). The placement, clock tree and global route of both
levels gave the figures of (22) again. The top's final row gives setup at
SS and hold at FF, extracted, after the ECO stage's Vt swaps.

(28) The top's detailed route of (27) on its global route, with the V6
keep-outs of commit 8d234ce (runs/top_route_14.rst).

(29) The flow of commit 1ae79a2 from an empty build folder on a new
machine: the top on the routed slice's views, with M9 straps every 5.4 um,
repair after global routing 40% below the slew limit and M7 keep-outs at
the slices' east and west edges from the first global route on
(runs/slice_route_9.rst, runs/top_route_15.rst). The top's final row gives
setup at SS and hold at FF, extracted, after the ECO stage's Vt swaps.

(30) The flow of commit ae90eb7: clock nets over 66 ps at SS split behind
new buffers before the balance, every clock network pin held to the
clock-path limit by the ECO stage's swaps and the own check, and a hold
miss mended by a faster flavour of the capture register's clock buffer
(runs/slice_route_10.rst). The final row gives setup at SS and hold at FF,
extracted, after the ECO stage's Vt swaps.

(31) The flow of commit 51f3bde from an empty build folder on a new
machine: the top on the slice's committed views, with clock nets over 60 ps
at SS split, port registers gathered to their clock's mean, and hold
repaired at FF in func and at FF and SS in shift after global routing
(runs/top_route_16.rst). The global route row gives setup at SS after the
FF session's hold buffers, and hold at the worse of SS and FF.

(32) The flow of commit 36812b2 on the placement of (31): the clock split
before the slices' tree is set, and the FF hold session after global
routing with SS loaded beside FF (runs/top_route_17.rst). The top was not
routed.

Area is the standard-cell area with taps, and the utilization counts the SRAMs
(slice) or the slices (top) as signoff does. The top's own cells fill 11% of
the area that the slices leave free.

Records
-------

* slice_cell_count.rst: cells per unit at each legal ``PIXELS_PER_CYCLE``.
* slice_place_1.rst: first slice placement, timing met, scan enable left
  without a buffer tree.
* slice_place_2.rst: scan enable repaired, worst path in the quadtree.
* top_place_1.rst: the placement-stage slice model carried the unbuffered
  clock net as a 0.7 to 2 ns clock tree path.
* top_place_2.rst: the AXI ready inputs miss the clock by up to 137 ps.
* top_place_3.rst: port registers placed in the south strip, and the tile
  head to crossbar hop that then sets the clock.
* top_place_4.rst: taps left out beside held port registers, and the core
  reset path into the AXI engines.
* top_place_5.rst: the strobe register with a local reset copy, and the band
  to strip paths of the AXI engines that remain.
* top_place_6.rst: with setup repair at placement and the AXI engines' band
  stage registers, the placed top meets at SS.
* slice_route_1.rst: the first routed slice, its clock tree and scan fixes,
  and its whole sign-off run.
* top_cts_1.rst: the top's clock tree against the slices' insertion delay,
  a misread insertion value, and the divided clock's late tree.
* slice_route_2.rst: the slice meets timing at every corner; its whole
  sign-off run, with the VSS drop of one row open.
* top_cts_2.rst: sessions that decided the group balancing, the divided
  clock's alignment and hold repair one corner at a time.
* top_cts_3.rst: the balanced tree, and global routing over the slices once
  M7 is open there.
* top_grt_4.rst: setup repair on the global routes without buffer removal,
  and the hold at SS that its Vt swaps left.
* top_cts_4.rst: the slices on a tree of their own, which halves the hold
  cells and takes the top's clock latency from 1,303 to 847 ps.
* top_route_1.rst: the top on the slices' own clock tree through global
  routing and the first detailed pass, which leaves 45,714 violations.
* slice_route_3.rst: the slice grid without an SRAM halo, which brings the
  VSS drop to 0.95%, built apart at four threads.
* ci_checks.rst: what the CI checks caught on the real design while they
  were written, and the landing check cut from 2,672 s in series to 1,130 s
  in two lanes, with the top's pdn stage from 584 s to 194 s on the same grid.
* slice_eco_1.rst: the engineering change stage passes the routed slice on
  unchanged, with byte-identical final files, and a trial of its repair path
  with raised margins.
* slice_route_4.rst: the grid fix built by make, its whole sign-off run
  failing only on 0.19 ps of hold at FF, and the ECO round's fault.
* slice_route_5.rst: register names through synthesis, the trunk-aware
  clock balancing, hold repaired to 20 ps after global routing, and the ECO
  round's RSZ-0074.
* top_route_2.rst: the top's cells spread over the band and kept out of the
  channels, the slices' grid halo on the band's edge, and the GDS writer's
  misplaced mirrored slices.
* top_route_3.rst: the top built by make through global routing on the new
  slice, and its detailed route stopped by the memory limit.
* top_route_4.rst: both levels built by make from an empty folder to GDS,
  the top's two-pass route with 8,622 violations, and ``make signoff`` on
  both levels with the project's own checks.
* top_grt_5.rst: hold at FF repaired after global routing, which moves the
  miss to setup at SS on the same paths, and uneven layer shares that
  global routing could not meet in time.
* top_route_5.rst: the top on a taller band, with the slices' clock set at
  the top's registers, a slow slew repair on the global routes'
  parasitics, and a detailed route of the taller band that is no better;
  the flow went back to that of top_route_4.
* top_route_6.rst: the AXI ready select (RTL c19e839), M5 straps every
  10.8 um and a placement density of 0.25: 6,425 route violations against
  8,622, better setup, hold and port skew on the routed top, and a new VSS
  drop miss in the south strip; the whole sign-off of both levels and the
  project's own checks.
* top_cts_5.rst: the top's clock built as a structure of equal BUFx12f
  stages, which holds the port groups and the slices in order at every
  corner with half the delay cells, but loses setup and takes more hold
  cells at the clock stage than the balance.
* top_grt_7.rst: why holding back more of M2 to M4 does not route in time,
  resistance-aware layer assignment for the band's long wires (initial
  pass 30,124 violations against 31,516, more of them on M6 at the straps'
  via stacks), which the flow takes for global routing.
* top_place_7.rst: the register slices at the AXI pins and the tile ports'
  early ready (RTL 2bdfe2a) at placement, where every port input meets a
  strip flop.
* top_pdn_7.rst: six-row via arrays from M5 to M8 and 5.4 um straps in the
  south strip, with the grid stage's own checks, and the drop they give
  when rebuilt on the routed top of top_route_6 (an estimate).
* top_cts_6.rst: the clock tree on RTL 2bdfe2a, where FF hold cells at the
  port pins cost the ready paths their setup, and the port input branches
  that keep those cells off whole fan-outs.
* top_route_7.rst: the top on RTL 2bdfe2a with the new grid, the slices'
  5% derate and the port branches, built by make through global routing,
  with stage times and the clock groups at each corner.
* slice_route_6.rst: the slice at the frozen outline, routed clean, with
  its sign-off run beside the top's route and an ECO trial on it.
* top_cts_7.rst: where the top's port groups drift after the tree (in
  detailed routing), two tree changes that were rejected, and hold repaired
  with SS and FF in one session.
* top_route_8.rst: the top built on the slice's clock tree views beside
  the slice's route by one make signoff, with stage times and its sign-off.
* top_band_census.rst: what crosses the top's band in ``top_route_8``, by
  layer and by logic, with the scan hops as the largest group.
* top_scan_8.rst: the top's scan chains reordered in bands of clock
  arrival, through the clock tree, global routing and the initial detailed
  pass, and the router's whole schedule continued on ``top_route_8``.
* slice_eco_2.rst: the slice's ECO round through make, the clock sinks it
  moves, and the slice's sign-off run on the result.
* top_grid_9.rst: the band's rail straps moved from M5 to M3, their drop
  estimated on the routed top of ``top_route_8``, and the router's whole
  schedule on the new grid.
* top_lookup_9.rst: the lookup responses merged by slice column, through
  the initial detailed pass; not taken into the RTL.
* slice_sram_1.rst: the slice to global routing on SRAM views scaled to SS
  and FF, with the worst path into and out of each SRAM.
* shift_clocks_1.rst: the shift mode with every gated register clocked, the
  placement check failing on a held clock gate again, and shift hold
  repaired at the clock tree on both levels.
* rtl_rate_10.rst: the tile port's grant with ENABLE low, the packer's
  queue against header line writes, and the engines' six-slot rings for the
  W rate, with the bench figures before and after.
* slice_route_7.rst and top_route_10.rst: both levels on the RTL of commit
  2d5f3b0 by one make signoff: the slice routed, its stopped ECO round,
  its Vt swaps and its whole sign-off run, and the top's detailed route
  stopped by its time-out.
* top_route_11.rst: the top's detailed route alone, pass by pass, its
  first guides tiles pass stalled on one worker, and the flow's route cut
  to 15 passes with the top's ECO rounds held back.
* top_route_12.rst: the same route on commit 699dbd8, which ran pass 15
  as well, since the router runs passes 0 to the count given, and stalled
  in it again; the count is now 14.
* slice_route_8.rst: the slice of commit 2d5f3b0 built again from an empty
  folder, identical to ``slice_route_7`` down to its views, and its whole
  sign-off run.
* top_route_13.rst: the top of commit 2d5f3b0 routed by the stepped route
  to 40 violations at the slices' edges, through its ECO and final stages
  and GDS, with its sign-off run, flat timing and port skew.
* top_route_14.rst: the top's route with V6 keep-outs at the slices'
  edges, stopped in pass 3, with the cuts the guide-following passes put
  inside the keep-outs.
* slice_route_9.rst: the slice of commit 2d5f3b0 built again from an empty
  folder, as in ``slice_route_8``, its whole sign-off run, and its clock
  tree stage's timing models against its routed ones.
* top_route_15.rst: the top of commit 2d5f3b0 on the routed slice's views,
  with the denser M9 grid, the deeper slew repair and the M7 keep-outs at
  the slices' edges: 5 route violations, its ECO and final stages, GDS,
  sign-off run, flat timing and port skew.
* slice_route_10.rst: the slice's clock network against the clock-path slew
  limit, read in full on ``slice_route_9`` (62 pins over at SS) and on the
  slice with its clock nets split (none over), the ECO stage's clock swap
  for a 1.0 ps hold miss, its own checks and its whole sign-off run.
* slice_route_11.rst: the slice of commit 2d5f3b0 built again from an
  empty folder on the flow of commit 51f3bde, with the figures and views of
  ``slice_route_10``.
* top_route_16.rst: the top of commit 2d5f3b0 on the slice's committed
  views of ``slice_route_10``, with its clock nets split, its port
  registers gathered and hold repaired at FF and in shift after global
  routing: the stages to the global route, whose FF session cost 151 ps of
  SS setup, and the detailed route stopped in its first pass.
* top_route_17.rst: the same top with the split before the slices' tree and
  the FF hold session with SS loaded: 217 ps short of setup at SS after
  global routing, on the port paths from the AXI ready inputs, and not
  routed.
