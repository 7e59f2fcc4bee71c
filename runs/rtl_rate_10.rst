RTL 10: ENABLE on an idle tile port, line writes and the output side's rate
===========================================================================

Three defects were found at the ports of RTL 2bdfe2a, each with a bench run
that failed on it. The RTL of commit 2d5f3b0 mends them, and the whole
layout of both levels is rebuilt on it (runs ``slice_route_7`` and
``top_route_10``).

ENABLE on an idle tile port
---------------------------

With ``CTRL.ENABLE`` low the band granted while the sum of the beat count
and the grants in flight was not zero. On an idle port with ready high both
grant registers are 1 in every cycle, so the sum stayed at 2 and the port
kept granting itself; a five-bit sum also wrapped past beat 31. A grant with
ENABLE low now needs a begun superblock and fewer than 32 beats taken and in
flight, in a six-bit sum (rtl/fbc_tile_rx.v). Bench run ``flush_evict`` now
clears ENABLE by a write and by ``cfg_rst_n`` with both ports idle, offers a
superblock 100 edges later, and sweeps both clears over 16 points of a
stream:

::

  before  ERROR: cycle 14518: tile0: superblock 4701 begun 101 cycles after
          cfg_bvalid of the write that cleared CTRL.ENABLE
          ENABLE cleared: latest first beat on edge E + 301 after the write,
          on clk edge 301 after cfg_rst_n fell
  after   ENABLE cleared: latest first beat on edge E + 1 after the write,
          on clk edge 3 after cfg_rst_n fell

The mid-stream sweep did not reach the wrap case on the old RTL, and no
sweep point gave the worst case after ``cfg_rst_n`` (eight edges, read from
the RTL's reset path). Both figures stand as measured.

Line writes and the packer's queue
----------------------------------

A header line write holds ``body_ready`` low for one chunk slot of the
output link. The packer's beat queue held 4 entries at P = 2, filled, and
stopped the coding pipeline. Bench run ``same_slice`` now begins with 48
superblocks for one slice in four patterns, the L2 always ready:

========================== =============== ===============
Pattern                    RTL 2bdfe2a     RTL 2d5f3b0
========================== =============== ===============
every insert evicts        128.62          128.00
fourth headers fill lines  128.15          128.00
48 lines, no line write    128.00          128.00
flush over those lines     128.90          128.00
========================== =============== ===============

Cycles a superblock, between 32nd beats. The depth was chosen on the
six-slot output side below. Each queue entry costs about 96 um2:

========= =================== ============================= ==============
Depth     Slice cells         Starting utilization (frozen  Bench
at P = 2  (synthesized)       outline)
========= =================== ============================= ==============
16        48,297              --                            128.00 (old
                                                            output side)
8         42,813              56.03%, past 54% within 1     128.00
5         41,276              54.42%                        128.00
4         40,165 (run         --                            128.00 (new
          ``slice_eco_2``)                                  output side)
========= =================== ============================= ==============

Four entries also passed the patterns on the new output side, but the
worst-case sum in the plan (section Rate) needs five, so the queue holds
five at P = 1 and 2 and eight at P = 4. tests/unit/slice_datapath passes at
P = 1, 2 and 4.

The output side's rate
----------------------

Each link had one chunk buffer of four slots and four credits, and a credit
came back one edge after its beat loaded the W stage, so a link sent a
chunk every 10 cycles and a port's four links offered 0.8 W beats a cycle.
Each engine now keeps a ring of six slots a link with six credits, returned
as a beat enters the W stage, so a link sends a chunk every 7 cycles
(doc/plan.rst, AXI bandwidth). Bench run ``w_rate`` takes the place of
``raw``:

================================================ ============ ============
Figure                                           RTL 2bdfe2a  RTL 2d5f3b0
================================================ ============ ============
W beats in the first 64 cycles after a stall of  52           64
600 cycles
Bodies of 11 / 13 / 14 / 15 chunks, bytes a      64.00 /      64.00 /
cycle at the tile ports                          63.21 /      64.00 /
                                                 58.40 /      63.97 /
                                                 53.92        64.00
Raw content on W, worst of 8 port alignments     51.15        64.00
Raw content at the tile ports, steady state      50.37        63.02
================================================ ============ ============

Each engine went from 8,221 to 10,489 synthesized cells and the top from
35,822 to 40,454 (the size check allows 48,000). One mutant drawn in the
engine survives: the ``slot_open`` term of an address register's enable,
which no port can see (tb/README.rst).

What was not run
----------------

The figures come from Verilator builds of the bench beside the repository
on the RTL of commit 2d5f3b0, and from CI's sign-off runs of the bench,
mutants and coverage. Gate-level simulation and equivalence run in the
levels' whole sign-off runs.
