Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault that a case showed, with the fix now in
the plan or the specification and the test or run that covers it. Rows R1 to
R9 come from the first review of the plan, rows R10 to R13 from a second
reading of the plan and the requirements, rows R14 to R21 were found while
the design was built, and rows from R22 on by reading the routed levels of
runs ``top_route_6`` to ``top_route_13`` against the requirements.

Severity is high where data is lost or corrupted or a locked goal is missed,
and medium where a margin or a rate is lost.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A consumer polls one superblock's header every cycle. Every lookup goes
       to one slice and has priority, so the slice never gets the tag and data
       accesses it needs to insert a header. Its staging fills, both tile ports
       stop, and the polled header never appears.
     - high
     - ``hdr_req_ready`` is low in one cycle of eight, the same for every
       slice, and that cycle is left to the slices' own SRAM accesses (16 per
       128 cycles against about 10 needed). Lookup latency is unchanged.
     - Bench run ``test=flood``
   * - R2
     - ``cfg_clk`` existed only inside the top and the core reset restarted its
       divider, so the AXI4-Lite master's clock could be 943 ps off and the
       ``cfg_`` outputs were left 93 ps.
     - high
     - The divided clock is forwarded on ``cfg_clk_out`` and the ``cfg_``
       ports are timed against it at the pin. The divider runs through either
       reset alone.
     - ``cfg_`` port timing in sign-off; bench runs ``test=reset_alone`` and
       ``test=reset_cross`` check that ``cfg_clk_out`` keeps toggling and that a
       register access in the first cycle after each reset completes
   * - R3
     - The core is reset after AW and the first W beat of a burst. After the
       reset the next burst's first beat completes the old burst, and a B
       response from before the reset is counted against a new body.
     - high
     - The AXI write engines finish an open write with zero strobes, collect
       every outstanding response and send no new address before they take the
       core reset.
     - Bench run ``test=rst_burst``, with an L2 model that checks burst
       lengths, strobes and response counts across the reset
   * - R4
     - Tag valid bits kept in SRAM survive a reset, so the first lookup after a
       16-cycle reset hits a header from before it, and at power-up the hit flag
       is unknown.
     - high
     - The 64 line valid bits of each slice are flops cleared by reset.
     - Bench runs ``test=reset_alone``, ``test=power_up`` and ``test=lookup``
       (first lookup after reset is a miss); the four-state check of the
       control outputs after reset (tests/fourstate)
   * - R5
     - Each AXI port took one 64-byte chunk at a time from 128-bit links, so W
       carried a beat every other cycle and the tile ports ran at 65% of rate
       at 70% compression.
     - high
     - ``fbc_axi_wr`` keeps a ring of six 16-byte slots per link, one credit
       a slot, fills all four links in parallel and sends complete chunks as
       256-bit bursts. A W beat returns its credits as it enters the W stage,
       so one link sends a chunk every 7 cycles and a port's four links offer
       8 W beats in 7 cycles (doc/plan.rst, AXI bandwidth).
     - Bench runs ``test=workload`` (L2 always ready), ``test=w_rate`` (W
       after a 600-cycle ``wready`` stall, bodies of 11 to 15 chunks) and
       ``test=axi_stall`` (random stalls, rate reported)
   * - R6
     - Raw content needs 1,040 bytes per superblock, 65 bytes a cycle against
       the AXI ports' 64.
     - medium
     - The full rate is promised for bodies of at most 960 bytes on average.
       The throughput goal is measured on rendered content, and the raw rate
       is reported beside it.
     - Bench runs ``test=workload`` and ``test=w_rate`` (raw content at each
       alignment of the two ports' superblock numbers)
   * - R7
     - M6 and M8 both run horizontally, and the two slice rows start 190 um
       apart, which is no multiple of a 5.4 um strap pitch, so the M8 straps
       miss the top row's M6 pins.
     - high
     - The M8 strap pitch divides the offset between the rows, and the slice's
       M6 pin straps sit on that pitch. M7 straps over each slice join the M8
       straps to the M6 pins, so that M7 stays free for the top's wires across
       the slices (runs/top_cts_2.rst). The power grid script checks that
       every pin is joined.
     - ``make check-floorplan`` in CI, and sign-off's grid and macros checks
   * - R8
     - At 100 um by 125 um and 54% with the SRAMs counted, each logic cell
       would have had 0.088 um2 after the ingress buffer.
     - medium
     - The slice outline is set from the first synthesis's measured area.
     - First synthesis and placed utilization of the slice, in runs/
   * - R9
     - The lookup latency table left out the registers at the slice ports, so
       it claimed three spare cycles where there were two.
     - medium
     - Every register is counted, and the response is on the port five cycles
       after acceptance.
     - Bench run ``test=lookup`` (``FIGURE lookup_cycles``) and placed timing
       of the first hop and the gather hop at SS
   * - R10
     - No flop has an asynchronous reset, so at power-up an AXI engine can
       hold an outstanding-response count of 5 and WVALID high. With the
       engines reset only when idle, they wait forever for responses to writes
       never sent, and the port hangs.
     - high
     - Both resets asserted together are taken as power-up: the engines are
       reset at once, and the L2's write ports must be reset with them. The
       engines drain first only when ``rst_n`` alone is asserted.
     - Bench run ``test=power_up`` from a random start state; the
       four-state check
   * - R11
     - An evicted dirty header waits for its line write in the output link.
       A lookup of it misses, so the reader takes the previous frame's header
       from memory and decodes the new body with it.
     - high
     - A line being written is kept in the slice's line buffer, which answers
       lookups until the line's own write response. The next line write waits
       while the buffer is busy.
     - Bench run ``test=flush_evict`` with a slow L2; the message and cycle
       models of the header protocol (doc/protocol_check.rst)
   * - R12
     - The header of superblock n enters the cache while its last body chunks
       wait at a stalled AXI port. A lookup hits, and the reader fetches old
       data from the body slot.
     - high
     - A lookup returns pending from the start of a superblock's coding until
       its last body chunk has its write response. The specification defines
       this third outcome.
     - Bench run ``test=pending``; the message and cycle models of the
       header protocol
   * - R13
     - ``rst_n`` alone is released while the AXI engines still wait for a
       stalled L2. The slices restart, and when the engines finally reset they
       drop new chunks and their credits.
     - high
     - The core stays in reset until both engines have drained and been
       reset, however long after ``rst_n`` rises.
     - Bench run ``test=reset_alone`` with an L2 that holds responses 200
       cycles past the minimum reset length
   * - R14
     - The in-flight entry of a superblock was freed at its last write
       response. When the header was completed after that response, a lookup
       in between missed although memory did not hold the header yet.
     - high
     - Pending lasts until both the last response and the header are in, and
       the in-flight entry keeps the header and answers hits until it is in
       the SRAMs.
     - Message model of the header protocol (its counterexample); bench run
       ``test=pending``
   * - R15
     - A header line that waited for every body of every superblock in its
       line could wait forever, because a superblock of the line can be coded
       again while the line waits.
     - high
     - A line write waits only for the chunks sent before it was requested,
       which covers every body that the headers it carries describe.
     - Message model (liveness); bench checks that no header line is written
       before its bodies' responses
   * - R16
     - A superblock coded again while its old line was still in the line
       buffer could be answered with the old header.
     - high
     - A new header waits while the line buffer holds a line of the same
       index.
     - Message and cycle models; bench run ``test=flush_evict``
   * - R17
     - A flush could end while a line write that it did not start was still
       waiting for its response, so software saw ``FLUSH_BUSY`` low before
       every header was in memory.
     - medium
     - ``FLUSH_BUSY`` stays high until the line write still outstanding at
       the end of the walk has its response.
     - Cycle model; bench run ``test=flush_evict``
   * - R18
     - With the port registers placed at the pins, paths from ``awready``,
       ``wready`` and the tile ports' entry registers crossed the strip to the
       band through deep logic in one cycle (placed WNS down to -173 ps).
     - high
     - Each AXI engine has an AW and a W stage register in the band, and the
       port registers load only from them. The ready pins reach the band in
       one direction only, into the stage loads, and each engine keeps its
       own registered copies of the core reset and of quiesce. Each tile
       port has a head register in the band. Each next state that a ready
       pin decides is computed for both values of the pin from registers,
       and fbc_ready_select, kept apart in synthesis, picks one by the pin,
       so that the pin passes one multiplexer to each register and to the W
       stage's clock gate (commit c19e839). The ready select gave way to the
       register slices of R22.
     - Placed timing of the top (runs ``top_place_2`` to ``top_place_6``);
       after global routing on the clock tree of run ``top_cts_4`` the AXI
       stage registers miss by up to 170 ps at SS, and the enables of two
       clock gates fed from the ready pins by up to 254 ps (run
       ``top_route_1``). With the band spread out, the gates miss by up to
       138 ps and the stage registers by up to 25 ps (run ``top_route_3``).
       On the routed top, with its route violations open, the gates miss by
       up to 225 ps and the stage registers by up to 124 ps at SS (run
       ``top_route_4``). With the ready select (commit c19e839), the gate
       enable's slack from ``axi0_wready`` on the synthesized netlist rose
       from 266.5 to 356.4 ps, and on the routed top the gates miss by up
       to 168.2 ps at SS, behind two hold cells on the ready input that the
       FF hold repair needs while the engines' registers are clocked after
       the port budget's reference at FF (run ``top_route_6``, review R20);
       those misses are open
   * - R19
     - The AXI write strobes were unknown from power-up until each port's
       first W beat.
     - medium
     - A free W or AW port shows zero strobes, ``wlast`` and ``awid``, loaded
       from the band's stage register, which is cleared by the engine's own
       reset copy.
     - The four-state check (tests/fourstate); unit test tests/unit/top
   * - R20
     - The slices' chain of clock buffers from the west edge brings their
       flops 100.8 ps after the top's latest register group at the clock
       tree (the tree asks for at least 75 ps), and the routed chain adds
       more, so that at SS the top's registers on u_slice0's link ports are
       clocked 169.5 ps before the slice's. The configuration and link
       paths into the slices then miss hold at FF by up to 121 ps, and a
       hold repair at FF alone moves the miss to setup at SS on the same
       paths.
     - high
     - None yet. The port registers and the slices' flops must come within
       the port skew limit of 47.15 ps, so either the slices' chain gets
       shorter or the top's register groups are set later, and hold repair
       must keep SS setup in view. Setting the slices at the top's latest
       group, with two delay stages ahead of the top's own tree, took the
       routed top's worst FF hold from -121.2 to -53.8 ps, now on a
       slice-to-top path, but that run also changed the band and the slew
       repair and lost setup, so the flow went back (run ``top_route_5``).
       On the routed top of run ``top_route_6`` the worst FF hold is -67.6
       ps, and the AXI engines' registers are clocked 136 ps before the
       port budget's reference at SS and 85 ps after it at FF, so the
       groups' order changes with the corner and FF hold cells on the
       inputs cost SS setup.
     - The clock tree stage's report of the slices' tree, quoted in
       runs/top_grt_5.rst; port skew and flat timing on the routed levels
       (run ``top_route_4``); hold repair at FF after global routing (run
       ``top_grt_5``), the tree set at the latest group (run
       ``top_route_5``), and the routed top of run ``top_route_6``; open in
       signoff/pending (``fbc_top:slack``, ``fbc_top:clocks``,
       ``port_skew``, ``flat_timing``)
   * - R21
     - The crossbar band between the slice rows, 62.64 um tall, carries every
       horizontal wire of the top. M4 was 63 to 74% full across its height
       between x = 80 and 220 um, and the detailed route left 4,460 of its
       8,622 violations between y = 180 and 200 um; holding back more of M2
       to M4 in global routing did not route in time.
     - high
     - Not yet fixed. A band two strap pitches taller (73.44 um, die
       534.600 x 400.950 um) left 9,556 violations after the same two
       passes, again in the band's lower half (y = 160 to 200 um), on M2 to
       M4, so the band keeps its height. A third of the violations lay on
       VDD or VSS at the M5 straps' via stacks, whose M3 and M4 pads break
       the tracks beside every rail: the top's M5 straps now stand every
       10.8 um instead of 5.4 um, and placement aims at a density of 0.25,
       which spreads the band's cells over its height. The route then left
       6,425 violations, 1,676 of them on VDD or VSS, still mostly between
       y = 180 and 200 um and x = 120 and 200 um, where u_axi0's cells and
       the top's buffers stand at about 31% density. The sparser straps
       raise the south strip's VSS drop to 2.246% against the top's 2%, and
       the M6 pads of the straps' via stacks to M8 still break M6.W.2 (1,072
       markers), so the strip needs its 5.4 um straps back and those stacks
       a via array within the rule: a scratch power grid stage with the M5
       to M8 connection held to six cut rows (``add_pdn_connect -max_rows
       6``) left no M6 pad taller than 0.444 um, against 5,886 taller than
       640 nm across the die, with every supply shape connected; it was not
       built further. Rows R26 and R27 follow the route and the grid.
     - Global and detailed routing of the top (runs ``top_route_4``,
       ``top_grt_5``, ``top_route_5`` and ``top_route_6``); open in
       signoff/pending (``fbc_top:routing``, ``fbc_top:drc``,
       ``fbc_top:lvs``) while the route has violations
   * - R22
     - On the routed top (run ``top_route_6``) ``axi1_wready`` reached a
       clock gate's enable in the band (-168.2 ps at SS). That gate is
       clocked about 240 ps before the port budget's reference, so an enable
       fed from a pin 200 um away cannot meet 470 ps of input delay. Tile
       port 0's ready register in the strip loaded from the band's take and
       beat count (-162.9 ps). The ready select of R18 shortened the logic
       but not the distance.
     - high
     - Every AXI and tile port input goes straight into a flop in the
       strip and every output comes from one. Each AXI write channel ends in a
       two-entry register slice at the pins, whose room the band reads from
       strip flops, and whose port registers hold through multiplexers that
       synthesis keeps out of clock gating. The B pins go straight into
       flops, and fbc_ready_select is gone. Each tile port's ready is
       granted in the band a cycle ahead and copied into the strip, and the
       band holds five beats instead of the port register, two entries and
       the head, for the five-cycle loop of a slot. A write has begun once
       it enters the AXI output slice, which the specification states for
       the drain after a core reset. The lookup port's request register
       still decodes its slice from ``hdr_req_valid`` and address bits and
       stands in the band (+163.7 ps at placement), because a decode after
       a strip register would take the 26 ps left in the hop budget to
       ``u_slice4``.
     - Unit tests in tests/unit/top (a blocked tile port holds five beats,
       both ports stream one beat a cycle, no write begins in the output
       slices while quiescing); bench run ``test=axi_stall`` with the ready
       pins toggling every cycle and held low for 400 cycles; sign-off's
       bench, mutants and coverage; placed timing with ideal clocks (run
       ``top_place_7``: the tile valid pins +472.3 ps into their port
       registers, ``wready`` +4.0 ps into the W port registers). The clock
       tree and the routed top are not yet run on this RTL
   * - R23
     - The top's clock groups were balanced at SS by chains of BUFx2 cells,
       so their order changed between corners. At the clock tree the AXI0
       port registers moved from 24 to 47 ps after the port budgets'
       reference between SS and FF, and the slices' flops came 128 to 130
       ps after the top's link registers at SS and 49 to 50 ps at FF (run
       ``top_cts_5``). On the routed top port skew was 59 to 69 ps, and
       FF hold cells at the ready pins cost SS setup (run ``top_route_6``).
     - high
     - Open. A structure of equal BUFx12f stages (a trunk from the west pin,
       the slices' branch and taps for gates and registers along the band
       and the south strip, with the tree builder below the taps,
       flow/scripts/clock_structure.tcl) kept every port group within
       3 ps of its SS place against the reference and the slices 12 to 32
       ps after the link registers at SS and 5 to 14 ps at FF, with 402
       BUFx2 cells instead of 950. It lost setup at SS against the balance
       on both the old netlist (TNS -37.9 against -11.0 ns) and RTL 2bdfe2a
       (WNS -364.1 against -249.8 ps), so the balance stays. Hold repair
       had put its cells at the port pins, ahead of whole fan-outs, so each
       flop and slice input on a port input's net now has a buffer of its
       own and repair holds the port nets (flow/scripts/port_branches.tcl):
       SS TNS at the tree went from -95.2 to -36.5 ns. The AXI port groups
       still drift from about 6 ps before the reference at SS to 34 to 38
       ps after it at FF, and the derates count on about 700 ps of
       insertion delay at SS, so flops a gate or two behind the ready pins
       still take hold cells that cost SS setup. The strip groups must come
       to the reference at FF, or the insertion delay must shrink. Read
       again on ``top_route_7``, the tile ports' groups stood at the
       reference at the tree and on the global routes, and 67 to 75 ps
       after it once extracted: detailed routing laid their 164.5 um trunk
       as 235.3 um, partly on M2 to M4. A buffer distance of 50 um in the
       tree builder left the long nets, and splitting every clock wire over
       60 um raised the insertion delay by 486 ps, so neither went in. Hold
       repaired with SS and FF in one session kept the clock tree's SS
       setup at -47.3 ps (TNS -0.81 ns) against -203.8 ps (-59.23 ns), for
       -39.5 and -23.0 ps of hold at SS and FF read alone; it has not yet
       been carried through global routing (runs/top_cts_7.rst). The routed
       top of ``top_route_15`` missed clock-pin slew (143.05 ps at TT
       against 60 ps, on the tile entry registers' leaves) and port-register
       skew (51.36 ps at SS against 47.15 ps). The clock tree stage now
       splits the top's clock nets over 60 ps at SS, before the slices' own
       tree is set, and moves port registers more than 20 ps from their
       clock's mean onto a leaf near it; on ``top_route_16`` that left no
       clock net over 60 ps and the port registers within 36.5 ps of their
       mean, on estimated wires. Hold at FF repaired after global routing
       cost SS setup on the port paths from the AXI ready inputs, whose FF
       hold and SS setup windows do not overlap: with FF alone the stage
       ended at -179.8 ps at SS, with SS loaded beside FF at -217.0 ps
       (runs/top_route_16.rst, runs/top_route_17.rst), so that repair is
       off at the top. No routed top has been read with the split and the
       gathering.
     - Runs ``top_cts_5``, ``top_cts_6`` and ``top_cts_7``, with the
       stage's per-corner group reports (reports/clock_groups_SS.txt, _TT
       and _FF); ``top_route_7``, ``top_route_8`` and ``top_route_15``; the
       clock tree and global route stages of ``top_route_16`` and
       ``top_route_17``; open in signoff/pending (``fbc_top:clocks``,
       ``fbc_top:slack``, ``port_skew``)
   * - R24
     - The slice's port constraints give every minimum delay as 0 ps from
       the mean clock arrival, so every hold path across the slice edge is
       padded at the top, in its most crowded region: on the routed top the
       band's link registers into ``u_slice6`` missed hold by 48.3 ps at FF
       (run ``top_route_6``). There the top's link registers led the
       slices' port registers by 61 to 182 ps, group mean against group
       mean.
     - high
     - Open. That skew cannot be budgeted: the slice would need six to nine
       buffers on each of its 384 input bits, about 3,000 cells a slice. If
       the top's tree set the slices' registers at its link registers at
       SS, the two trees would drift apart by -7 to +19 ps at FF, which
       gives hold budgets of -15 ps on the slice's inputs and -35 ps on its
       outputs (doc/plan.rst, Slice port budgets). A minimum output delay
       must be negative to make the slice pad its outputs, since a positive
       one loosens hold at the pin. A slice built with these budgets and a
       routed hold margin of 25 ps took 4,021 hold buffers after global
       routing, which then overflowed along the link inputs, so the budgets
       stay at 0 ps until the top's tree brings the slices to the link
       registers (R23).
     - The slice build of run ``slice_route_5`` that overflowed; port skew
       and flat timing across both levels once the top's tree is fixed;
       open in signoff/pending (``port_skew``, ``flat_timing``)
   * - R25
     - The top's functional and shift constraints derated the slices' arcs
       by 10% early and late, for CI's one placed-slice estimate, in the
       sign-off run too, where each corner has the routed slice's own view
       and the requirement is 5% OCV. On arcs that carry about 480 ps of the
       slice's insertion delay this is about 50 ps of pessimism each way, on
       the boundary paths that miss (run ``top_route_6``).
     - medium
     - The slice derate is in a file of its own, read after the mode's
       file: constraints/fbc_top/slice_routed.sdc (5%) for sign-off and for
       the flow on the routed views, slice_estimate.sdc (10%) for the flow
       on the placement estimate and for CI's early run, which names it
       with ``-D slice_derate``. The flat timing check drops instance
       derates and times the slices' own cells at the top's 5%.
     - CI's early sign-off run of the top (constraints check with the
       estimate's file); the flow stages' constraint reports
       (reports/sdc_func.txt name the file read); the next whole sign-off
       run of the top
   * - R26
     - The detailed route stops after two passes with 6,425 violations, and
       its initial pass leaves 31,516 (run ``top_route_6``). In the band
       between x = 120 and 200 um and y = 180 and 200 um, horizontal wires
       take 57% of the M2, M4 and M6 tracks and blockages 14% more, at 3,028
       cells (30.8% density, 5.0 pins per um2, 560 scan flops and about
       1,300 buffers). Global routing fills M2 and M4 first, so holding back
       more of them only takes the little headroom left, and it still
       overflowed after 30 passes.
     - high
     - Open. Global routing keeps every M6 and M7 track and assigns layers
       by resistance for the worst 30% of nets: the same 12 passes with
       5.1% less wire, and 30,124 violations after the initial pass, more
       of them on M6 at the straps' via stacks, whose pads the six-row
       arrays of R27 now cut. Every pin has an access point (158,558). The
       route stays at two passes until the initial pass leaves far fewer
       violations; what is left in the window is its cell and buffer load,
       which the hold cells of R23 and the repair buffers add to. This
       OpenROAD build has no per-net layer range. The router's whole
       schedule, continued on the two-pass route of ``top_route_8``, took
       45 minutes at eight threads for its next pass and left 4,451
       violations, so the route does not converge from there. A census of
       that route put 2,132 nets across the band at x = 160 um, 58% of its
       free horizontal tracks, and found the scan hops the largest group of
       the band's horizontal wire (16%): the reorder by clock arrival walked
       each chain cluster by cluster along its strip, 263,510 um of hops
       with 4,307 buffers on them. The chains are now reordered in 10 ps
       bands of clock arrival, nearest cluster first, which gives 77,725 um
       of hops. On the same placement the clock tree stage then took 2,767
       fewer cells, global routing 12.9% less wire (M2, M4 and M6 usage
       down by 6.3, 4.6 and 6.9 points) at the same setup, and the initial
       detailed pass left 19,777 violations. The band's other long runs
       are the tile buses, the second column's link outputs to u_axi0 and
       the first column's lookup responses. A mirrored second column would
       shorten the link outputs, but would put the slice's M3 pins 0.018 um
       and its M5 pins 0.024 um off the top's tracks, and no shift of the
       slice puts both on track (its width is a whole number of both
       pitches, and its M3 and M5 pins stand 0.009 and 0.012 um past a
       whole pitch from its west edge), so it was not tried. The lookup responses merged by column in kept
       units took 3.5% off global routing's wire but only 218 violations
       off the initial pass, and the RTL keeps its select (run
       ``top_lookup_9``). With the chains reordered and the band's rails on
       M3 straps (R31), the router's whole schedule left 18,681, 2,862,
       1,561 and 150 violations after its first four passes and 15 at its
       end, in 3 h 2 min at 14 threads, so the flow now runs the whole
       schedule. The 15 are M6 shorts and spacing at the east edges of
       ``u_slice2`` and ``u_slice3`` and one M2 spacing at the west edge of
       ``u_slice2``: wire ends in the channels within spacing of the
       slices' blockage, for the top's ECO round to mend. On commit
       2d5f3b0, with the engines' 4,536 more cells in the band, the route
       left 25,058 violations after the first pass and 99 after pass 14
       (92 shorts on M2 to M7), the same alone as beside the slice's ECO
       round. Below 100 violations the router turns to guides tiles
       passes, and the first of them stalled on one worker twice (runs
       ``top_route_11`` and ``top_route_12``). The top's route now steps
       the router through its schedule to pass 14 and then through 18
       rip-up-all passes (flow/fbc_top/route_steps.tcl): in run
       ``top_route_13`` it left 117 violations after pass 14 and 40 after
       the last pass, in 2 h 6 min at 14 threads, and wrote the routed
       database. All 40 are at the east and west edges of the lower row's
       slices, 36 of them M6 shorts inside a slice's obstruction, where
       wires that cross a slice on M7 turn onto M6 at its edge. The route
       now keeps V6 cuts out of a strip along each slice's east and west
       edges (flow/fbc_top/route_steps.tcl). In its first run, stopped in
       pass 3 (``top_route_14``), the passes that keep to the guides put 53
       to 88 cuts inside the keep-outs and left the M6 shorts as they were, so
       the guides turn at the edges; the passes off the guides were not
       reached. The global route now takes M7 obstructions of 1.62 um
       inside each slice's east and west edges (flow/fbc_top/routing.tcl),
       which cover the slice's side of every grid cell on an edge (the grid
       is 0.57 um; the stage checks it, and the check lists 10 of the 16
       edges with a 0.3 um strip), so that every M7 track in such a cell
       that can turn onto M6 lies in the channel. On the top of
       ``top_route_15`` the route left 26,420, 3,769, 2,212 and 127
       violations after its first four passes, 6 after pass 14 and 5 after
       pass 22, in 1 h 56 min at 14 threads: V6 cut spacing markers
       against the route's own V6 keep-outs 0.08 um outside the edges,
       which are removed before the layout is written. Sign-off's routing
       and LVS checks pass on that layout. The top's ECO rounds are held
       back.
     - Global routing trials and the initial detailed pass of run
       ``top_grt_7``; the two-pass routes of ``top_route_7`` (25,585
       violations after the initial pass, 4,515 after the second) and
       ``top_route_8`` (28,390 and 4,972, at 14 threads in 1 h 17 min); the
       census runs/top_band_census.rst and the scan order trials of run
       ``top_scan_8`` (initial pass at eight threads); the whole schedule of
       run ``top_grid_9`` and the column merges of run ``top_lookup_9``
       (scratch runs); the routes of ``top_route_10`` to ``top_route_15``
       and the sign-off run of ``top_route_15``
   * - R27
     - The top's M5 straps joined the 1.6 um M8 straps through via arrays as
       tall as the strap, which left M6 pads 1.536 um tall against the
       kit's widest M6 of 0.64 um (1,072 M6.W.2 markers) and end V7 cuts
       with no M7 beyond them (216 V7.M7.EN.1 markers). With the M5 straps
       every 10.8 um, the south strip's rails dropped 2.246% on VSS against
       the top's 2% (run ``top_route_6``).
     - high
     - The M5 to M8 arrays stop at six cut rows, which makes the M6 pads
       0.444 um tall. The south strip gets a second M5 strap pair between
       each pair of the core grid (5.4 um), added by the grid stage with a
       second pass over the existing wiring, while the band keeps 10.8 um.
       The grid stage now stops on an M6 supply shape over 0.64 um, a V7
       array short of its M7 enclosure, or a strip strap not joined to
       every rail and M8 strap of its net; the first check fails on the old
       grid with 7,800 misses, and the last on a grid without the second
       pass (96 straps). On the routed top of ``top_route_6`` with its grid
       rebuilt, VSS drops 1.777% and VDD 1.591% (run ``top_pdn_7``, an
       estimate that keeps the old signal wires).
     - The grid stage's own checks (reports/grid_pads.txt and
       reports/grid_alignment.txt); run ``top_pdn_7``; sign-off's ir on the
       routed top of ``top_route_7``, which reads 1.45% on VDD and 1.64% on
       VSS
   * - R28
     - The routed slice missed hold at FF by 0.19 ps on scan hops into
       ``u_link_rx``, which lost up to 15 ps between global routing and
       extraction. ``u_reader.phase[0]_reg``, a port register because it
       heads a scan chain from ``scan_in``, came 52.2 ps after the port
       registers' mean against 47.15 ps, because a register on a trunk net
       made the trunk buffer a group head whose delay chain also delayed
       every leaf below it. The RTL check left 1,939 of 9,434 next states
       unproved, on recoded state machines, merged array words and unnamed
       flops (run ``slice_route_4``).
     - high
     - Hold is repaired to 20 ps after global routing (``route_hold_margin``).
       The slice balances its groups as the top does, with trunk registers
       delayed at their own pins and nested heads held to what their groups
       need, and a port register still more than 20 ps off the mean joins
       the leaf of a nearby port register, at most two to a leaf. Synthesis
       maps register arrays to flops first, keeps the RTL's state encoding
       and splits nets before it names the flops, so every flop keeps its
       RTL name. The one register that synthesis removes,
       ``u_reader.second_row[0]``, is listed as retimed in the slice's
       sign-off configuration.
     - Run ``slice_route_5`` (routed FF hold +11.4 ps, SS setup +2.3 ps,
       clock groups 467 to 503 ps) and its whole sign-off run
   * - R29
     - The ECO stage holds back its rounds on both levels. On the routed
       slice, setup repair with buffering stops with RSZ-0074 (``found
       route to 1 pins, expected 4`` on net ``_00260_``, whose global route
       guides start 0.9 um from its driver), and a hold round at 15 ps
       rerouted hundreds of nets at about 18 GB. The segment fault seen
       before did not come back in five sessions on the same database.
     - medium
     - Fixed for the slice. ECO rounds repair setup by sizing, Vt and pin
       swaps only, and aim hold at a margin of their own (10 ps for the
       slice: 12 buffers against 446 at 15 ps). Incremental global routing
       may now end congested, since the detailed router clears it, and a
       round still stops on any violation that detailed routing leaves.
       The slice runs one round. On the slice of ``slice_route_6`` it took
       SS setup from -21.7 to +29.7 ps with 36 cells resized and 4 added,
       rerouted 535 nets and routed clean in 52 minutes at six threads
       (about 20 GB). The round also gives a clock buffer of its own to a
       port register more than 40 ps after the port registers' mean at SS
       and to a clock pin slower than 65 ps there: three port registers of
       one stretched leaf and one register on the branch above it
       (R28). In a scratch round at four threads that
       took the three from 58 to 60 ps after the mean to 52 to 54 ps, as
       the flow's timing reads it, and the slow pin's edge under 55 ps,
       with 567 nets rerouted and none left in violation. Built so by make,
       the slice passes its whole sign-off run, with port skew 45.3 ps at
       SS against 47.15 ps and the slowest clock pin at 43.6 ps at TT. On
       the routed slice of ``slice_route_7`` the round (three hold buffers
       and two clock sink buffers) stopped twice in its detailed route's
       third pass with DRT-1231 on D pins that it had not touched, and each
       retry routed the whole slice again from its first pass; the third
       was stopped for memory beside the top's route. The slice's rounds
       are held back again, so its clock sinks stand as routed, and sign-off
       judges them. The stage now mends a pin over its slew limit by
       swapping its net's driver to the next faster Vt flavour, which keeps
       every wire: one flop, RVT to LVT, cleared the slice's three pins. The
       swap also holds every pin of the clock network (each pin to which
       the timer gives a clock, tree buffer inputs included) to the
       constraints' clock-path limit, which the timer's own check leaves
       at the data limit: on the slice of ``slice_route_10`` it moved three
       clock buffers to LVT. A hold miss is mended by moving the buffer
       that drives the capture register's clock pin one flavour faster,
       kept only where no corner's setup falls below its margin: there one
       leaf buffer took a scan hop from -1.0 to +5.4 ps at FF, with SS
       setup unchanged at +2.5 ps. The slice so built ends SIGNOFF PASS. A top round puts a routing obstruction outside a
       slice's edge at each route violation there before routing its nets
       again (R26). The top's rounds are held back too, since their route
       would start below the 100 violations at which the router's guides
       tiles passes stalled the top's route (R26), so that round has not
       yet run.
     - ECO sessions of runs ``slice_route_5`` and ``slice_route_6``
       (runs/slice_route_5.rst, runs/slice_route_6.rst); the round through
       make and the slice's sign-off run on it (runs/slice_eco_2.rst); the
       stopped round, the Vt swaps and the sign-off run of run
       ``slice_route_7`` (runs/slice_route_7.rst); the clock swaps and the
       sign-off run of ``slice_route_10`` (runs/slice_route_10.rst)
   * - R30
     - One ``make signoff`` from an empty build folder takes longer than a
       working session: the top alone took about four hours to route
       (global routing 66 min with its repairs, two detailed passes 79 min,
       run ``top_route_6``) and 1 h 46 min to sign off, after the slice.
     - medium
     - Partly fixed. Each level's stages run at a pinned thread count (slice
       6, top 8, the top's detailed route 14), so a stage repeats exactly,
       and each stage's start and end go to build/LEVEL/logs/times.txt. The
       top is built on the slice's committed hand-off views
       (views/fbc_slice, the routed views of ``slice_route_10``), so that
       its stages do not wait for the slice's route, which a rebuilt slice
       must reproduce (the rebuilt check of sign-off). ``make signoff``
       builds the levels with make -j 3, and the slice's sign-off runs
       beside the top's route. The top's ECO
       and final stages, GDS and sign-off take the routed views. In
       ``top_route_8`` the slice took 1 h 57 min to its views and the top
       2 h 46 min from synthesis to GDS. The top was started by hand 49 min
       after the slice, though its views were ready after 33 min, and both
       levels had their GDS 3 h 35 min after the start, against about five
       hours in series. The grid stage now takes about 3 minutes
       (runs/ci_checks.rst). A whole run from an empty build folder has not
       yet been timed; with the top's sign-off (1 h 46 min in
       ``top_route_7``) and the own checks it is about six hours. On commit
       2d5f3b0 the top's stages to global routing take 1 h 13 min and its
       detailed route alone 4 h 6 min to pass 14 (run ``top_route_11``), so
       the top alone needs more than five hours before its sign-off. On a
       new machine, with the stages started by hand in the order of
       ``make signoff`` (runs ``slice_route_8`` and ``top_route_13``), the
       top reached its detailed route 39 minutes after its synthesis
       began, its stepped route took 2 h 6 min, and both levels had their
       GDS 3 h 13 min after the slice's synthesis began; the slice's whole
       sign-off run took 1 h 15 min beside the top's stages. On the flow
       of commit 1ae79a2 (runs ``slice_route_9`` and ``top_route_15``),
       built on the routed slice's views, the top's global route stage
       took 1 h 4 min, 45 minutes of it in the slew repair, and its
       stages from synthesis to GDS 3 h 32 min.
     - Stage times of runs ``slice_route_6`` and ``top_route_8``
       (runs/slice_route_6.rst, runs/top_route_8.rst)
   * - R31
     - On the routed top of ``top_route_8``, 988 of the 4,373 violations
       left in the band had VDD or VSS as a source, 379 of them on M6 at the
       via stacks up to M8 and 280 on M4. The band's M5 rail straps reached
       every rail through V2 to V4 stacks, whose M4 pads at each strap pair
       closed 38 of the 113 M4 tracks in a 5.4 um window to a horizontal
       wire, at about 48 strap columns across the band. Global routing
       counts capacity by grid cell: its M4 resources changed by 0.3%
       without those pads.
     - high
     - Fixed in the grid; the route itself stays open (R26). The rail
       straps are on M3 (0.09 um, on M3 tracks), which reach each rail
       through one V2 array, so that M4 and M5 carry pads only at the M8
       crossings, and 11 of the 113 tracks are taken. The stacks up to M8
       stop at three cut rows (M6 pads 0.21 um tall). On M3 alone the
       south strip dropped 2.148% on VSS, so the strip keeps M5 pairs with
       rail stacks every 2.7 um. Rebuilt on the routed top of
       ``top_route_8``, the grid drops 1.826% on VSS and 1.751% on VDD, in
       the channel between ``u_slice1`` and ``u_slice2`` (an estimate on
       the old signal wires; 1.671% and 1.523% on the M5 grid). With the
       scan reorder of R26, the initial detailed pass left 18,681
       violations and the second 2,862, against 28,390 and 4,972 in
       ``top_route_8``, and the whole schedule 15. On the routed top of
       ``top_route_13``, with the engines' larger rings in the band,
       sign-off's ir check found 2.02% on VDD and 2.32% on VSS against
       2%, in the channel east of ``u_slice1``. The M9 straps now stand
       every 5.4 um a net in place of 10.8 um, so that each bump's pad
       feeds three straps of its net, and on the routed top of
       ``top_route_15`` the check passes with 1.39% on both nets, still in
       that channel (9.76 mV at (255.69, 90.99) um); the band reads 1.14%
       and the south strip 0.58% on VDD and 0.83% on VSS
       (scripts/ir_regions.py).
     - Run ``top_grid_9`` (scripts/grid_m4_tracks.tcl, the drop estimate
       with ``signoff run --only ir`` and scripts/ir_regions.py, and the
       router's whole schedule on the new grid); the grid stage's own
       checks (reports/grid_pads.txt, reports/grid_alignment.txt and the
       strip straps' vias); sign-off's ir check on ``top_route_13`` and
       ``top_route_15``
   * - R32
     - In the shift mode at SS, scan_en reaches the SE pin of a clock gate in
       ``u_slice7`` 1,208.5 ps after the 10 ns shift period allows, in the
       flat timing of the routed levels of ``top_route_13``: the top's
       scan_en net is a chain of 52 buffers, most of them driving about 50
       SE pins and the next buffer, 5.3 ns from the port to the slice, and
       the slice's own net a chain of 19 more. Each level's own timing
       passes, since each times its scan_en from its own port budget.
     - high
     - Open. The scan_en nets want a tree, built like the clock gates'
       enable or as a high-fanout net with a fanout bound, at both levels,
       and a budget at the slice's scan_en port that the top's tree meets.
       On the routed levels of ``top_route_15`` and ``slice_route_9`` the
       flat shift setup at SS is -890.7 ps.
     - Flat timing of ``top_route_13`` and ``top_route_15`` (``make handoff-flat-timing``,
       shift_SS/setup_crossing.rpt); open in signoff/pending
       (``flat_timing``)
