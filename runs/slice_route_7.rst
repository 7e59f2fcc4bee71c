Slice route 7: the slice on the RTL of commit 2d5f3b0
=====================================================

``make signoff`` on commit 2d5f3b0, from an empty build folder, rebuilds
the slice with the packer's 5-entry beat queue (runs/rtl_rate_10.rst), the
SRAMs' SS and FF views scaled from the typical one (runs/slice_sram_1.rst)
and the shift mode's hold repair at the clock tree (runs/shift_clocks_1.rst).
The slice runs at six threads beside the top's stages (run
``top_route_10``).

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Synthesis                 1 min      41,276 cells (40,165 in ``slice_eco_2``)
Floorplan, grid           1 min      frozen outline, 54.42% at the start
Placement                 4 min      --
Clock tree                7 min      setup +3.6 ps at SS, hold +14.2 ps at
                                     FF; shift hold +15.0 ps at FF after
                                     the shift repair
Clock tree views          2 min      SS, TT and FF, each in its own session
Global route              12 min     setup +18.3 ps at SS, hold +17.2 ps at
                                     FF, no overflow
Detailed route            2 h 49 min 0 violations after 8 passes
========================= ========== ========================================

The stage reports read::

  cts   SS  setup 3.6 ps, hold 32.9 ps
        FF  setup 276.6 ps, hold 14.2 ps
  cts shift FF  hold 15.0 ps
  grt   SS  setup 18.3 ps, hold 43.5 ps
        FF  setup 295.3 ps, hold 17.2 ps

Global routing reads 12.4 ps less setup than the slice of
``slice_sram_1`` on the same SRAM views (+30.7 ps), on the RTL before the
packer's larger queue. ``slice_route_6`` lost 27 ps of setup from global
routing to extraction, and the ECO round is there for that loss.

SRAM paths
----------

scripts/sram_paths.tcl read the worst path into and out of each SRAM on the
global route's database (``env LEVEL=fbc_slice OUT_DIR=... THREADS=2
DATABASE=build/fbc_slice/6_grt.odb MODE=func openroad -no_init -exit
scripts/sram_paths.tcl``)::

  instance                     check    side      slack  depth  start -> end
  u_hdr_cache.u_data_ram.u_ram setup SS launched  381.5      1  -> lookup_rsp_data[87]_reg/D
  u_hdr_cache.u_data_ram.u_ram setup SS captured   67.8     11  insert_pointer[0]_reg ->
  u_hdr_cache.u_data_ram.u_ram hold FF  captured   20.1      4  entry_header[2][123]_reg ->
  u_hdr_cache.u_tag_ram.u_ram  setup SS launched   32.4      7  -> lookup_rsp_data[16]_reg/D
  u_hdr_cache.u_tag_ram.u_ram  hold FF  captured   20.5      6  job_tag_word[21]_reg ->
  u_staging.u_ram              setup SS captured   18.3     12  u_link_rx.read_pointer[0]_reg ->
  u_staging.u_ram              hold FF  captured   19.2      4  u_link_rx...value[75]_reg ->

Every SRAM path meets at this stage. The staging write from the ingress
buffer is the slice's worst path, as in ``slice_sram_1`` (+36.6 ps there),
and the tag compare into the lookup response is second (+99.2 ps there).

Detailed route
--------------

The detailed route's first passes, at six threads, against those of
``slice_route_6``::

  passes 0 to 7   17,287  2,680  1,927  79  6  2  2  0
  slice_route_6   15,913  2,546  1,864  102  6  4  4  ...  0

  routing DRC violations 0
  placement violations   0

The route ended clean after 2 h 49 min, against 1 h 36 min in
``slice_route_6``; its first two passes took 38 and 57 minutes.

ECO stage
---------

The routed slice, extracted and timed at each corner (reports/
eco_summary.txt)::

  SS  setup WNS     6.7 ps   hold WNS    22.7 ps
  TT  setup WNS   225.0 ps   hold WNS    12.1 ps
  FF  setup WNS   297.7 ps   hold WNS     4.6 ps
  misses   clock sinks (2 groups)

No corner missed setup or hold. The two groups are clock sinks past the
stage's own bars (a port register more than 40 ps after the port
registers' mean at SS, or a clock pin slower than 65 ps), which sign-off
bounds at 47.15 ps of port skew and 75 ps of clock-pin slew. The round
that moves them added three hold buffers (to the 10 ps aim) and the two
sink buffers, then routed again. Its detailed route stopped twice in its
third pass with DRT-1231 on D pins that the round had not touched
(``u_quadtree.scan_min[7][3]_reg``, ``u_link_rx.g_level[4].g_node[9].
value[193]_reg``, then ``u_quadtree.scan_min[4][7]_reg``). After each stop
the flow takes the named net's wires away and routes again, and each time
the router began with its first pass over the whole slice: 910, then 1,323
violations after the first pass, about 35 minutes each at six threads and
21 GB beside the top's route. The third attempt was stopped for memory
3 h 13 min after the stage began, and make ended the slice there.

The slice's rounds are now held back (flow/fbc_slice/eco_settings.tcl),
and the stage reruns on the routed database in 2 minutes. Its first run
passed 6_route.odb on unchanged, and the final stage counted three pins
over the slew limit at SS, all on one net: ``u_link_rx.in_data[0]_reg``
drives ``place4955`` and a scan input across the link receiver, 338.9 ps
at its own output and 360.8 ps at the scan input against 320 ps. The
stage now swaps such a net's driver to its next faster Vt flavour, which
keeps the cell's outline and pins and every wire (flow/scripts/eco.tcl)::

  u_link_rx.in_data[0]_reg: SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L

That one swap clears the three pins, with setup and hold unchanged at
every corner on the route's SPEF.

Clock-path slew
---------------

The own clock_slew check (``make clock-slew LEVEL=fbc_slice``) read one pin
over the constraints' 75 ps clock-path limit on that database, in both
modes at SS::

  func   SS   10854 pins   worst 78.1 ps   1 over   delaybuf_7_clk/Y

``delaybuf_7_clk`` is a BUFx12f tree buffer that drives the clock pins of
two SRAMs. The swap session had passed it, because the timer held every
pin to the 320 ps data limit. The stage now holds each clock network pin
(each pin the clocks reach, and the driver of its net) to the clock-path
limit of constraints/fbc_slice/func.sdc (flow of commit 360b3d8). It then
made two swaps::

  u_link_rx.in_data[0]_reg: SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
  delaybuf_7_clk: BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L

On the route's SPEF, slack read as before at every corner. The final stage
and the views ran again: the LEF and the three timing models came out
byte for byte as committed. The checks on the new database::

  clock_slew   PASS, worst 71.3 ps at SS (u_link_rx.g_level[4].g_node[10].value[196]_reg/CLK)
  slvt_share   PASS, 242 of 46,767 cells, 0.52%
  scan_shift   PASS, 4 chains of 2,400 flops, 321 bits each (Icarus, 84 s)

Sign-off
--------

Command: ``signoff run signoff/fbc_slice.toml --record -j 3``. It ran on
that database, with the committed views, beside the top's detailed route,
and it renewed runs/signoff.csv. Its last lines::

  PASS  drc          3 of 3 items passed, 6247 s
  PASS  mutants      2 of 2 items passed, 6536 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run's figures were setup slack +6.7 ps and hold slack +4.6 ps, on
40,171 timed endpoints. Cell area was 7,140.8 um2 and power 22.66 mW. The
run counted 41,222 synthesized cells and 397,151 um of wire.
