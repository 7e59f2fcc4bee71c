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
``slice_route_6``; its first two passes took 38 and 57 minutes. The ECO
round began as this record was written. Extraction, the routed views and
the slice's sign-off run had not run on this commit.
