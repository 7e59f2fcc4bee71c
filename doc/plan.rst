Slamet-FBC design plan
======================

Slamet-FBC compresses the render output of a mobile GPU on its way to one L2
half. Two 256-bit tile ports deliver 16x16 RGBA8 superblocks. A crossbar
steers each superblock by its address to one of eight slices, and each slice
codes it losslessly into a variable-size body and a 16-byte header. Bodies and
merged header lines leave on two 256-bit AXI4 write ports, and a header-lookup
port answers from the slices' header caches. The design is built in ASAP7 at
1.06 GHz as two levels: ``fbc_slice``, hardened once and placed eight times,
and ``fbc_top``, which holds the crossbar, the AXI write engines, the lookup
router and the register file.

The ports, formats and registers are specified in the interface
specification (doc/interface.rst). This document gives the architecture that
meets them and derives its sizes and margins.

Data flow
---------

A superblock number n is the superblock address divided by 1 KiB. The slice
is ``n[2:0]``, so consecutive superblocks go to consecutive slices and a
stream of them spreads evenly over the eight. Each superblock owns a fixed
1 KiB body slot at ``BODY_BASE + n * 1024``, so compression saves bandwidth
and no allocator is needed.

A superblock enters its slice as 32 beats of 256 bits, two beats to a 4x4
subblock. The slice stages it in SRAM, then codes one subblock at a time:
for each channel it finds the minimum of every 2x2 node and of the whole
subblock, and stores the node minima and the pixels as differences from
their parent at the smallest width that holds them. A subblock that would not
shrink below 64 bytes is stored raw. The packer strings the fields into 128-bit
beats, and the slice sends the body to the top as 64-byte chunks with their
addresses. The sixteen subblock sizes form the header, whose running sum gives
every subblock's offset in the body.

Headers are cached in the slice that coded them, four to a 64-byte line,
because four superblocks 8 apart share a line. A line is written to memory
when its fourth header arrives, and when it is evicted or flushed while it
holds a header not yet written, in each case only after every body it
describes has its write responses.

Rate
----

With ``PIXELS_PER_CYCLE`` = P, a slice codes P pixels of four channels a
cycle, so a superblock takes 256/P cycles and a subblock 16/P. At P = 2 that
is 128 cycles a superblock, and eight slices take 16 pixels a cycle, which is
both tile ports at one beat a cycle (64 bytes a cycle). The slices then have
no spare capacity, so the datapath must code superblocks back to back with no
bubble. At P = 4 they have twice the capacity they need.

The output side carries the bodies. An average body of at most 15 chunks
(960 bytes) holds the full rate: 8 slices times 15 chunks of 64 bytes in 128
cycles is 60 bytes a cycle, against the two AXI ports' 64. Raw content needs
1,024 bytes of body and a quarter of a header line, 1,040 bytes a superblock,
so the tile ports then run at most at 64/65 of full rate (63.0 bytes a cycle).
The throughput goal of at least 62.7 bytes a cycle is measured on rendered
content. The bench run ``w_rate`` holds the output side to these figures with
bodies of exactly 11, 13, 14 and 15 chunks, and with raw content at each
alignment of the two tile ports' superblock numbers modulo 8 (see AXI
bandwidth below).

A header line write (an eviction, a fourth header or a flush step) goes out on
the slice's output link between two body chunks and takes one chunk slot of
the link, 7 cycles when the link sends without pause (see AXI bandwidth
below). ``body_ready`` is low for that slot, and the packer's beat queue must
take what the coder pushes meanwhile. At P = 1 and 2 the coder finishes at
most one subblock in 7 cycles (one every 16/P), whose code never exceeds its
64 raw bytes, 4 beats. The queue's advance is decided a cycle ahead and keeps
room for one more beat, so the queue needs 5 entries, and it holds exactly 5.
Each entry costs about 96 um2 of cells, and 8 entries would take the frozen
slice outline from 54.4% to 56.0% starting utilization, past the 54% target.
At P = 4 the link itself, one chunk in 7 cycles or 9.1 bytes a cycle, is below
the coder's raw rate of 16.2, so there the link and not the queue limits large
bodies, and the queue holds 8. Bench run ``same_slice`` codes 48 superblocks
for one slice with a line write after each (evictions, fourth headers and a
flush) at exactly 128 cycles a superblock.

Slice
-----

================================ ========================================================
Unit                             Job
================================ ========================================================
``fbc_slice_link_rx``            Ingress registers and buffer, credit return
``fbc_sram_64x256``              Staging SRAM, two superblock slots of 32 rows
``fbc_slice_reader``             Reads each subblock's two rows into a subblock buffer
``fbc_quadtree``                 Node and root minima, widths and differences
``fbc_offset_sum``               Subblock sizes, raw decision, running sum, header
``fbc_packer``                   Barrel shifter into 128-bit body beats
``fbc_hdr_cache``                Header cache, lookups, line buffer, pending table, flush
``fbc_slice_link_tx``            Chunks with addresses on the output link, responses
``fbc_sram_256x128``             Header data, 64 lines of four headers
``fbc_sram_64x28``               Tags with present and dirty bits
================================ ========================================================

Ingress buffer and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar keeps a credit counter for each link and sends a beat only with
a credit. The slice returns a credit for each beat that leaves its ingress
buffer into the staging SRAM. Counted as in the Router Architecture slides
(section "Credit Loop Latency"), the credit loop is
``t_crt = t_f + t_c + 2 T_w + 1`` beat times:

============================= ======= ==================================================
Term                          Cycles  Registers
============================= ======= ==================================================
Flit pipeline ``t_f``         3       Band link register beside the slice's pins, slice
                                      input register, ingress buffer write
Credit pipeline ``t_c``       2       Slice credit register, band credit register
One-way wire ``T_w``          0       Each hop lies within one register stage
Counter update                1
Total ``t_crt``               6
============================= ======= ==================================================

The staging SRAM has one port, and the reader has priority on it. During a
32-beat ingress burst at P = 2 the reader takes the port in 8 cycles (a row
every 4 cycles), so 8 more beats must wait in the buffer. The buffer
therefore holds ``INGRESS_DEPTH = 6 + 4 * P`` entries of 256 bits: 14 at
P = 2, 10 at P = 1 and 22 at P = 4.

Staging schedule
~~~~~~~~~~~~~~~~

The staging SRAM holds two superblock slots. While one superblock is coded
out of one slot, the next is written into the other. Per superblock at P = 2
the port is busy 32 cycles writing and 32 reading, 64 of every 128. A slot is
free again once its 32 rows have been read, and coding of a superblock can
start as soon as its first subblock's two rows are written, so the last
subblock of one superblock and the first of the next follow each other with
no gap.

Two superblocks can reach a slice close together, one from each tile port.
The second is then written into the other slot while the first is coded.
Each port sends to a given slice once every 256 cycles at full rate, so a
slice never needs a third slot.

Lookup latency
~~~~~~~~~~~~~~

Every register on the lookup path is counted. The farthest slice is
``u_slice4``, about 450 um from the lookup port registers at the south edge,
which is about 310 ps of wire at SS.

============ =================================================== ======================
Clock edge   Register that captures                              Where
============ =================================================== ======================
0            Request port register (acceptance)                  South strip
1            Slice input register                                Slice link edge
2            SRAM address latch                                  Header and tag SRAMs
3            Slice output register, after read, tag compare,      Slice link edge
             valid, line buffer and pending compare, hit select
4            Gather register                                     Beside the ``hdr_`` pins
5            Response port register, ``hdr_rsp_valid`` high      South strip
============ =================================================== ======================

The response is on the port five cycles after acceptance, three inside the
locked bound of 8, which leaves room for up to three repeater stages if the
placed wires need them.

The slices' own tag and data accesses take every cycle in which no lookup
holds their SRAMs. ``hdr_req_ready`` is low one cycle in eight, so even a
lookup flood to one slice leaves it 16 accesses per 128 cycles. Inserting one
header takes a tag read, a data write and a tag write, and a line write four
data reads and a tag write, about ten accesses per superblock.

SRAM timing at SS and FF
~~~~~~~~~~~~~~~~~~~~~~~~

The kit has only a typical view (0.7 V, 25 C) of each of the three SRAMs,
with flat tables: 218 ps from ``clk`` to ``rd_out`` and 50 ps of setup and
hold on every input. Sign-off times setup at SS (0.63 V, 100 C) and hold at
FF as well, so we make an SS and an FF view of each SRAM by scaling the
typical one with the spread of the kit's own cells between the corners.

The spread is read from the kit's Liberty at like table points: input slews
of 10 to 80 ps and the second to fifth load points of each cell's table,
which the kit spaces by drive strength. The cells are the flops that the flow
maps to and their scan twins (clock to ``QN``), and the buffers and inverters
that repair and the clock tree use, in the three flavours that the slice
uses.

================================ =============== ===============
Cells (RVT, LVT, SLVT)           SS / TT         FF / TT
================================ =============== ===============
DFFHQNx1 to x3, SDFHx1 to x3     1.32 to 1.54    0.70 to 0.81
BUFx2, x4, x8, x12f              1.23 to 1.54    0.70 to 0.84
INVx1, x2, x4, x8                1.24 to 1.57    0.69 to 0.82
================================ =============== ===============

For example, an RVT DFFHQNx1 with a 20 ps clock edge into 2.88 fF rises in
64.7 ps at TT, 94.5 ps at SS (1.46) and 46.7 ps at FF (0.72). The SS view
takes the largest ratio, 1.572 (INVx1, RVT), on its delays, output
transitions, setup and hold, and minimum period, so an SRAM read takes
343 ps. The FF view takes the smallest ratio, 0.686 (INVx1, RVT), on its delays and transitions, a
read of 150 ps, and keeps the typical 50 ps of setup and hold, since a
smaller hold requirement would be optimistic. ``make sram-views`` writes
both views into build/sram_views/ with scripts/sram_views.py, which reads
the kit's Liberty and also writes the table of ratios (spread.txt). They are
built rather than committed, because they are derived from the kit's own
files. Synthesis reads the typical view, since the pins and area are the same
in every view.

The slice constraints keep a 10% derate on the SRAMs on top of the scaled
views, late 1.10 and early 0.90, as sign-off asks of an instance with only a
typical view. The scaled views carry the spread of the logic cells, not a
characterisation of the array, whose bit-line discharge and sense amplifier
can slow down more than logic at 0.63 V, and the typical view is itself an
abstract with a fixed access time. Naming the scaled views as slow and fast
to sign-off would release the SRAMs from that rule with no new data behind
them, so we keep the derate ourselves. An SRAM read is then taken as 377 ps
at SS for setup and 135 ps at FF for hold, against 240 ps and 196 ps with
the typical view alone, and every path launched by an SRAM loses 137 ps at
SS. Every slice figure that rests on these views is an estimate. On the
slice of run ``slice_sram_1``, after global routing, every path into and
out of an SRAM meets at SS and FF. The worst are the staging SRAM's write
data at +36.6 ps and the tag compare and hit select at +99.2 ps, both of
setup at SS.

Top
---

================================ ========================================================
Unit                             Job
================================ ========================================================
``fbc_tile_rx`` (two)            Port registers, framing check, slice decode
``fbc_link_xbar``                Whole superblocks to the eight links, credits, arbitration
``fbc_axi_wr`` (two)             Chunk buffers, round-robin bursts, responses by ID, drain
``fbc_lookup_router``            Fixed-latency lookup pipeline, reserved cycle, gather
``fbc_regs``                     AXI4-Lite register file on ``cfg_clk``
``fbc_clock_div``                Divider with its test-mode bypass and forwarded clock
``fbc_reset_sync``               Two-flop reset synchronizers
``fbc_clock_gate``               ASAP7 integrated clock gate
================================ ========================================================

AXI bandwidth
~~~~~~~~~~~~~

Each AXI port serves four slices. A chunk is two 256-bit W beats. At P = 2
and the full tile rate, a port must carry the chunks of four slices'
superblocks every 128 cycles. At a compression ratio of 2, that is about 8
chunks a superblock, 32 chunks or 64 W beats in 128 cycles, half of the
port. A raw stream needs 16.25 chunks a superblock, 130 beats in 128 cycles,
which is the 64/65 limit above.

Each engine keeps a ring of six 16-byte slots for each of its four links,
filled in parallel from the 128-bit links. A chunk takes two slot pairs from
the head of the ring, one pair for each W beat, so one chunk can wait for W
while half of the next is already in. The link has one credit for each slot.
The slice starts with 4 credits after reset, and the engine pulses
``link_out_credit`` twice more once its own reset ends, which is one cycle
after the slices leave theirs. A W beat returns its two credits, one pulse a
cycle, from the edge on which it enters the W stage, and frees its two slots
on the next edge. A beat sent on such a credit reaches the chunk buffer four
edges after the beat that freed it entered the W stage:

===== ==============================================================
Edge  Register
===== ==============================================================
0     W stage loads a beat, engine credit register pulses
1     Slice credit input register
2     Slice credit count
3     Slice output register (``link_out_valid``)
4     Chunk buffer slot
===== ==============================================================

A chunk whose fourth beat reaches its slot on edge t is issued in that
cycle, its link is selected for W on edge t + 1, and its first beat enters the
W stage on edge t + 2. With six credits, a link that sends without pause
already has two beats of the next chunk in its ring when a chunk enters the W
stage on edge 0. The first W beat's two credits bring the other two beats on
edges 4 and 5, and the next
chunk's first beat enters the W stage on edge 7. One link thus sends a chunk
every 7 cycles, 9.1 bytes a cycle, more than the 8.1 bytes a cycle of a slice
coding raw content, and the four links of a port offer 8 W beats in 7 cycles,
more than W can take. When the L2 has held ``wready`` low, every link waits
with its six slots full, 12 W beats in all, which covers the 7 cycles until
the first refilled chunk.

Bench run ``w_rate``
counts 64 beats, 64.0 bytes a cycle at every body size, and both W ports
busy in every cycle on raw content at each port alignment, which is the
limit of 63.0 above. With the six-slot rings and the wider beat multiplexer
each engine is 10,489 synthesized cells (run ``top_route_10``).

Port registers and the south strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band is about 200 um from the south edge, and its clock gates are
clocked up to about 240 ps ahead of the strip's flops. A pin with 380 to
470 ps of input delay therefore cannot reach band logic or a clock gate
enable in the same cycle (run ``top_route_6``, review R22). Every
south-edge input goes straight into a flop, and every south-edge output
comes straight from one. The floorplan script finds these flops (those that
take a south-edge input or drive a south-edge output through at most two
buffers or inverters) and places them in the strip above their pins. Logic
between a pin and such a flop stays local to the strip, and the band reads
the strip only from flops.

=================== ============================================== ===============================================
Port                Strip registers                                What the band reads
=================== ============================================== ===============================================
``tileP_`` inputs   ``port_valid_q``, ``port_data_q``,             The beat, in the cycle after it was taken
                    ``port_number_q``, ``port_last_q``
``tileP_ready``     ``ready_q``, a copy of the band's ``grant_q``  ``ready_q`` and ``loaded_q``
``axiP_aw*``        ``awvalid_q``, ``awid_q``, ``awaddr_q``,       The slice's room and each handshake, from
                    ``aw_ready_q``                                 ``aw_pending_q``, ``aw_ready_q``, ``aw_shown_q``
``axiP_w*``         ``wvalid_q``, ``wdata_q``, ``wstrb_q``,        The slice's room, from ``w_pending_q`` and
                    ``wlast_q``, ``w_ready_q``                     ``w_ready_q``
``axiP_b*``         ``bvalid_q``, ``bid_q``, ``bresp_q``,          Each response, a cycle after its handshake
                    ``bready_q``
``hdr_``            ``ready_q``, ``number_q``, the response        ``request_q``, which takes the pins through
                    registers                                      the slice decode (see below)
=================== ============================================== ===============================================

Each AXI channel ends in a two-entry register slice: the port register at
the pins and a skid register behind it. The ready pin reaches only the port
register's hold multiplexer and a flop that takes the pin as it is
(``aw_ready_q``, ``w_ready_q``). The hold stays a multiplexer, because
synthesis would otherwise turn it into a clock gate whose enable is the pin
(the ``no_clock_gate`` mark in the RTL, read by flow/scripts/synth.tcl). At
each edge ``w_pending_q`` records that the port held a beat and another was
pushed or waiting, so the skid is full exactly when ``w_pending_q`` is set
and ``w_ready_q`` is low. The band's W stage pushes whenever the skid is
empty, and the skid loads in every cycle that it is empty. A push at edge t
is reflected in the room at t + 1, a two-cycle loop that the two entries
cover: with ``wready`` high W carries a beat every cycle, and with
``wready`` toggling it carries one in every cycle in which ``wready`` is
high. A beat still enters the port register on the edge it leaves the stage
when the port is free, so the latency from stage to pins is unchanged. AW
works the same way, and a handshake on the last edge is ``aw_shown_q`` (the
last cycle's ``awvalid``) with ``aw_ready_q``. Because a skid entry is not
yet on the bus, a write begins when its address or its first beat enters
the slice, and the drain after a core reset finishes those writes with zero
strobes on every beat that reaches the port register after the engines take
the reset.

A tile port's ready is decided in the band a cycle ahead and registered again
in the strip. The port registers load on every edge with ``ready_q`` high,
and the band reads them in the next cycle, so the band's buffer must take
every beat that arrives. The band therefore grants a ready cycle only
against a free slot, and a grant holds its slot until its beat leaves the
head register or the port registers show that no beat came. One slot goes
round the loop below.

====== ==========================================================================
Edge   Event
====== ==========================================================================
g      ``grant_q`` set in the band, the slot counted in ``slots_q``
g + 1  ``ready_q`` set in the strip, ``tileP_ready`` high
g + 2  The beat taken into the port registers, ``loaded_q`` set
g + 3  The beat written to a band entry, or the slot freed if none came
g + 4  The beat taken by the crossbar at the earliest, leaving the head register
g + 5  The take seen in the band (``take_q``), the slot freed and granted again
====== ==========================================================================

A slot thus carries one beat every five cycles, and a port streams one beat a
cycle with five slots: the head register and four band entries. With four,
the port carries four beats in five (a scratch run of the unit test with
four slots took 621 cycles for 512 beats a port). Before, ready was set in the strip from the count and the live
valid pin, and four beats covered the four-cycle loop (the port register, two
band entries and the head). The crossbar's link register still loads three
edges after a beat is taken at the pins. With ``CTRL.ENABLE`` low the band
grants only while a beat of the current superblock is still owed, counting
every grant in flight as used, so ENABLE reaches the pins one cycle later
than before.

The top is 40,454 synthesized cells (each AXI engine 10,489, each tile port
about 3,970, the crossbar 8,282; run ``top_route_10``). That is over the
first ceiling of 32,000 and within the 48,000 that sign-off allows, 1.5
times it.

The lookup port keeps its registers of edge 0. ``number_q`` now loads in
every cycle, so ``hdr_req_valid`` no longer reaches a clock gate, and the
slices read it only beside a request. ``request_q`` still decodes the slice
from ``hdr_req_addr`` and ``hdr_req_valid``, so the floorplan script does not
place its eight flops in the strip. Moving the decode past the register
would add it to the hop to ``u_slice4``, whose budget keeps 26 ps.

The floorplan stage on the synthesized netlist of commit 2bdfe2a places
1,347 flops in the strip (1,333 before): every flop that ``awready``,
``wready``, the B pins or a tile port's inputs reach, and every flop behind
a south-edge output.

Clocks and resets
-----------------

================= ================================ ========= ==============================
Clock             Source                           Period    Modes
================= ================================ ========= ==============================
``clk``           Port ``clk``                     943 ps    ``func``; 10 ns in ``shift``
``cfg_clk``       ``clk`` divided by 2 in the top  1,886 ps  ``func``
``cfg_clk_out``   Port ``cfg_clk_out``             1,886 ps  ``func``
================= ================================ ========= ==============================

``cfg_clk`` is made by a toggle register behind ``fbc_clock_div`` and is
created as a generated clock on the buffer after that register. Its edges
coincide with every other edge of ``clk``, so paths between the two clocks
are timed as synchronous and need no synchronizer. The clock is forwarded on
``cfg_clk_out`` at the west edge, and the AXI4-Lite master runs on it, so the
``cfg_`` port delays count from the edges that the master sees. In ``shift``
mode ``test_mode`` selects ``clk`` for the ``cfg_clk`` registers.

Each reset is asynchronous at its pin and enters a two-flop synchronizer in
its own domain. The logic uses synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. The reset rules are in the interface
specification. In short, both resets together are power-up and reset
everything at once, ``rst_n`` alone lets the AXI engines drain and holds the
core in reset until they have, and ``cfg_rst_n`` alone resets the register
port and ``CTRL`` only.

Clock tree and scan
-------------------

Each level builds its own clock tree from RVT buffers, with the wires
estimated on M5 where the tree is mostly routed. The tree builder leaves the
groups of registers behind different clock gates up to 130 ps apart, while
the registers behind one gate, or one leaf buffer of the free registers, lie
within 20 ps. After the tree is built, each group is therefore delayed by a
chain of BUFx2 cells ahead of its clock gate or leaf buffer until its mean
arrival is within about 30 ps of the latest group of its clock. In the slice
this takes 294 buffers and brings 210 groups to 499.5 to 530.9 ps at SS
(run ``slice_route_10``, build/fbc_slice/reports/cts_balance.txt).

The tree builder sizes its tree to the Liberty's slew limit of 320 ps, not
to the constraints' clock-path limit of 75 ps, and leaves the upper levels
of a large gated tree unbuffered: the root buffer of each drove its 16
level-4 buffers directly, and the routed slice of ``slice_route_9`` had 62
clock pins over 75 ps at SS, up to 93.8 ps. Before the balance, the slice
therefore splits each clock net with a pin over 66 ps at SS on estimated
wires. The net's loads are halved across the longer side of their box, and
a half with a load more than 8 um from the driver, or behind a driver whose
own output is over, moves behind a new buffer of the tree's sizes at the
half's centre (flow/fbc_slice/settings.tcl, flow/scripts/clock_balance.tcl).
In ``slice_route_10`` this took 35 buffers in two passes: on the clk port's
net, the roots of five gated trees, the net of the delay buffer ahead of
two SRAMs' clocks, ten leaf nets, and one net of the first pass's.

The top splits its clock nets the same way at 60 ps at SS
(flow/fbc_top/settings.tcl). The routed top of ``top_route_15``, which did
not, had 178 register clock pins over sign-off's 60 ps at TT, up to
143.05 ps, on the leaves of the tile entry registers' gate clones, whose
registers spread along the south strip. On the top of ``top_route_16`` the
split took 314 buffers on 147 nets in three passes, most of them on the
tile ports' head, entry and port clocks, and left no net over 60 ps on
estimated wires (build/fbc_top/reports/cts_split.txt). Nets are looked up by
their database names, which keep a backslash before each bus index of a
plain net's name. The split comes before the slices' own tree is set 75 ps
after the latest register group. On ``top_route_16`` it came after, and
the split and the balance brought the clk groups to 892.5 to 922.9 ps at
SS, about the slices' 911.0 ps.

The top's clock is balanced the same way. The slices are clocked by a tree
of their own from the ``clk`` pin, a BUFx12f at least every 70 um, set so
that their flops come 75 ps after the top's latest register group at SS.
Such a balance holds only at the corner it was made at, since short chains
of small buffers, long M5 wires and the slices' own trees scale differently
from SS to FF. On RTL 2bdfe2a the south strip's port groups drift 18 to 33
ps later against the port budgets' reference from SS to FF, and the slices'
flops stand 191 ps after the reference at SS and 82 ps at FF
(runs/top_route_7.rst).

A structure of equal BUFx12f stages was tried in its place
(flow/scripts/clock_structure.tcl, runs/top_cts_5.rst): a trunk from the
``clk`` pin to the middle of the die, a branch of 14 stages to the eight
slice clock pins, and 16 taps along the band and 16 along the south strip
for the gates and the free registers, with the tree builder below the taps.
It kept the port groups within 3 ps of their SS place from SS to FF and the
slices 5 to 32 ps after the link registers, with 397 BUFx2 cells where the
balance took 941. Its gates hang on the taps, about 250 ps before their
registers, and the early split leaves most of each clock path outside the
common path, where the derates count, so it lost setup at SS against the
balance on both netlists it was tried on (runs/top_cts_6.rst), and the
balance stays.

Port registers that stand more than 20 ps from the mean arrival of their
clock's port registers after the balance join a leaf of the same clock and
clock gate within 30 um whose registers lie within 10 ps of that mean, in
both levels (``port_skew_tolerance``). The top's ``cfg_clk`` port
registers have a mean of their own.

At the top, which times FF apart from SS, the global route stage repairs
hold at SS only, to 20 ps (``route_hold_margin``), so FF hold is last
repaired at the clock tree stage, ahead of the stage's slew buffers and
setup repair; the routed top of ``top_route_15`` missed hold by 33.0 ps at
FF. The stage can also repair hold at FF in func, with SS loaded beside FF,
and at FF and SS in shift, in sessions of their own on the global routes
kept in the database (``route_hold_apart``, flow/scripts/corner_session.tcl),
but the top leaves this off: its FF hold buffers go on the port input paths
from the AXI ready pins, whose FF hold and SS setup windows do not overlap
with the clock tree as it stands. With FF alone the stage ended at
-179.8 ps of SS setup (``top_route_16``), and with SS beside FF at
-217.0 ps, where the ``cfg_clk`` ports read hold misses of up to -455 ps
that FF alone does not have (``top_route_17``).

Hold repair at the clock tree and after global routing leaves the nets of
the data input ports and of their input buffers alone, after each flop and
slice input on those nets has a BUFx2 of its own
(flow/scripts/port_branches.tcl). Otherwise repair puts the hold cells that
a flop right at a pin needs at the pin, ahead of the whole fan-out behind
it: two HB4 cells on ``axi0_wready`` cost the 261 W port registers 221 ps of
setup at SS.

``cfg_clk`` starts at the divider register, which the tree builder hangs on
a leaf of the ``clk`` tree, so that the ``cfg_clk`` registers arrived about
400 ps after the ``clk`` registers. Once the groups are balanced, the
divider's clock pin moves to the latest net of the ``clk`` tree within reach
that is early enough, and a chain of BUFx2 cells makes up the rest, until the
mean arrival of the ``cfg_clk`` registers meets that of the ``clk``
registers. The test-mode select's ``clk`` input moves the same way, to arrive
with the divided clock at the select, so that shift mode keeps the same
balance.

With SS and FF in one session, the divided clock takes the slow corner's
latency up to its divider at FF as well, and hold at FF then reads misses of
up to 600 ps on paths into ``cfg_clk`` registers that FF alone does not
have. The top therefore repairs setup and hold at SS in the stage's session,
repairs hold at FF in a session of FF alone, and reports each corner in a
session of its own (flow/scripts/corner_session.tcl). The top frees the
kit's hold buffers HB1xp67 to HB4xp67 for this repair, which mended the SS
hold endpoints with 2,582 cells where BUFx2 chains took 6,220.

Scan is full scan. The flow swaps every flop for an SDFH scan flop after
floorplanning and stitches four chains per level after global placement, in
location order: in the slice, 2,372, 2,372, 2,371 and 2,371 flops. At the
top, chain k runs from ``scan_in[k]`` through chain k of every slice and then
through a quarter of the top's own flops to ``scan_out[k]``. The flops behind
the test-mode clock select come last, and a synchronizer's two stages stay
next to each other. Each ``scan_out`` is gated by ``test_mode``, so it stays
low in the functional mode, as the RTL ties it.

Chains in location order hop between clock groups, and every hop to a later
clock is a hold path. Once the tree exists, each chain is therefore reordered
leaf cluster by leaf cluster from the latest clock to the earliest. Every hop
then stays on one leaf net or goes to an earlier clock, which is safe for
hold. In the slice this took the hold endpoints after the tree from 7,178 to
618 and the hold buffers from 11,310 to 2,492. Most of the remaining buffers
sit on the slice's inputs, whose minimum delay is 0 ps from the mean clock
arrival.

The constraints hold every clock pin to 75 ps of slew in each mode and
corner. The typical corner must stay within 60 ps.

Floorplan
---------

The top is a 4:3 rectangle with its long side south, and the wide interfaces
all sit on the south edge. The slices sit in two rows of four, the lower row
in R0 with its link edge north and the upper row mirrored (MX) with its link
edge south, so that every slice faces the crossbar band between the rows.

Pin counts
~~~~~~~~~~

============== ========================================================== ======
Edge           Ports                                                      Pins
============== ========================================================== ======
South          ``tile0_``, ``tile1_`` (299 each)                          598
South          ``hdr_``                                                   173
South          ``axi0_``, ``axi1_`` (354 each)                            708
South total                                                               1,479
West           ``cfg_`` (98), clock, resets, scan and test (14)           112
============== ========================================================== ======

From west to east the south edge holds ``axi0_``, the two tile ports
interleaved by byte lane, ``hdr_`` and ``axi1_``. Within each group the byte
lanes ascend from west to east, with each byte's strobe or control bit beside
it. The pin order file in flow/ lists every pin in that order, and the pin
placement script reads it.

The slice has about 720 signal pins, all on its link edge, on M3 and M5 in
the order of the band's wires, with ``clk`` at the middle of the edge.

Size and ``PIXELS_PER_CYCLE``
-----------------------------

The slice was synthesized at each legal value of ``PIXELS_PER_CYCLE`` with
the project flow at the SS corner (run ``slice_cell_count`` in runs/):

======================== ======== ======== ========
Unit                     P = 1    P = 2    P = 4
======================== ======== ======== ========
``fbc_slice_link_rx``    6,818    9,001    14,901
``fbc_slice_reader``     2,852    2,838    3,879
``fbc_quadtree``         12,639   12,992   18,327
``fbc_offset_sum``       918      910      918
``fbc_packer``           5,870    5,870    11,753
``fbc_hdr_cache``        7,259    7,188    7,241
``fbc_slice_link_tx``    1,697    1,677    1,691
Slice glue               152      152      152
Slice total              38,205   40,628   58,862
======================== ======== ======== ========

P = 1 is nearest the estimate of 26,000 cells, but it halves the slices' rate:
eight slices would take 8 pixels a cycle, 32 bytes, against the locked
throughput goal of 62.7 bytes a cycle, so it would move the function. P = 2 is
the smallest value that keeps the function, and the design is built at P = 2.
The slice is 40,628 cells in that run and 41,276 with the packer's beat queue
at 5 entries (run ``slice_route_7``), about 59% over its estimate, so the
planned size moves with it. Most of the excess is in the quadtree, whose node
difference stage handles one node a cycle at every P, and in the ingress
buffer, whose 14 entries of 256 bits are about 3,600 flops. P = 4 would pass
the slice's locked ceiling of 52,000 cells.

The top is 26,870 cells at its first full synthesis (per unit: crossbar
8,294, each AXI write engine 6,270, lookup router 1,935, each tile port
1,400, register file 1,240, reset control 48). The whole design is therefore
about 352,000 synthesized cells and 24 SRAMs, against the estimate of
224,000. Each level is within its locked ceiling.

Outlines
--------

The slice outline is set by the floorplan script from the synthesized cell
area plus the three SRAMs (3,048 um2, counted as sign-off counts them) at 54%
utilization, with room for the well taps. Its width and height are tied by
the top: with two rows of four slices, 12 um channels, 6 um side margins, a
10 um south strip, a 10 um north margin and a band of about 65 um, the top
comes out 4:3 when ``3 * (4 W + 3 * 12 + 2 * 6) = 4 * (10 + 65 + 10 + 2 H)``,
which gives ``H = 1.5 W - 21``. At 40,628 cells the slice is 118.368 um wide
(its link edge, the short side) and 153.360 um tall, placed at 53.4%
utilization (run ``slice_place_2``).

The die is then 520.560 um by 390.420 um. The lower row sits at y = 10.26 um
and the upper row at y = 226.26 um, so the crossbar band between them is
62.64 um tall, and the rows are 216 um apart, exactly 40 pitches of the
5.4 um M8 strap pitch (review R7). A band two pitches taller was tried and
routed no better, since the violations come from the cells packed in the
band's lower half, not from its height (run ``top_route_5``, review R21);
M5 straps at twice the pitch and a lower placement density then took a
quarter of the violations away (run ``top_route_6``). The fakeram_256x128 stands upright against
the slice's east edge, and the staging and tag SRAMs sit next to the link
edge, with every SRAM's pin edge facing the logic.

The top's own cells fill about a sixth of the area that the slices and the
channels leave free (7,023 um2 of 42,334 um2 at global placement, run
``top_route_2``), so the placer has room to spread them. At a target density
of 0.60 it packed them at 50 to 70% into the lower 28 um of the band, beside
the lower row's link pins and the south edge's wires, and left the upper
half of the band at 2 to 10%. Detailed routing then failed in that strip
(runs/top_route_1.rst). The top was therefore placed at a target density
of 0.35, which left no 40 by 8 um patch of the band above 36%, and is now
placed at 0.25, which moves about a sixth of the band's cell area into its
upper half and leaves no 20 by 10.44 um bin above 26% (run
``top_route_6``). The channels
carry wires and repeaters only: soft placement blockages over them keep the
global placer out, while repair can still put buffers there.

Slice port budgets
------------------

Every slice port is registered inside the slice, so one set of budgets holds
for all eight copies. Each budget is the share of the 943 ps cycle used
outside the slice pin, sized for the worst of the eight contexts at SS, and
counted from the mean clock arrival.

=================================== =============================================== ======= ======= =======
Ports                               Path outside the slice pin                      Sum     Budget  Hold
=================================== =============================================== ======= ======= =======
``link_in_*``, ``link_out_credit``, Band register beside the pins                   172 ps  250 ps  0 ps
``link_out_resp``
``link_out_*``, ``link_in_credit``  Band register beside the pins                   135 ps  250 ps  0 ps
``lookup_req_*``                    South-edge port register to ``u_slice4``         424 ps  450 ps  0 ps
``lookup_rsp_*``                    Gather register beside the ``hdr_`` pins         387 ps  450 ps  0 ps
``ctrl_*``, ``rst_n``               Register file and reset control in the band     424 ps  450 ps  0 ps
``ctrl_flush_busy``, ``ctrl_idle``  Register file in the band                       424 ps  450 ps  0 ps
=================================== =============================================== ======= ======= =======

The sums take a register's clock-to-output at 65 ps, its setup at 30 ps, a
BUFx4 into 8 fF at 50 ps and 450 um of repeated wire at 310 ps, plus the 5%
derate and 30 ps for a register away from the mean clock arrival. The slice
keeps 465 ps inside on the long hops and 665 ps on the links. The
constraints in constraints/fbc_slice/ carry the same figures.

The hold column is the minimum delay that the slice's constraints give each
port, as an input or output delay from the mean clock arrival. It stays at
0 ps, so that every hold path across the edge is padded at the top.

A hold budget for the slice is sized at FF, where hold binds, for slices
that the top's tree sets to its link registers at SS. A top register may then
still sit 30 ps off the mean, as in the sums, and the two levels' trees drift
apart by up to 19 ps at FF, since they are built of different chains that
scale differently with the corner. In ``top_route_6`` the top's link
registers led the slices' port registers by 61 to 182 ps, group mean against
group mean, and setting the slices at SS would leave a residue of -7 to
+19 ps at FF and -7 to +12 ps at TT. An input would then arrive up to 49 ps
before the mean, less the launching register's clock-to-output and wire of
at least 35 ps, which gives -15 ps. An output must stay for 42 ps (30 ps and
the 12 ps of ``u_slice7``'s link outputs) and the capturing register's 3 ps
of hold, less 10 ps of wire at the top, which gives -35 ps. Note that a
positive minimum output delay would loosen hold at the pin, and the sign-off
port entries bar it. The slice was built once with these budgets and a
routed hold margin of 25 ps (``slice_route_5``): its hold repair took 3,309
buffers at the clock tree and 4,021 after global routing, and global routing
then overflowed along the link inputs. The budgets wait for the top's tree.

The skew of ``top_route_6`` itself cannot be budgeted. At 61 to 182 ps
between group means, and 150 to 220 ps from the earliest top register to the
latest slice register at SS, the slice would need six to nine buffers on each
of its 384 input bits, about 3,000 cells a slice, in the same crowded strip.
The fix belongs to the top's clock tree. A slice's timing view puts its
registers 473 ps behind its clock pin at SS (336 ps at TT, 258 ps at FF), and
the delay chain ahead of the slices' own tree must bring that arrival to the
link registers' rather than to the top's latest register group. Both sides
then scale alike with the corner, and what is left is the residue above.

The top times the slices' arcs with the same 5% OCV as its own cells,
against the routed slice's view of each corner (constraints/fbc_top/
slice_routed.sdc). Before the slice is routed, the top is placed and CI's
early sign-off run is made against the placed slice's slow-corner view,
which then stands for every corner, so those arcs take 10% instead
(slice_estimate.sdc).

Power and routing layers
------------------------

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power. The slice grid is M1 and M2 rails with M5 and M6 straps, and its
supply pins are its M6 straps, placed symmetrically about the slice's
horizontal centre line so that R0 and MX copies put their straps at the same
heights relative to their rows. The top grid is an M8 and M9 mesh over the
die, with M1 and M2 rails for the top's own cells fed from M3 straps, VDD
and VSS side by side every 10.8 um, and in the south strip from M5 straps as
well, a pair every 2.7 um between the M3 pairs. A rail strap on M5 reaches
every rail of its net through a V2, V3 and V4 stack whose M4 pads, at a VDD
and VSS pair, kept horizontal M4 wires off 38 of the 113 M4 tracks in each
5.4 um of the band at every strap column; on M3 a strap reaches each rail
through one V2 array, and M4 carries pads only at the M8 crossings, where
they take 11 of the 113 (run ``top_grid_9``). Global routing, which counts
capacity by grid cell, saw 0.3% of that difference, so the detailed router
met it as violations: 988 of the 4,373 left in the band by the route of
``top_route_8`` were on VDD or VSS. At 5.4 um in the band the straps' via
stacks took a third of its route violations (run ``top_route_4``). On the
M3 straps alone the south strip's VSS dropped 2.148% against the top's 2%
(run ``top_grid_9``), so the strip keeps M5 straps with stacks to every
rail. pdngen sets one pitch and one layer a grid, so the grid
stage draws the strip's straps and runs a second pass over the existing
wiring for their vias. The via arrays from the M3 straps up to the 1.6 um
M8 straps stop at three cut rows at a 0.078 um pitch, and the strip's M5
arrays at six, which leaves M6 pads 0.21 and 0.444 um tall, within the
kit's widest M6 of 0.64 um. The grid stage stops on a taller pad, on a V7
array without its M7 enclosure, or on a strip strap not joined to every rail
and M8 strap of its net. Rebuilt so on the routed top of ``top_route_8``,
the grid drops 1.826% on VSS and 1.751% on VDD, both in the channel between
``u_slice1`` and ``u_slice2`` (run ``top_grid_9``, an estimate that keeps
the old signal wires). The M5 grid read 1.671% and 1.523% at its worst
points, in the channel between ``u_slice0`` and ``u_slice1``.

M6 and M8 both run horizontally, so the M8 strap pitch divides the
vertical offset between the two slice rows, and the slice's M6 pin straps sit
on that pitch. Over each slice, M7 straps 0.544 um wide, VDD and VSS in turn
every 5.4 um, join the M8 straps above to the M6 pins below. A direct V6 and
V7 stack along each M8 strap would lay an M7 bar across the whole slice every
2.7 um, and no vertical wire of the top could then cross a slice: global
routing overflowed so, with 142,196 overflows on M3 alone
(runs/top_cts_2.rst). The M7 straps take 10% of the M7 tracks over a slice.

The static IR drop limit of 3% per rail is shared as 2.0% for the top and
1.0% for the slice, because the drops of the two levels add. Each SRAM is
taken at 2.0 mW (64x256), 2.5 mW (256x128) or 0.4 mW (64x28).

For the top's drop, the supply enters through modelled bumps on M9: a
checkerboard of 12 by 9 bumps at a 43.2 um pitch, 54 for VDD and 54 for VSS.
Each bump feeds the M9 straps of its net that lie under its 16 um pad, at
the bump's centre line. The list of source points is generated from the
grid (flow/fbc_top/bumps.tcl) into the top's sign-off configuration, and
``make check-bumps`` compares the committed list with a fresh one.

Engineering change after routing
--------------------------------

Between detailed routing and the final stage, each level passes through an
engineering change stage (``make eco LEVEL=...``, flow/scripts/eco.tcl). It
extracts the routed database and times every report corner, each corner in
a session of its own where the level times corners apart. When no corner
misses setup or hold, 6_eco.odb is a byte copy of 6_route.odb, so a level
that already meets timing, such as the routed slice, keeps its final files
exactly as they were.

Otherwise the stage repairs in rounds, each in a session of its own: first
the corners that can share a session, then each corner that the level times
apart (hold at FF at the top). A round opens incremental global routing,
repairs setup without removing buffers, since buffer removal takes out the
hold cells of earlier stages, and then hold, which keeps the setup of the
round's corners. Hold repair at the top may use the HB delay cells. The
unchanged cells are then locked, so that legalizing moves only the new and
resized cells. Every net whose pins changed, or one of whose cells moved or
changed master, loses its wires and is routed again by global and detailed
routing. So do the nets of the cells within 0.5 um of a changed cell, in its
row and the rows next to it, because a new neighbour can take the access
point of a pin's old wire, and detailed routing then stops on that pin
(DRT-1231, runs/slice_eco_1.rst). Should it still stop so, the named pin's
net loses its wires and routing starts again, at most three times. Note
that detailed routing still assigns tracks and makes its first pass over
the whole block, so a change costs about as much routing time as the
block's own detailed route, and each restart as much again. Filler goes
back last. A routing or placement violation fails the
stage. The round's corners are all that it sees, so a later round at an
apart corner can cost an earlier corner some of its slack, and the stage's
last timing, every corner again, shows it.

A level whose misses are too large for an engineering change sets
``eco_rounds`` to 0 in flow/LEVEL/eco_settings.tcl. The stage then times
every corner as above, lists the misses in its summary and passes 6_route.odb
on unchanged. The top does so for now, because its setup at SS misses by
about a third of the clock through clock-gate enables and port paths, which
no repair round closes. The repair path has not yet given a routed result:
its trial on the slice stopped twice on DRT-1231 (runs/slice_eco_1.rst).

The summary (reports/eco_summary.txt) gives the worst and total slack of
each corner before and after, the cells added and resized and the nets
routed again in each round, and the routing and placement violations.
A miss is a slack below 0 ps, and repair aims at the level's own margins
(``route_setup_margin`` and ``hold_margin``). For a trial on a block that
meets timing, ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` (ps) raise both.
They are read from the environment and not stamped, so they are meant only
for a copy of a routed database outside the stamped build folders::

    mkdir -p build/eco_try
    cp build/fbc_slice/6_route.odb build/eco_try/
    env LEVEL=fbc_slice OUT_DIR=build/eco_try BUILD_DIR=build THREADS=4 \
      ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=10 \
      openroad -no_init -exit flow/scripts/eco.tcl

The final stage blanks the date in its SPEF header, so that the same
database gives the same SPEF and the slice views stamped on it hold.

Build order
-----------

``make signoff`` builds both levels side by side (make -j 3). The top does
not wait for the slice's route, which takes about an hour and a half: its
floorplan, grid, placement, clock tree, global route and detailed route take
the slice's hand-off, the routed views committed in views/fbc_slice/ (one
timing model a corner, each written in a session of its own), by default
(SLICE_VIEW_SET=committed in the Makefile). The slice rebuilt from the same
commit writes the same views, and both the top's sign-off run (its rebuilt
check) and ``make check-handoff`` compare the committed views with the
build's. The top's engineering change and final stages, its GDS, the own
checks and sign-off take the routed slice's views of the build.
SLICE_VIEW_SET=cts builds the top on the views of the slice's clock tree
stage instead, which on commit 2d5f3b0 gave clock-to-output at FF 16 ps
later than the routed views on average, and SLICE_VIEW_SET=route waits for
the slice routed in the same build folder.

The threads are pinned per stage (slice 6, top 8, the top's detailed route
14), because a stage repeats exactly only at a fixed count. The top's
detailed route waits for the slice's, so that its 14 threads have the
cores, and the slice's sign-off (three jobs) runs beside it. Each stage's
start and end go to build/LEVEL/logs/times.txt.

RTL freeze
----------

The RTL was frozen at commit 86bb10c (the AXI engines' band stage
registers, run ``top_place_6``). A later change to rtl/ needs a reason from
a report, a review row or a failing test, named in its commit message. Two
such changes followed. At commit c19e839 each next state that an AXI ready
pin decides is computed for both values of the pin and picked by it in
fbc_ready_select, since the routed top's worst setup path at every corner
ran from ``axi0_wready`` into the W stage's clock gate (run
``top_route_4``, review R18). On the routed top of run ``top_route_6`` the
ready pins still reached a band clock gate and tile port 0's ready register
still loaded from band logic, so the AXI channels gained the register slices
and the tile ports the early ready of the section on the south strip, and
fbc_ready_select went (commit 2bdfe2a, review R22). The RTL is frozen at
commit 2bdfe2a.
