Slice SRAM 1: the slice on scaled SRAM views at SS and FF
==========================================================

Until now the slice took the kit's typical SRAM views at every corner, with
a 10% derate. An SRAM read was then 240 ps at SS, while the kit's own flops
and buffers run about half as slow again at SS as at TT. The SS and FF views
are now the typical view scaled by 1.572 and 0.686 (doc/plan.rst, SRAM
timing at SS and FF), and the 10% derate stays on top, so a read is taken as
377 ps at SS and 135 ps at FF. Every figure below rests on these views and
is an estimate.

``make grt LEVEL=fbc_slice THREADS_fbc_slice=5`` built the slice from an
empty build folder on the frozen RTL (2bdfe2a) and the views of
scripts/sram_views.py: synthesis 1 min 19 s, floorplan 25 s, power grid
45 s, placement 3 min 25 s, clock tree 5 min 18 s, global route 10 min 3 s.
Detailed routing, the ECO round and extraction were not run, so no figure
here is of a routed or extracted slice.

The SRAM paths were read by scripts/sram_paths.tcl, one session for each
mode with SS and FF loaded, on the database of each stage (``env
LEVEL=fbc_slice OUT_DIR=... THREADS=5 DATABASE=build/fbc_slice/6_grt.odb
MODE=func openroad -no_init -exit scripts/sram_paths.tcl``): for each SRAM
the worst setup path at SS and hold path at FF that it launches
(``-from`` the instance) and captures (``-to`` it). For the column headed
typical view, the same script read the same database with the kit's
typical view in place of both scaled views, which is how the slice was
timed before.

Stage figures
-------------

=============================== ================= =================
Stage (flow's own report)       Setup WNS at SS   Hold WNS (SS, FF)
=============================== ================= =================
placement, ideal clocks         +43.2 ps          +14.0 ps
clock tree                      +1.6 ps           +30.2, +11.6 ps
global route                    +30.7 ps          +32.6, +19.9 ps
=============================== ================= =================

Repair at each stage sees the scaled views, so the figures are not those
of ``slice_route_6``, whose global route read +5.3 ps at SS with the
typical view.

SRAM paths after global routing, func mode
------------------------------------------

============================== ========= ========= ========= ===== =========================================
SRAM and check                 Scaled    Typical   Change    Cells Worst path
============================== ========= ========= ========= ===== =========================================
tag, launched, setup at SS     +99.2     +238.9    -139.7    8     ``u_hdr_cache.u_tag_ram.u_ram`` to
                                                                   ``u_hdr_cache.lookup_rsp_data[43]_reg``
tag, captured, setup at SS     +238.3    +266.9    -28.6     4     ``u_hdr_cache.lookup_number[2]_reg`` to
                                                                   ``addr_in[0]``
data, launched, setup at SS    +422.3    +562.4    -140.1    1     to ``u_hdr_cache.lookup_rsp_data[50]_reg``
data, captured, setup at SS    +54.6     +83.2     -28.6     7     ``u_hdr_cache.insert_pointer[0]_reg`` to
                                                                   ``wd_in[90]``
staging, launched, setup at SS +486.9    +626.2    -139.3    0     to ``u_reader.subblock_buffer[208]_reg``
staging, captured, setup at SS +36.6     +65.2     -28.6     10    ``u_link_rx.read_pointer[0]_reg`` to
                                                                   ``wd_in[161]``
tag, launched, hold at FF      +61.2     +123.8    -62.6     3     to ``u_hdr_cache.job_tag_word[25]_reg``
tag, captured, hold at FF      +21.5     +21.5     0         1     ``u_hdr_cache.job_tag_word[21]_reg`` to
                                                                   ``wd_in[21]``
data, launched, hold at FF     +73.8     +136.5    -62.7     1     to ``u_hdr_cache.lookup_rsp_data[62]_reg``
data, captured, hold at FF     +20.1     +20.1     0         2     ``u_hdr_cache.entry_header[1][127]_reg``
                                                                   to ``wd_in[127]``
staging, launched, hold at FF  +65.7     +128.9    -63.2     0     to ``u_reader.subblock_buffer[565]_reg``
staging, captured, hold at FF  +20.1     +20.1     0         4     ``u_link_rx.g_level[4].g_node[10].value
                                                                   [175]_reg`` to ``wd_in[175]``
============================== ========= ========= ========= ===== =========================================

Slacks are in ps. Cells counts the cells between the two registers,
buffers included. Launched paths lose about 140 ps at SS (the read grows
from 240 ps to 377 ps) and 63 ps of hold at FF (196 ps to 135 ps).
Captured paths lose the 28.6 ps by which the setup requirement grows (50 ps
to 78.6 ps), and their hold at FF is unchanged, because the FF view keeps
the typical 50 ps. In shift mode every setup path has over 9 ns and the
worst hold, into the tag SRAM, is +21.5 ps at FF.

Every SRAM path meets after global routing, the worst by 36.6 ps at SS,
against the slice's earlier +29.4 ps, which was routed, extracted and timed
on the typical view. The clock tree stage read the same two paths worst, at
+14.2 ps (staging write) and +117.7 ps (tag compare). In ``slice_route_6``
extraction took 27 ps of setup from global routing, so the staging write
may end within a few ps of zero once the slice is routed.

The worst paths
---------------

The tag path is the lookup's tag compare and hit select (requirement 8):
``rd_out[5]`` of the tag SRAM (377.1 ps), XOR2x2, OA211x2, AND5x1 and
AND3x1 to the hit, three buffers that fan the hit out to the 128 response
bits, and an AO21x1 into ``lookup_rsp_data[43]_reg``. The compare and its
fan-out take 425 ps after the read.

The staging write path runs from the ingress buffer's read pointer
``u_link_rx.read_pointer[0]_reg`` through its buffer tree (fan-outs of 17,
16, 19 and 49) and the entry select (OA22, AO32, OAI22) to ``wd_in[161]``.
The staging SRAM's clock arrives 138 ps before the pointer's, which costs
this path far more than the larger setup requirement does.

What would be changed
---------------------

No SRAM path misses at global routing, so the RTL is unchanged. If the
routed slice misses, these are the candidates:

* Staging write: register the ingress buffer's selected entry in
  ``fbc_slice_link_rx`` before ``wd_in``, with the write's address, enable
  and its turn on the SRAM port one cycle later as well. The port is busy
  writing 32 cycles of 128, so the later write costs no rate. Clocking the
  staging SRAM with its writers, rather than 138 ps ahead of them, is the
  flow's part of the same fix.
* Tag compare: register the compare result (or the tag word) in
  ``fbc_hdr_cache`` and select in the next cycle. That takes the lookup from
  5 to 6 cycles, within the bound of 8, but moves the hit select out of the
  SRAM read cycle, which requirement 8 places inside it.

Not run
-------

Detailed routing, the ECO round, extraction, the hand-off views and the
slice's sign-off run on these views. The top was not rebuilt. CI was not
run. The early sign-off run on the placed database
(``signoff run signoff/fbc_slice.toml --early build/fbc_slice/4_place.odb``)
passed its sdc, constrained, exceptions and placement checks with the
scaled views named by role, and read the SS view at SS and the FF view at
FF.
