Top route 16: the top of commit 2d5f3b0 on the slice of slice_route_10
======================================================================

The RTL of commit 2d5f3b0, with the ENABLE mend and the six-slot write
engines, on the flow of commit 51f3bde, from an empty build folder on a new
machine: ``make pdn`` and ``make grt LEVEL=fbc_top``, then ``make route
LEVEL=fbc_top -o build/fbc_slice/6_route.odb``, so that the route began
while the slice's route went on. The detailed route was stopped in its
first pass after 66 minutes, since the global route ended 179.8 ps short of
setup at SS, far from met; run ``top_route_17`` takes the top again from
the clock tree stage with two changes (below). The top's stages
read the slice's committed hand-off views (views/fbc_slice, the routed
views of ``slice_route_10``), now the Makefile's default
(SLICE_VIEW_SET=committed).

Against ``top_route_15`` the flow changed in four ways, each for a miss of
that run's sign-off:

- The clock tree stage splits each clock net with a pin over 60 ps at SS
  behind new buffers (``clock_split_target``), for the clock-pin slew of
  143.05 ps at TT on the tile entry registers' leaves.
- Port registers more than 20 ps from the mean of their clock's port
  registers join a leaf near that mean (``port_skew_tolerance``), for the
  port-register skew of 51.36 ps at SS.
- Hold after global routing aims at 20 ps (``route_hold_margin``), and the
  global route stage repairs hold at FF in func and at FF and SS in shift,
  each in a session of that corner alone on the global routes
  (flow/scripts/corner_session.tcl), for hold of -19.9 ps at SS and
  -33.0 ps at FF.
- The ECO stage moves the clock buffer of a hold-missing capture register
  one flavour faster where setup allows (``eco_hold_clock_swap_passes``).

The clock tree stage ran four times before this one. The first split no
tile entry or AXI slot leaf, since the nets were looked up by the timer's
names, which lack the database's backslashes (commit 056551b). The second
and third were stopped early, for the port registers' mean taken for each
clock (commit 056551b) and for one procedure in place of the two copies of
the sessions' hold repair (commit aae99a1). The fourth gathered the
divided clock's register, which stands 435 ps before the port registers'
mean by design, onto a clk leaf, and the ``cfg_clk`` registers came
459.2 ps late (commit 51f3bde). Every figure below is from the fifth.

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Synthesis, floorplan,     9 min      as in ``top_route_15``
grid
Placement                 6 min      setup +0.1 ps at SS, ideal clocks
Clock tree                33 min     setup -269.1 ps at SS, hold +13.3 ps at
                                     SS and +10.0 ps at FF
Global route              1 h 20 min setup -179.8 ps at SS, hold +20.4 ps at
                                     SS and +20.0 ps at FF, no overflow, no
                                     slew miss
========================= ========== ========================================

Clock tree
----------

The split took 314 buffers on 147 nets in three passes and left no net
over 60 ps on estimated wires (reports/cts_split.txt): 265 in the first
pass, most on the tile ports' head, entry and port clocks. The balance
took 1,127 delay buffers and brought the clk groups to 892.5 to 922.9 ps at
SS. The gathering moved 31 port registers; the 1,357 clk port registers
then stood at most 36.5 ps from their mean and the 84 ``cfg_clk`` port
registers at most 25.7 ps from theirs, on estimated wires. Setup repair
left SS at -269.1 ps (-293.7 ps in ``top_route_15``).

The slices' clock tree was aligned before the split (reports/
cts_block_tree.txt: slices at 911.0 ps, the latest register group then at
812.6 ps, offset 75 ps). The split and the balance then brought the clk
groups to 892.5 to 922.9 ps, so that the slices' flops no longer stand
75 ps after the top's latest group but within it.

Global route
------------

The first global route had no overflow, 1,546,562 um of wire. Slew repair
inserted 1,924 buffers in 1,138 nets and resized 710 cells; setup repair at
SS then took the worst slack from -249.9 to -28.8 ps (1,202 cells resized,
960 of them Vt swaps), and hold repair at SS added 21 buffers. The session
at FF found 1,172 endpoints below the 20 ps margin and added 991 hold
buffers; the shift sessions added 6 at FF and none at SS. The FF session
times FF alone, so its hold buffers took no account of setup at SS: the
stage ended at -179.8 ps at SS (TNS -32.8 ns), on ``u_axi1.axi_wdata``
(177 of the 200 endpoints that the report lists), ``u_axi0.stage_data_q``
and ``u_tile0.head_data``, where HB4 cells on the common part of the worst
paths add up to 120 ps each at SS (reports/grt_SS_setup_SS.rpt). FF setup
is +134.5 ps. The stage ended with 76,457 cells without fill.

What follows
------------

Commit 36812b2 changed two things for run ``top_route_17``:

- The FF session's hold buffers: the stage's functional sessions load SS
  beside their own corner. This did not keep SS setup (-217.0 ps,
  runs/top_route_17.rst), and the sessions are now off at the top.
- The split after the slices' tree: the clock tree stage now splits before
  it sets the slices' tree 75 ps after the latest register group.

The main setup repair's -28.8 ps at SS (+2.3 ps in ``top_route_15``) was
not traced further in this run.
