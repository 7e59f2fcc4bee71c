Slamet-FBC integration notes
============================

``fbc_top`` is a hard block of 520.560 by 390.420 um in ASAP7, long side
south. It holds eight placements of the hardened slice ``fbc_slice`` in two
rows of four, the crossbar band between the rows and a strip of port
registers along the south edge. Every wide interface leaves on the south
edge, and the AXI4-Lite port, the clock, the resets and scan on the west
edge. The ports, registers and reset rules are in the interface
specification. These notes give what the GPU must provide around the block,
its physical and timing views, and how they are built.

The slice of run ``slice_route_10`` (commit 2d5f3b0) is signed off; the
top is not, and no top has yet been built on that slice. The figures below come
from the routed top of run ``top_route_7``, which was built on the routed
slice of run ``slice_route_4``. That top still misses setup, hold, port-register skew,
routing, DRC and LVS, as listed under What was run.

What the surroundings must provide
----------------------------------

* ``clk`` at 1.06 GHz (943 ps) on its west pin, and at 100 MHz with
  ``test_mode`` high for scan shift.
* An AXI4-Lite master clocked by ``cfg_clk_out``, which is ``clk`` divided
  by 2 inside the top. The master must not run on a clock of its own,
  because the ``cfg_`` port delays count from that pin.
* L2 write ports that return the responses of one AXI ID in order and are
  reset together with the block's power-up reset, because the ``axiP_``
  outputs are undefined in its first cycles.
* Resets at least as long as the interface specification gives (section
  Resets), and software that writes the base registers before it sets
  ``CTRL.ENABLE``, changes them only as section Registers allows and flushes
  before a planned core reset (section Header lookup port).
* A supply that feeds the top's M9 straps at least as densely as the bump
  model under Power, or a new drop analysis with the GPU's own bumps.

Outline and pins
----------------

The die's origin is its south-west corner. Signals route on M1 to M7, and M8
and M9 carry only power.

=================== ==========================================================
Item                Value
=================== ==========================================================
Die                 520.560 x 390.420 um, core 1.080 um inside it
South edge          1,479 pins on M3 and M5 in turn, centres from x = 2.169 to
                    518.373 um
West edge           112 pins on M4 and M6 in turn, centres from y = 165.852 to
                    225.132 um, across the band
Supply pins         VDD and VSS, 48 M9 straps each, 1.6 um wide, vertical
Lower slice row     ``u_slice0`` to ``u_slice3`` at y = 10.260 um, R0
Upper slice row     ``u_slice4`` to ``u_slice7`` at y = 226.260 um, MX
Slice columns       x = 5.616, 135.648, 265.680 and 395.712 um
=================== ==========================================================

The south pins are spread evenly between x = 2.0 and 518.56 um, one every
0.349 um, each on the track of its layer nearest its place, in the order of
the table below. The routed top of ``top_route_7`` holds exactly that order.
The four groups take these stretches of the edge:

=================================== =========== ===========================
Group                               Pins        Centres (um)
=================================== =========== ===========================
``axi0_``                           354         2.169 to 125.484
``tile0_`` and ``tile1_``, by lane  598         125.829 to 334.332
``hdr_``                            173         334.665 to 394.749
``axi1_``                           354         395.100 to 518.373
=================================== =========== ===========================

On the west edge ``clk`` sits at y = 194.940 um, with ``cfg_clk_out`` next to
it at 195.612 um. The scan ports, ``scan_en``, ``test_mode`` and both resets
lie below ``clk``, and the ``cfg_`` port above it.

South edge pin order
~~~~~~~~~~~~~~~~~~~~

The pin order file (flow/fbc_top/south_pins.txt, written by
flow/fbc_top/pin_order.tcl) lists the south pins from west to east, and the
floorplan places them from it. The table is generated from that file by
flow/fbc_top/pin_table.tcl (``make pin-table``), and ``make
check-pin-table``, which CI runs, fails when the committed table differs
from what the script writes. Pins are numbered from 1 at the west end. In
each lane the lowest bit lies west, so ``[7:0]`` runs from bit 0 to bit 7
going east, and a byte's strobe follows its eighth bit.

.. include:: south_pins.rst

Slice abstract
--------------

Every slice placement shares one abstract, the routed slice's fbc_slice.lef
(run ``slice_route_4``). Its outline is the frozen 118.368 by 153.360 um,
with the link edge north in R0. The lower row is placed R0 and the upper row
MX, so every link edge faces the band, and the abstract allows X and Y
symmetry.

All 694 signal pins lie on the link edge, 0.24 um deep (y = 153.120 to
153.360 um), on M3 (0.018 um wide) and M5 (0.024 um wide) in turn, about
0.168 um apart. ``clk`` starts at the middle of the edge, x = 59.184 um.
From west to east:

.. list-table::
   :header-rows: 1
   :widths: 52 8 8 22

   * - Ports
     - Dir
     - Pins
     - x (um)
   * - ``ctrl_slice``, ``ctrl_body_base``, ``ctrl_hdr_base``, ``ctrl_flush``
     - in
     - 68
     - 2.088 to 12.744
   * - ``ctrl_flush_busy``, ``ctrl_idle``
     - out
     - 2
     - 12.888 to 13.080
   * - ``link_in_credit``
     - out
     - 1
     - 13.212
   * - ``link_in_valid``, ``link_in_last``, ``link_in_addr``, ``link_in_data``
     - in
     - 285
     - 13.392 to 58.632
   * - ``clk``
     - in
     - 1
     - 59.184
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 7
     - 59.760 to 60.786
   * - ``scan_out``
     - out
     - 4
     - 60.912 to 61.470
   * - ``lookup_req_valid``, ``lookup_req_addr``
     - in
     - 28
     - 61.584 to 66.186
   * - ``lookup_rsp_valid``, ``lookup_rsp_hit``, ``lookup_rsp_pending``,
       ``lookup_rsp_data``
     - out
     - 131
     - 66.336 to 88.200
   * - ``link_out_credit``, ``link_out_resp``
     - in
     - 2
     - 88.344 to 88.536
   * - ``link_out_valid``, ``link_out_last``, ``link_out_strb``,
       ``link_out_addr``, ``link_out_data``
     - out
     - 165
     - 88.704 to 116.298

The supply pins are the slice's M6 straps, 28 for VDD and 28 for VSS, each
0.288 um wide from x = 1.080 to 117.288 um. Each net repeats every 5.4 um and
the two nets alternate 2.7 um apart, with VSS centred at y = 3.780 um plus
multiples of 5.4 um and VDD at 6.480 um plus multiples of 5.4 um. The straps
are symmetric about the centre line y = 76.680 um, so an MX copy has its
straps at the same heights within its row as an R0 copy. The top's M8
straps keep the 5.4 um pitch, the two rows stand 216 um (40 pitches) apart,
and M7 straps over each slice join the M8 straps to these pins.

The abstract blocks one box on every layer that the slice uses:

============================================= ==================================
Layers                                        Blocked
============================================= ==================================
M1, M2, M3, M4, M5, M6                        x = 0.277 to 117.491 um,
                                              y = 1.057 to 153.360 um
LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP          the same box
M7, M8, M9 and every via layer                nothing
============================================= ==================================

The box covers the pin strip too, so the pins are reached from outside the
edge. Only slivers of 0.277 um (west), 0.877 um (east) and 1.057 um (south)
are left free below M7. Over the slice the top runs its own M7 wires and its
M7 straps (0.544 um, VDD and VSS in turn every 5.4 um, 10% of the M7 tracks).

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is registered inside the slice, so one set of budgets holds
for all eight placements. A setup budget is the part of the 943 ps cycle that
the top may use outside the slice pin, as an input or output delay, and the
hold budget is the minimum delay. Both count from the mean clock arrival at
the slice's registers. The constraints of the slice (constraints/fbc_slice/)
carry these figures, and the derivation is in the design plan, section Slice
port budgets. The link, lookup and control budgets are the same in
``shift``.

.. list-table::
   :header-rows: 1
   :widths: 40 7 16 7 30

   * - Ports
     - Dir
     - Setup
     - Hold
     - Top register outside the pin
   * - ``link_in_valid``, ``link_in_last``, ``link_in_addr``,
       ``link_in_data``, ``link_out_credit``, ``link_out_resp``
     - in
     - 250 ps
     - 0 ps
     - Band link register beside the pins
   * - ``link_out_valid``, ``link_out_last``, ``link_out_strb``,
       ``link_out_addr``, ``link_out_data``, ``link_in_credit``
     - out
     - 250 ps
     - 0 ps
     - Band register beside the pins
   * - ``lookup_req_valid``, ``lookup_req_addr``
     - in
     - 450 ps
     - 0 ps
     - South edge port register, about 450 um away at ``u_slice4``
   * - ``lookup_rsp_valid``, ``lookup_rsp_hit``, ``lookup_rsp_pending``,
       ``lookup_rsp_data``
     - out
     - 450 ps
     - 0 ps
     - Gather register beside the ``hdr_`` pins
   * - ``ctrl_slice``, ``ctrl_body_base``, ``ctrl_hdr_base``,
       ``ctrl_flush``, ``rst_n``
     - in
     - 450 ps
     - 0 ps
     - Register file and reset control
   * - ``ctrl_flush_busy``, ``ctrl_idle``
     - out
     - 450 ps
     - 0 ps
     - Register file
   * - ``scan_in``, ``scan_out``
     - in, out
     - 450 ps in ``func``, 3,000 ps in ``shift``
     - 0 ps
     - Chain ends

The hold budgets are 0 ps, so every hold path across the slice edge is
padded at the top. Negative budgets (-15 ps on inputs, -35 ps on outputs)
would move that padding into the slice, but they hold only once the top's
tree brings the slices' registers to the band's link registers. A slice built
with them took 4,021 hold buffers after global routing and overflowed along
its link inputs (run ``slice_route_5``, design review row R24).

In the slice of ``slice_route_4`` the registers' mean clock arrival lies
449.6 ps after the slice's ``clk`` pin at SS, 314.2 ps at TT and 239.0 ps at
FF (its sign-off run). The timing views carry that insertion delay, one
Liberty file a corner.

Timing at the ports
-------------------

Every port delay of the top counts from the mean clock arrival at its
registers (``at_mean_arrival`` in the constraints), so the clock tree's
insertion delay is not charged to the port budgets. The input and output
delays are the specification's.

================================ ======== ============================
Ports                            Delay    Clock
================================ ======== ============================
``tile0_``, ``tile1_``           380 ps   ``clk``
``hdr_``                         425 ps   ``clk``
``axi0_``, ``axi1_``             470 ps   ``clk``
``cfg_``                         850 ps   ``cfg_clk_out``, at its pin
================================ ======== ============================

The delay is the maximum input and output delay, and every minimum delay is
0 ps. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output loaded
with 8 fF. The specification's uncertainty is 28 ps for setup and 8 ps for
hold, and OCV is a 5% derate early and late. Sign-off holds the port
registers within 5% of the period of their clock's mean (47.15 ps for
``clk``), and on the routed top of ``top_route_7`` they are not (below).

Clock as built
--------------

``clk`` enters on M4 at the west pin. The top's registers are grouped by
the clock gate or leaf buffer behind which they sit, and a chain of BUFx2
cells ahead of each group brings its mean within about 30 ps of the latest
group at SS. A branch of 13 buffers reaches the eight
slice clock pins and is set so that the slices' flops come 75 ps after the
top's latest register group at SS. That balance holds only at SS, since the
chains, the long wires and the slices' own trees scale differently with the
corner (design plan, section Clock tree and scan).

On the routed and extracted top, sign-off reads these mean clock arrivals
after the ``clk`` pin edge (run ``top_route_7``, its sign-off run):

=================================================== ========= ========= =========
Registers                                           SS        TT        FF
=================================================== ========= ========= =========
Every ``clk`` register, the port budgets' reference 712.2 ps  542.3 ps  446.0 ps
Port-register skew against it (at most 47.15 ps)    80.6 ps   81.4 ps   83.7 ps
Every ``cfg_clk`` register                          664.3 ps  450.4 ps  329.5 ps
``cfg_clk`` port-register skew (at most 94.3 ps)    15.4 ps   10.5 ps   8.1 ps
=================================================== ========= ========= =========

The port groups themselves were last read group by group at the clock tree
stage, on placement parasitics (run ``top_route_7``, the stage's group
reports clock_groups_SS.txt, _TT and _FF):

=================================== ======= ========= ========= =========
Registers                           Count   SS        TT        FF
=================================== ======= ========= ========= =========
Every ``clk`` register (reference)  12,987  682.1 ps  510.8 ps  413.9 ps
``axi0_`` port registers            305     665.8 ps  511.5 ps  422.5 ps
``axi1_`` port registers            305     683.8 ps  534.3 ps  448.3 ps
``tile0_`` port registers           289     678.8 ps  516.0 ps  424.7 ps
``tile1_`` port registers           289     684.6 ps  519.4 ps  426.9 ps
``hdr_`` port registers             167     672.5 ps  515.9 ps  426.2 ps
Slice flops (``u_slice0``)                  874.1 ps  632.6 ps  496.1 ps
``cfg_clk`` registers               156     715.2 ps  482.7 ps  351.3 ps
=================================== ======= ========= ========= =========

So the port groups drift 10 to 33 ps later against the reference from SS to
FF. The slices' flops stand about 191 ps after it at SS and 82 ps at FF, so
the band's link registers launch well ahead of the slices' capture edge, and
the top pads those hold paths.

``cfg_clk`` is made by the divider register ``u_clock_div.divide_q_reg``,
whose clock pin hangs on an early net of the ``clk`` tree behind 12 delay
buffers, so that the ``cfg_clk`` registers meet the ``clk`` registers. The
divided clock passes the test-mode select and the ``cfg_clk`` tree, and its
first branch drives ``cfg_clk_out`` through two buffers. Its rising edge,
on every other rising edge of ``clk``, reaches the pin at these times after
the ``clk`` edge at its own pin, early and late with the derates (run
``top_route_7``, sign-off's setup and hold reports):

========= ================== ==================
Corner    Early              Late
========= ================== ==================
SS        603.2 ps           706.1 ps
TT        410.1 ps           477.9 ps
FF        300.4 ps           348.6 ps
========= ================== ==================

The ``cfg_`` inputs and outputs are timed against that edge at the pin, with
850 ps of the 1,886 ps period outside the block. The divider is held while both resets
are low, so ``cfg_clk_out`` then stops low, and it keeps running through
either reset alone.

In ``shift`` the period of ``clk`` is 10 ns, and ``test_mode`` selects
``clk`` in place of the divided clock, so every flop is clocked by ``clk``
and ``cfg_clk_out`` carries it. The scan ports keep 3,000 ps in and out. The
shift SDC holds the SE pin of every scan flop at 1 and leaves ``scan_en``
free with the scan ports' budget, because the timer passes no rising clock
edge through a clock gate whose SE is a constant. The written ``shift`` SDC
names those pins, so a chip that times the block in ``shift`` must not set a
case value on ``scan_en`` itself, or every register behind a clock gate goes
untimed.
Shift setup passes at every corner (+858.2 ps at SS), and shift hold misses by
41.3, 92.7 and 120.6 ps at SS, TT and FF, from the divider register into
``u_regs.body_base`` on the chain, whose clock comes through the test-mode
select (run ``top_route_7``).

Scan
----

Scan is full scan with four chains. Chain k enters at ``scan_in[k]``, runs
through chain k of ``u_slice0`` to ``u_slice7`` and then through a quarter
of the top's own flops, and leaves at ``scan_out[k]`` on the west edge,
with ``test_mode`` and ``scan_en`` high and ``clk`` at 100 MHz. On the top of
``top_route_7`` the chains are 22,219, 22,219, 22,219 and 22,218 flops long
(its stitching report, with the slices of ``slice_route_4``), and a slice
with another flop count changes them. The scan flops have only an inverting
output, so a chain of odd length shifts out the complement of what it took
in. With ``test_mode`` low the scan outputs stay low.

Power
-----

The top's supply pins are its M9 straps, 48 a net, 1.6 um wide and running
north from y = 1.071 um to 390.1 um (VDD) and 389.3 um (VSS). VDD straps are
centred at x = 3.78 um and every 10.8 um after it, and each VSS strap lies
5.4 um east of a VDD strap. Below them the M8 straps (1.6 um, each net every
5.4 um) run east to west and feed the slices through M7 and the top's own
rails through M5.

The static drop was read with a bump model on M9, since the GPU's bumps are
not known here. The bumps stand in a checkerboard of 12 columns by 9 rows at
a 43.2 um pitch, centred on the die, 54 for VDD and 54 for VSS. Each bump
feeds the M9 straps of its own net under its 16 um pad at the bump's centre
line, which is one strap a bump at this pitch, so each net has 54 source
points. flow/fbc_top/bumps.tcl writes that list from the top's grid into
signoff/fbc_top.bumps.toml (``make bumps``), and ``make check-bumps`` fails
when the committed list differs. Power is taken at TT (0.7 V) on the
testbench's workload, with each SRAM at the specification's figure.

The specification allows 3% of static drop per rail, and because the drops
of the two levels add, the design plan shares it as 2.0% for the top and
1.0% for the slice. A slice's drop is read from its own M6 pins.

========= ================= ================= ==========
Rail      Top (2.0%)        Slice (1.0%)      Sum (3%)
========= ================= ================= ==========
VDD       1.45%, 10.1 mV    0.94%, 6.58 mV    2.39%
VSS       1.64%, 11.5 mV    0.95%, 6.68 mV    2.59%
========= ================= ================= ==========

The top's worst points lie at (125.77, 42.9) um, in the channel east of
``u_slice0``, and the slice's beside its tag SRAM near the link edge.
The top's figures come from run ``top_route_7`` and the slice's from run
``slice_route_4``, both estimates, because the SRAMs' power is only what the
kit's typical-only SRAM models and the specification's figures give. The
slice of ``slice_route_5`` passes its drop as well. Its figure is not
recorded. On the workload the top takes 207.8 mW, 22.6 mW of it in each
slice and 13.9 mW of that in the slice's SRAMs (the same runs, also
estimates).

Hand-off files
--------------

``make handoff`` builds both levels to GDS if needed and writes the files
below to build/handoff/fbc_top/ and build/handoff/fbc_slice/, with the
level's name in place of ``LEVEL``. ``make handoff HANDOFF_LEVELS=fbc_slice``
writes the slice's alone.

=================================== ==================================================
File                                Contents
=================================== ==================================================
LEVEL.gds                           Layout; the top's holds the slices' layouts
LEVEL.v                             Netlist, without filler, decap and tap cells
LEVEL.lef                           Abstract
LEVEL_SS.lib, _TT.lib, _FF.lib      Timing models, one corner each, with the clock
                                    insertion delay
LEVEL_SS.spef, _TT.spef, _FF.spef   Parasitics
LEVEL_func.sdc, LEVEL_shift.sdc     Constraints by mode
flat_timing.txt (top only)          Flat timing summary across both levels
flat_timing/ (top only)             Its reports, one folder a mode and corner
=================================== ==================================================

build/handoff/sram/ holds the SS and FF Liberty views of the three SRAMs
(``fakeram7_64x256_SS.lib`` and so on), which both levels are built and
timed with. The kit gives a typical view of each SRAM only, and these are
that view scaled by the corner spread of the kit's own cells, so they are
estimates (the plan, section SRAM timing at SS and FF). The typical view is
the kit's own.

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction. Each timing model was written in a session with
its corner alone and from constraints without the port drivers, which the
surroundings add on their side. The slice's models leave ``test_mode`` free,
so that they keep the arcs to ``scan_out``. The top's models are of the
functional mode with ``test_mode`` at 0, since at the top it also selects
the clock of the ``cfg_`` registers, so ``scan_out`` has no arcs there.
Nor do the ``cfg_`` data ports, whose budgets count from the forwarded
clock ``cfg_clk_out``, an output, which a timing model cannot take as a
reference, nor ``cfg_clk_out`` itself. The top's SDC gives their budgets.

The SDC files are written by the timer from the routed level, so they need
neither the sign-off helper that the source constraints read nor the
constraints folder. Times are in ps and loads in fF, the units of the ASAP7
Liberty files, and no ``set_units`` line is written. Each port budget counts
from a named register's clock pin (``-reference_pin``), the one nearest the
mean clock arrival at SS. The ``cfg_`` budgets count from ``cfg_clk_out``
at its pin.

The SRAMs are the kit's fakeram abstracts, which have no layout, so their
cells are empty in both GDS files.

Committed views
---------------

views/fbc_slice/ holds the slice's abstract and its three timing models,
and views/fbc_top/flat_timing.txt the flat timing summary. Each is a copy of
its file in build/handoff/, whose first line names the command that
generated it. ``make handoff-commit`` copies them from there (with
``HANDOFF_LEVELS=fbc_slice`` the slice's alone), and ``make check-handoff``
fails where one differs. Both read build/handoff/ as it stands and never
start the flow, so ``make handoff`` must run first, and both refuse a file
there that no longer equals its source. The sign-off configurations of
both levels list the files under ``[[rebuilt]]``, so a stale copy also
fails sign-off.

For example, once the slice is rebuilt and before the top is built on it::

    make handoff HANDOFF_LEVELS=fbc_slice
    make handoff-commit HANDOFF_LEVELS=fbc_slice

The top's hand-off is not signed off. It goes on from the best routed
databases, the top of ``top_route_7`` and the slice of ``slice_route_4``,
until one run signs off both levels.

What was run
------------

Each figure names its run. An estimate rests on the slice's abstract or on
the SRAMs' timing and power models, which the kit gives for the typical
corner only. The SRAMs' SS and FF timing views are scaled from the typical
one, with a 10% derate kept on top, so every path through an SRAM is an
estimate at every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 38 16 16

   * - Check
     - Result
     - Run
     - Standing
   * - Top setup, routed and extracted
     - -121.8 / +76.5 / +128.0 ps at SS / TT / FF
     - ``top_route_7``
     - open, estimate
   * - Top hold, ``func``
     - -24.4 / -38.0 / -60.2 ps
     - ``top_route_7``
     - open, estimate
   * - Top hold, ``shift``
     - -41.3 / -92.7 / -120.6 ps
     - ``top_route_7``
     - open, estimate
   * - Top port-register skew
     - 80.6 / 81.4 / 83.7 ps
     - ``top_route_7``
     - open
   * - Top clock-pin and data slew
     - 179 clock pins over 60 ps at TT (worst 83.1 ps), 226 data pins over
       320 ps at SS
     - ``top_route_7``
     - open
   * - Top routing
     - 4,515 violations after two passes
     - ``top_route_7``
     - open
   * - Top DRC and LVS
     - 679 markers, 294 shorts
     - ``top_route_7``
     - open
   * - Top static drop
     - VDD 1.45%, VSS 1.64%
     - ``top_route_7``
     - passes, estimate
   * - Slice setup and hold, extracted
     - +1.3 ps at SS, -0.19 ps at FF
     - ``slice_route_4``
     - open, estimate
   * - Slice setup and hold, rebuilt slice
     - +2.3 ps at SS, +11.4 ps at FF
     - ``slice_route_5``
     - passes, estimate
   * - Slice data slew
     - one pin 1.7 ps over 320 ps at SS
     - ``slice_route_5``
     - open
   * - Slice outline
     - 118.368 x 153.900 um, over the frozen 153.360 um
     - ``slice_route_5``
     - open
   * - Slice static drop
     - VDD 0.94%, VSS 0.95%
     - ``slice_route_4``
     - passes, estimate
   * - Slice routing, DRC and LVS
     - clean
     - ``slice_route_5``
     - passes
   * - Flat timing across both levels, ``func``
     - setup -302.1 / -130.5 / -24.8 ps, hold -53.8 / -65.2 / -67.6 ps
     - ``top_route_6``
     - open, estimate
   * - Scan shift simulation
     - all four chains of both levels
     - ``top_route_6``
     - passes

The top of ``top_route_7`` has not had flat timing, port skew across both
levels or the scan shift simulation, so those stand as read on
``top_route_6``. The slice of ``slice_route_5`` came out 0.54 um taller than
the frozen outline, so the top built on it grew too and was stopped in
global routing (record of ``top_route_7``). The floorplan now holds the
frozen outline, but no slice has been built on it yet. ``make handoff`` and
sign-off's comparison of the committed slice views with rebuilt ones have
not yet been run on any recorded build. The slice's DRC and LVS, and the
top's, leave the SRAMs' insides out, since their GDS cells are empty.
