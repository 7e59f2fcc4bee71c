Slamet-FBC interface specification
==================================

Slamet-FBC takes 16x16-pixel RGBA8 superblocks on two tile ports, codes each
one losslessly into a body and a 16-byte header, and writes both to the L2
over two AXI4 write ports. A header-lookup port answers from the header
caches of the eight slices. This document gives what is seen at the ports of
``fbc_top`` and ``fbc_slice``, the data formats and the register map, fully
enough to build a testbench from.

All signals are active high unless their name ends in ``_n``. Every
handshake is valid/ready: a transfer happens on a rising edge of its clock
where both are high. A valid, once high, stays high with its payload stable
until the transfer.

Formats
-------

Superblock address and number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A superblock address is the 40-bit byte address of the superblock's 1 KiB of
uncompressed pixels. Bits 9:0 of an address on a port are ignored. The
superblock number is ``n = addr[39:10]``.

=========== ============ =================================================
Field       Bits of n    Use
=========== ============ =================================================
slice       n[2:0]       Slice that codes the superblock and caches it
slot        n[4:3]       Header position within a header line
line        n[10:5]      Header cache line index
tag         n[29:11]     Header cache tag (19 bits)
=========== ============ =================================================

Inside a slice the superblock is named by ``n[29:3]`` (27 bits), the slice
number being implied.

Pixels and beats
~~~~~~~~~~~~~~~~

A pixel is 32 bits: R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24.
Channel c is bits ``8c+7:8c``.

The superblock is split into sixteen 4x4 subblocks, numbered k = 0 to 15 in
raster order: subblock k covers pixel columns ``4*(k%4)`` to ``4*(k%4)+3``
and rows ``4*(k/4)`` to ``4*(k/4)+3``. Within a subblock, pixel i = 0 to 15
is at column ``i%4`` and row ``i/4`` of the subblock.

A superblock arrives as 32 beats of 256 bits. Beat ``2k`` holds pixels 0 to 7
of subblock k (its rows 0 and 1) and beat ``2k+1`` holds pixels 8 to 15 (rows
2 and 3). Pixel i of a beat occupies bits ``32*(i%8)+31:32*(i%8)``.

Subblock code
~~~~~~~~~~~~~

Each channel of a subblock is coded as a two-level quadtree. The four 2x2
nodes j = 0 to 3 cover the subblock's columns ``2*(j%2)`` and ``2*(j%2)+1``
and rows ``2*(j/2)`` and ``2*(j/2)+1``. Pixel m = 0 to 3 of node j is at
column ``2*(j%2)+m%2`` and row ``2*(j/2)+m/2`` of the subblock.

For channel c, with ``v[j][m]`` the channel's value at pixel m of node j:

======================== ====================================================
Value                    Definition
======================== ====================================================
``node_min[c][j]``       minimum of ``v[j][0..3]``
``root[c]``              minimum of ``node_min[c][0..3]``
``node_diff[c][j]``      ``node_min[c][j] - root[c]``
``pixel_diff[c][j][m]``  ``v[j][m] - node_min[c][j]``
``root_width[c]``        ``width(max over j of node_diff[c][j])``
``node_width[c][j]``     ``width(max over m of pixel_diff[c][j][m])``
======================== ====================================================

``width(x)`` is the number of bits needed for x: 0 for 0, otherwise
``floor(log2(x)) + 1``, so every width lies in 0 to 8.

The code is a bit stream that is filled from bit 0 upwards. Each field is
appended with its least significant bit first, and byte b of the stream
holds stream bits ``8b`` to ``8b+7`` with the earliest bit in bit 0. A
subblock's code is, in this order:

1. For c = 0 to 3: ``root[c]`` (8 bits), ``root_width[c]`` (4 bits), and
   ``node_width[c][0..3]`` (4 bits each). This part is always 112 bits.
2. For c = 0 to 3: ``node_diff[c][0..3]``, each ``root_width[c]`` bits.
3. For j = 0 to 3, for c = 0 to 3: ``pixel_diff[c][j][0..3]``, each
   ``node_width[c][j]`` bits.

The coded size is ``112 + 4 * sum over c of (root_width[c] + sum over j of
node_width[c][j])`` bits, rounded up to whole bytes with zero bits. If that
is 64 bytes or more, the subblock is stored raw instead: its 16 pixels in
order i = 0 to 15, 4 bytes each in the pixel layout above, 64 bytes in all.
A subblock's size is therefore 14 to 63 bytes when coded and 64 bytes when
raw, and the size alone tells the decoder which it is.

Body
~~~~

The body is the codes of subblocks 0 to 15 in order, each starting on a byte
boundary, so subblock k starts at byte ``offset[k]``, the sum of the sizes of
subblocks 0 to k-1. The body is written to its slot at ``BODY_BASE + n *
1024`` as ``ceil(total / 64)`` chunks of 64 bytes, where ``total`` is the sum
of the sixteen sizes (224 to 1024 bytes). Bytes of the last chunk past the
body's end are written as zero. Bytes of the slot past the last chunk are
not written.

Header
~~~~~~

============ ==================================================================
Bits         Field
============ ==================================================================
``7k+6:7k``  Size in bytes of subblock k, for k = 0 to 15 (14 to 64)
``122:112``  Body size in bytes (the sum of the sixteen sizes)
``126:123``  Zero
``127``      One, so that a header line slot that was never written reads as
             not valid
============ ==================================================================

Header buffer
~~~~~~~~~~~~~

A 64-byte header line holds the headers of four superblocks that share
``n[29:5]`` and ``n[2:0]``. The line address is
``HDR_BASE + ({n[29:5], n[2:0]}) * 64`` and header ``n[4:3]`` of the line is
its bytes ``16*n[4:3]`` to ``16*n[4:3]+15``, with header bit 0 in bit 0 of
the first byte. So the headers of superblocks 32m to 32m+31 fill 512
consecutive bytes. This sum and the body's slot address both wrap at 2^40.

Top-level ports
---------------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ========== ===============================================
Port            Dir   Width      Description
=============== ===== ========== ===============================================
``clk``         in    1          Core clock, 1.06 GHz (943 ps) in ``func``,
                                 100 MHz in ``shift``
``rst_n``       in    1          Core reset, asynchronous assertion
``cfg_rst_n``   in    1          AXI4-Lite reset, asynchronous assertion
``cfg_clk_out`` out   1          ``clk`` divided by 2, the clock of every
                                 ``cfg_`` port
``test_mode``   in    1          1 in scan shift and capture; 0 in function
``scan_en``     in    1          Scan shift enable
``scan_in``     in    4          Scan chain inputs
``scan_out``    out   4          Scan chain outputs
=============== ===== ========== ===============================================

Tile ports ``tile0_`` and ``tile1_`` (clock ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
``tileP_valid``     in    1      Beat valid
``tileP_ready``     out   1      Beat accepted when high with valid
``tileP_addr``      in    40     Superblock address, read on beat 0 only
``tileP_data``      in    256    Beat data
``tileP_last``      in    1      High on beat 31
=================== ===== ====== ==============================================

A superblock is 32 beats. The design counts beats itself: a superblock ends
after its 32nd beat, whatever ``last`` says. A ``last`` on any beat but 31,
or missing on beat 31, sets the port's framing error bit in ``ERROR``, and
the beats are taken as usual. A port takes a new superblock only while
``CTRL.ENABLE`` is 1; a superblock that has begun is always finished. Once
the write that clears ``ENABLE`` has raised ``cfg_bvalid``, a port can still
take the first beat of a new superblock on the next two rising edges of
``clk``, and never later. ``tileP_ready`` can be low in any cycle. With both
ports streaming consecutive superblock numbers and the L2 always ready, the
two ports together carry at least 62.7 bytes a cycle on rendered content.

The slice is ``addr[12:10]``. A slice takes one superblock at a time and
each one whole. When superblocks from both ports reach a free slice in the
same cycle, as they do when both ports are idle and take their first beats
on the same edge, the port that did not start that slice's previous
superblock goes first, and port 0 goes first after a core reset. Two ports
that keep waiting for one slice are therefore served in turn. A port waiting
for a busy slice holds off its own later superblocks as well, because
superblocks from one port are taken in order.

The same holds when both ports carry the same superblock number: the slice
codes the two one after the other in that order, the second waits in
staging as described under the lookup port, and the second is the newest.
Its body and header are the ones left in memory, and its header is the one
that lookups return once it is complete.

Header lookup port ``hdr_`` (clock ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
``hdr_req_valid``   in    1      Lookup request
``hdr_req_ready``   out   1      Request accepted when high with valid
``hdr_req_addr``    in    40     Superblock address
``hdr_rsp_valid``   out   1      Response, for one cycle; there is no ready
``hdr_rsp_hit``     out   1      The header is in ``hdr_rsp_data``
``hdr_rsp_pending`` out   1      The superblock's body is being written
``hdr_rsp_data``    out   128    The header on a hit, else zero
=================== ===== ====== ==============================================

A request accepted on edge 0 is answered with ``hdr_rsp_valid`` high after
edge 5, always, in the order of acceptance. ``hdr_req_ready`` is low in reset
and in one cycle of every eight, the reserved cycle, in which the slices make
their own header and tag accesses. The reserved cycle is every eighth cycle
counted from the end of the core reset: ``hdr_req_ready`` is low in cycles 7,
15, 23 and so on, where cycle 0 is the first in which it can be high.

The response has exactly one of three outcomes:

========= ===== ========= ========================================================
Outcome   hit   pending   Meaning
========= ===== ========= ========================================================
hit       1     0         ``hdr_rsp_data`` is the newest header of the superblock,
                          and its whole body has had its write responses
pending   0     1         A body of the superblock is being written: it has begun
                          coding in its slice, and either not every chunk of its
                          body has had its write response or its header is not
                          yet complete. The requester asks again later.
miss      0     0         The slice holds no header for it. The header buffer in
                          memory holds the newest header, if one was written since
                          the header buffer was cleared.
========= ===== ========= ========================================================

Where a lookup meets the slice's own work on the same superblock, the result
follows the state at the slice's SRAM read, which is the cycle that ends with
edge 2 after acceptance:

* While a superblock is staged but not yet begun, a lookup returns what the
  slice held before it (the previous header on a hit, or a miss).
* From the cycle its coding begins until both its last body chunk has its
  write response and its header is complete, a lookup returns pending. The
  header is complete in the cycle after the last beat of its body leaves the
  slice, so pending ends with the response window of the last chunk.
* After that, it returns a hit with the new header, until the line holding it
  is evicted.
* A line that is written, on its eviction, by a fourth header or by a flush,
  is answered from the slice's line buffer until the write response of the
  line itself. After the response of an evicted line, a lookup misses and
  memory holds the header. An eviction writes the line only if it holds a
  header not yet written, and otherwise a lookup misses at once.
* A write response shows in lookups from the third cycle after its
  ``link_out_resp`` pulse at the slice. A lookup whose SRAM read falls in the
  pulse's cycle or in the two after it may give either the earlier or the
  later outcome. At the top, a B handshake on edge e gives that pulse in the
  cycle that ends with edge e + 2, so the response shows in lookups accepted
  on edge e + 3 or later, and a lookup accepted on edges e to e + 2 may give
  either outcome.
* A superblock is coded at most once at a time in its slice: a second
  superblock with the same number waits in staging until the first one's
  body has all its responses. A superblock must not be sent again while a
  consumer is still reading its body.
* A line that is being written holds off a new header for any line with the
  same index until the line's write response, so the line buffer never holds
  a header older than the cache.

After any core reset the first lookup of every superblock misses, because
the line valid bits are cleared by reset, and superblocks coded before the
reset whose lines were not written are lost. Their headers in memory can then
disagree with their bodies. A planned reset should follow a flush. A lookup
that has not been answered when the core reset reaches the lookup port gets
no response (see Resets).

AXI4 write ports ``axi0_`` and ``axi1_`` (clock ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
``axiP_awvalid``    out   1      Write address valid
``axiP_awready``    in    1
``axiP_awid``       out   2      Link within the port (below)
``axiP_awaddr``     out   40     Chunk address, a multiple of 64
``axiP_awlen``      out   8      Always 1 (two beats)
``axiP_awsize``     out   3      Always 5 (32 bytes)
``axiP_awburst``    out   2      Always 1 (INCR)
``axiP_wvalid``     out   1
``axiP_wready``     in    1
``axiP_wdata``      out   256
``axiP_wstrb``      out   32
``axiP_wlast``      out   1      High on the second beat
``axiP_bvalid``     in    1
``axiP_bready``     out   1
``axiP_bid``        in    2
``axiP_bresp``      in    2      Any value but 0 sets ``ERROR.AXIP_BRESP``
=================== ===== ====== ==============================================

Every write is one 64-byte chunk in two beats. Beat 0 carries bytes 0 to 31
of the chunk and beat 1 bytes 32 to 63. Port 0 serves slices 0, 1, 4 and 5
with IDs 0, 1, 2 and 3, and port 1 serves slices 2, 3, 6 and 7 the same way.
The L2 may return responses of different IDs in any order, and must return
those of one ID in order. A response with a nonzero ``bresp`` still counts as
the write's response for lookups, line writes, ``FLUSH_BUSY``, ``IDLE`` and
``CHUNK_COUNT``. Body chunks have every strobe set. A header line
has the strobes of its 16-byte header positions set only where the line holds
a header. The ports take chunks from the four links in turn, each link's
chunks in the order its slice sent them, and W can carry a beat in every
cycle. ``AW`` and the first ``W`` beat of a chunk can come in either order.

A header line is written only after every body described by a header it
carries has had its write responses: the slice holds a line write until every
chunk it sent before the line write was requested has its response. Later body
chunks may pass a waiting line write. The L2 must perform writes of one ID to
one address in the order it accepted them.

AXI4-Lite port ``cfg_`` (clock ``cfg_clk_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
``cfg_awvalid``     in    1
``cfg_awready``     out   1
``cfg_awaddr``      in    8      Byte address; bits 1:0 are ignored
``cfg_wvalid``      in    1
``cfg_wready``      out   1
``cfg_wdata``       in    32
``cfg_wstrb``       in    4      Byte enables
``cfg_bvalid``      out   1
``cfg_bready``      in    1
``cfg_bresp``       out   2      0, or 2 (SLVERR) for an unmapped address
``cfg_arvalid``     in    1
``cfg_arready``     out   1
``cfg_araddr``      in    8
``cfg_rvalid``      out   1
``cfg_rready``      in    1
``cfg_rdata``       out   32
``cfg_rresp``       out   2      0, or 2 (SLVERR) for an unmapped address
=================== ===== ====== ==============================================

The master runs on ``cfg_clk_out``. Address and data of a write may arrive in
either order. One write and one read can be outstanding at a time, and they
are ordered by two edges of ``cfg_clk_out``. A write takes effect on the edge
that raises its ``cfg_bvalid``, and a read returns the register as it stood
before the edge of its AR handshake. A read therefore sees a write only when
its AR handshake comes on a later edge than the one that raised the write's
``cfg_bvalid``. Core state (``STATUS``, ``ERROR`` and the counters) is read
across the two clocks with one edge of freedom, given under Registers.

Registers
---------

Unmapped addresses read as zero, ignore writes, and answer SLVERR. Reserved
bits read as zero.

======= ================== ====== ======= =================================================
Offset  Name               Access Reset   Fields
======= ================== ====== ======= =================================================
0x00    ``CTRL``           RW     0       [0] ``ENABLE``: tile ports take new superblocks.
                                          [1] ``FLUSH``: writing 1 starts a flush; reads 0.
0x04    ``STATUS``         RO     --      [0] ``FLUSH_BUSY``: a flush is running. [1]
                                          ``IDLE``: no superblock, chunk or header line
                                          is in flight, and it can read 1 while
                                          ``FLUSH_BUSY`` is 1. [2] ``CORE_RESET``: the
                                          core is held in reset.
0x08    ``ERROR``          W1C    0       [0] ``TILE0_FRAME``, [1] ``TILE1_FRAME``,
                                          [2] ``AXI0_BRESP``, [3] ``AXI1_BRESP``
0x10    ``BODY_BASE_LO``   RW     none    [31:10] body base address bits 31:10
0x14    ``BODY_BASE_HI``   RW     none    [7:0] body base address bits 39:32
0x18    ``HDR_BASE_LO``    RW     none    [31:6] header base address bits 31:6
0x1C    ``HDR_BASE_HI``    RW     none    [7:0] header base address bits 39:32
0x20    ``SB_COUNT``       RO     0       Superblocks taken on both tile ports
0x24    ``CHUNK_COUNT``    RO     0       Chunks written on both AXI ports
0x28    ``LOOKUP_COUNT``   RO     0       Lookups accepted
0x2C    ``HIT_COUNT``      RO     0       Lookups answered with a hit
======= ================== ====== ======= =================================================

``CTRL`` is reset by ``cfg_rst_n``. ``ERROR`` and the four counters are core
state and are reset by the core reset; the counters wrap at 2^32. The base
registers have no reset and hold their values through both resets, so
software writes them before it sets ``ENABLE`` and does not change them
while ``STATUS.IDLE`` is 0 or a header line is dirty. The addresses of writes
in flight when a base register changes are not defined.

Core state runs on ``clk``, and a read of it returns its value after the
``clk`` edge before the AR handshake or after the handshake edge itself.
Which of the two is not defined, because the two clocks' edges coincide.
Register-transfer simulation gives the later value and the timed design the
earlier. Each counter counts an event from the ``clk`` edge after it is seen
at the ports:

=================== ====================================================
Counter             Event, and the edge it is counted from
=================== ====================================================
``SB_COUNT``        32nd beat of a superblock taken, from the second edge
``CHUNK_COUNT``     B handshake on either AXI port, from the next edge
``LOOKUP_COUNT``    Lookup accepted, from the next edge
``HIT_COUNT``       ``hdr_rsp_valid`` raised with ``hdr_rsp_hit``, from
                    the next edge
=================== ====================================================

For example, a lookup accepted on edge 100 is counted by a read whose AR
handshake is on edge 102 or later, may be counted by one on edge 101, and
is never counted by one on edge 100.

A framing error is recorded on the second ``clk`` edge after its beat is
taken and a response error on the edge after its B handshake. A
write-1-to-clear of ``ERROR`` acts on the ``clk`` edge after the one that
raises its ``cfg_bvalid``. An error recorded on that same edge stays set, so
no error that arrives while the bit is being cleared is lost.

A flush writes every line that holds a header not yet written when it
starts, in every slice, in any order. ``ENABLE`` and ``FLUSH`` written
together both take effect. ``FLUSH_BUSY`` is 1 from the cycle after
the write that starts the flush until every such line has its write response,
including a line write that was already under way when the flush started.
Headers coded during a flush may or may not be written by it, so software that
needs every header waits for ``STATUS.IDLE`` before it starts the flush. Any
header that leaves all four headers of its line present writes the line, also
when it replaces a header of a line that was already full and written. A flush started while the core is in
reset, or while one is running, does nothing.

Resets
------

Each reset pin may be asserted at any time, asynchronously, and is
synchronized in its own domain. A reset's length is the number of rising
edges of ``clk`` at which its pin is low. Minimum lengths are:

============================ ===============================================
Reset                        Minimum length
============================ ===============================================
``rst_n`` alone              8 edges of ``clk``
``cfg_rst_n`` alone          16 edges of ``clk`` (8 of ``cfg_clk_out``)
Both together (power-up)     16 edges of ``clk`` with both low
============================ ===============================================

Both resets low together are taken as power-up. The AXI write engines are
reset at once, whatever their state, and the L2's write ports must be held
in reset with them: until 5 cycles of ``clk`` after both are low the
``axiP_`` outputs are not defined. The divider of ``cfg_clk_out`` is held
while both are low, so ``cfg_clk_out`` stops low, and the AXI4-Lite logic
stays in reset for 8 cycles of ``clk`` after the divider starts again. The
``cfg_`` outputs are not defined until the first edge of ``cfg_clk_out``
after a power-up reset, which is the first edge at which that logic sees
its reset.

``rst_n`` alone resets the core: the slices, the crossbar, the tile ports,
the lookup port and the core state in the register map. Once ``rst_n`` has
fallen, the tile ports and the lookup port can take transfers on the next
five rising edges of ``clk`` and none after, and the logic behind them
enters reset on the fifth. A superblock cut short by the reset is dropped,
and the sender starts it again from beat 0 once its port is ready. A lookup
whose response has not been raised on ``hdr_rsp_valid`` before the fifth
edge gets no response, so none accepted on those five edges is answered. The
AXI write engines are not reset at once, because AXI4 cannot abandon a burst.
They finish every write that has begun and take every outstanding write
response. Each of ``AW`` and ``W`` leaves through two registers, the one at
the pins and one behind it, and a write has begun once its address or its
first beat has entered either. The engines take the reset on the fourth
rising edge of ``clk`` after ``rst_n`` falls, and begin no write after it.
So up to three writes per port of which neither the address nor the first
beat had reached the pins when ``rst_n`` fell can still appear, and every
``W`` beat that enters the register at the pins from the fifth edge on has
zero strobes. A beat already waiting at the pins keeps its strobes. Once
both engines are idle they are reset. The core stays in reset until then,
however long after ``rst_n`` rises: the tile ports and the lookup port take
nothing, and ``STATUS.CORE_RESET`` reads 1.
``cfg_clk_out`` keeps running and the AXI4-Lite port keeps working.

``cfg_rst_n`` alone resets the AXI4-Lite port and ``CTRL``. The core is not
reset: superblocks already begun are finished and written, and the tile
ports take no new superblock until software sets ``ENABLE`` again. After
``cfg_rst_n`` falls, a port can still take the first beat of a new
superblock on the next eight rising edges of ``clk``, and never later. A
register write whose ``cfg_bvalid`` has not been raised when ``cfg_rst_n``
falls may or may not take effect. ``cfg_clk_out`` keeps running.

After a core reset the lookup port becomes ready on the fifth rising edge of
``clk`` after the later of ``rst_n`` rising and the last ``B`` handshake of
the drain, and a tile port, with ``ENABLE`` at 1, on the sixth. The
AXI4-Lite port becomes ready within 4 cycles of ``cfg_clk_out`` of
``cfg_rst_n`` rising, except after a power-up reset, where it stays in reset
for 8 cycles of ``clk`` after the divider starts again and is ready within 8
cycles of ``cfg_clk_out`` of the later of the two reset pins rising. A
transfer offered in the first cycle that a port is ready is taken correctly.

Scan
----

In ``shift`` mode, with ``test_mode`` at 1, every flip-flop is clocked by
``clk`` and ``scan_en`` at 1 shifts chain k from ``scan_in[k]`` to
``scan_out[k]``. Chain k runs through the top's own chain k and chain k of
each slice. The scan flip-flops have only an inverting output, so every
element between two flip-flops inverts, and a chain shifts out the
complement of what it shifted in when it holds an odd number of flip-flops.
With ``test_mode`` at 0 the scan ports are not used and ``scan_out`` is
driven low.

Slice ports
-----------

The eight slices are copies of ``fbc_slice``. Every slice port is registered
inside the slice, on ``clk``.

=========================== ===== ====== ==================================================
Port                        Dir   Width  Description
=========================== ===== ====== ==================================================
``clk``                     in    1
``rst_n``                   in    1      Core reset, synchronous, from the top
``test_mode``               in    1
``scan_en``                 in    1
``scan_in``                 in    4
``scan_out``                out   4
``link_in_valid``           in    1      Ingress beat
``link_in_last``            in    1      Beat 31 of a superblock
``link_in_addr``            in    27     ``n[29:3]``, on every beat of a superblock
``link_in_data``            in    256
``link_in_credit``          out   1      One ingress buffer entry freed
``link_out_valid``          out   1      Output beat, 16 bytes of a chunk
``link_out_last``           out   1      Beat 3 of a chunk
``link_out_strb``           out   1      Write the beat's 16 bytes
``link_out_addr``           out   34     Chunk address bits 39:6, on every beat of a chunk
``link_out_data``           out   128
``link_out_credit``         in    1      One output beat of room freed at the top
``link_out_resp``           in    1      One write response for this slice
``lookup_req_valid``        in    1      Lookup for this slice
``lookup_req_addr``         in    27     ``n[29:3]``
``lookup_rsp_valid``        out   1      Three cycles after the request
``lookup_rsp_hit``          out   1
``lookup_rsp_pending``      out   1
``lookup_rsp_data``         out   128
``ctrl_slice``              in    3      The slice's number, ``n[2:0]``
``ctrl_body_base``          in    30     Body base bits 39:10
``ctrl_hdr_base``           in    34     Header base bits 39:6
``ctrl_flush``              in    1      One-cycle flush request
``ctrl_flush_busy``         out   1      Flush running, high from the second cycle after
                                         the ``ctrl_flush`` pulse
``ctrl_idle``               out   1      No superblock, chunk or line in flight.
                                         Registered: it falls in the third cycle after a
                                         ``link_in`` beat into an idle slice. It rises in
                                         the fifth cycle after the last ``link_out_resp``
                                         pulse of its work, or in the fourth when that
                                         pulse answers a header line, and later while a
                                         header of that work still waits to enter the
                                         cache
=========================== ===== ====== ==================================================

Reset. ``rst_n`` is held low for at least 8 cycles, and lookups can be sent
from the second cycle after it rises.

Ingress link. The top sends a beat only when it holds a credit. It holds no
credit after reset. Once its reset ends the slice pulses ``link_in_credit``
once for each entry of its ingress buffer, ``INGRESS_DEPTH`` pulses in
consecutive cycles, and after that once for each entry that leaves the
buffer. ``INGRESS_DEPTH`` is ``6 + 4 * PIXELS_PER_CYCLE`` (see the plan), so
the top needs no copy of the slice's parameter. The top's credit counter must
leave reset no later than the slice does.

Output link. A chunk is four beats, beat 0 first, with the same address and
``link_out_last`` on beat 3. Beat b of a chunk carries its bytes 16b to
16b+15, byte 16b+i in bits ``8i+7:8i``. The slice sends a beat only when it
holds a credit. It starts with 4 credits after reset and gets one back for
each ``link_out_credit`` pulse. The top's chunk buffer holds 6 beats a link,
so the top pulses ``link_out_credit`` twice in the first cycles after its
own reset, which ends no earlier than the slice's, and after that once for
each beat that it moves from the buffer toward W. The slice's count can hold
up to 7. The top returns a ``link_out_resp`` pulse for each write response
with the slice's ID, in the order the L2 gave them, which is the order the
slice sent its chunks. No ``link_out_resp`` comes after the slice's reset
for a chunk sent before it.

Lookup. ``lookup_req_valid`` is high for at most one slice in a cycle.
``lookup_rsp_valid`` follows three cycles after ``lookup_req_valid``, with the
outcome defined above for ``hdr_``. A lookup reads the SRAMs in the cycle
after the slice's input register takes it, so ``lookup_req_valid`` in cycle c
reads in cycle c + 1. The top does not send a lookup to any slice in the
reserved cycle's position.
