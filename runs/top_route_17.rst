Top route 17: the top of commit 2d5f3b0 to its global route, with SS setup kept by the FF hold repair
=====================================================================================================

The RTL of commit 2d5f3b0 on the flow of commit 36812b2, on the slice's
committed views (views/fbc_slice, the routed views of ``slice_route_10``):
``make grt LEVEL=fbc_top`` from the placement of ``top_route_16``, whose
inputs did not change. Against ``top_route_16`` the flow changed in two
ways, each for a miss of that run (runs/top_route_16.rst):

- The global route stage's functional FF session loads SS beside FF, so
  that its hold repair keeps SS setup.
- The clock tree stage splits slow clock nets before it sets the slices'
  own tree 75 ps after the latest register group.

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Clock tree                28 min     setup -256.1 ps at SS, hold +13.3 ps at
                                     SS and +7.0 ps at FF
Global route              1 h 27 min setup -217.0 ps at SS, hold +22.2 ps at
                                     SS and +20.0 ps at FF, no overflow, no
                                     slew miss
========================= ========== ========================================

The top was not routed: its global route is 217 ps short of setup at SS.

Clock tree
----------

The split, now ahead of the slices' tree, took 306 buffers in three
passes and left no net over 60 ps on estimated wires. The slices' tree then
stood against the latest register group at 927.5 ps and set the slices at
1,014.0 ps (reports/cts_block_tree.txt); the balance brought the clk groups
to 888.1 to 918.5 ps at SS. The gathering moved 31 port registers, to
within 36.5 ps (clk) and 25.7 ps (cfg_clk) of their means. Setup repair
left SS at -256.1 ps (TNS -50.2 ns); the FF session added 2,151 hold
buffers for 1,979 endpoints, and hold ended at +7.0 ps at FF.

Global route
------------

The first global route had no overflow, 1,539,414 um of wire. Slew repair
inserted 1,924 buffers in 1,135 nets and resized 525 cells; setup repair at
SS took the worst slack from -263.3 to -23.0 ps, and hold repair at SS
added 89 buffers. The FF session, with SS loaded beside FF, found 1,135
endpoints below the 20 ps margin and added 1,091 hold buffers; it ended
with RSZ-0064, unable to repair every hold check, at -455.0 ps on
``cfg_arready``, a ``cfg_clk`` port whose hold, with both corners in one
session, counts the slow corner's latency up to the divider at FF as well
(the reason the top times FF apart). The shift sessions added 25 buffers at
FF and none at SS. Timed each corner alone after the last session, the
stage ends at -217.0 ps of setup at SS (TNS -15.9 ns, against -32.8 ns in
``top_route_16``), +121.1 ps at FF, and hold +22.2 ps at SS and +20.0 ps at
FF.

The worst SS paths run from the AXI ready inputs into the engines' AW
address and W data registers (``axi1_awready`` to
``u_axi1.axi_awaddr[39]``: two HB4 hold cells of 106 and 118 ps on the
path), then the slices' base register inputs. Of the 200 endpoints that the
report lists, 68 are ``u_axi0`` and ``u_axi1`` AW address registers and 66
W data registers (reports/grt_SS_setup_SS.rpt). These are the port paths
that missed hold at FF on the routed top of ``top_route_15``. Their hold
window at FF and setup window at SS do not overlap with the clock tree as
it stands, so that hold repair at FF costs SS setup whether or not SS is
loaded beside it.

What follows
------------

The hold sessions after global routing are turned off at the top
(``route_hold_apart 0`` in flow/fbc_top/settings.tcl), so that the stage
again repairs hold at SS alone, as in ``top_route_15``. The port paths from
the AXI ready inputs need their FF hold and SS setup brought into one
window by the clock tree or by the port budgets (design review R23) before
FF hold can be repaired ahead of the route.
