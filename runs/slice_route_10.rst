Slice route 10: the slice's clock nets split to the clock-path slew limit
=========================================================================

The slice of commit 2d5f3b0 on the flow of commit ae90eb7, which adds three
changes to that of commit 3b82b84: the own clock network slew check and the
ECO stage's clock-path swap judge every pin the clock network reaches
(commit 558eb8a); the clock tree stage splits the clock nets that are over
66 ps at SS before the groups are balanced (commit 56b6b3b,
flow/fbc_slice/settings.tcl, ``clock_split_target``); and the ECO stage
mends a hold miss by a faster flavour of the capture register's clock
buffer (commit ae90eb7). Built by ``make LEVEL=fbc_slice gds views`` at the
slice's pinned six threads, in the build folder of the earlier reading
below: every stage from synthesis on ran again, since the level's settings
file is an input of each, and the ECO stage and those after it ran once
more when the hold swap came in.

The slice of slice_route_9 against the clock-path limit
-------------------------------------------------------

The slice of ``slice_route_9``, built again on commit 3b82b84 with the same
final stage figures (SS setup +6.7 ps, FF hold +4.6 ps), read by the own
check before and after commit 558eb8a (``make clock-slew
LEVEL=fbc_slice``)::

  before  PASS clock_slew fbc_slice: worst 71.3 ps at SS func on
          u_link_rx.g_level[4].g_node[10].value[196]_reg/CLK
  after   FAIL clock_slew fbc_slice: func SS: 62 pins over the limit;
          func TT: 4 pins over the limit; shift SS: 62 pins over the limit;
          shift TT: 4 pins over the limit; worst 93.8 ps at SS func on
          clkbuf_4_6_0__35377_/A

  Mode   Corner    Pins  Worst ps Limit ps     Over  Worst pin
  func   SS       13596      93.8 75.0           62  clkbuf_4_6_0__35377_/A
  func   TT       13596      78.3 75.0            4  clkbuf_4_6_0__35377_/A
  func   FF       13596      74.6 75.0            0  clkbuf_4_6_0__35377_/A

The check had chosen its pins by the timer's ``is_clock`` property, which
marks only the pins that the Liberty calls clock pins, and so never read
the inputs of the tree's buffers. The 62 pins at SS, listed in full by a
scratch copy of the check that prints every pin over, are the inputs of 46
of the 48 level-4 buffers of three large gated trees (``_16563_``,
``_23235_`` and ``_35377_``), which their root buffers drove directly; the
inputs of 12 leaf buffers of the gated trees ``_14267_`` to ``_14277_``;
the ``clk`` port (75.2 ps), whose net runs 81 um from the north edge to
the root buffer, and that root buffer's input; and the inputs of one of
the tree builder's delay buffers (``delaybuf_49_clk``) and one of the
balance's (``_47062__clock_delay_56``). The shift mode reads the same.
Sign-off's electrical check holds these pins to the 320 ps data limit and
passed them.

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Synthesis to placement    4 min      as in ``slice_route_9``
Clock tree                5 min      35 split buffers; setup +1.1 ps at SS,
                                     hold +12.4 ps at FF
Global route              6 min      setup +14.8 ps at SS, hold +18.7 ps at
                                     FF, no overflow
Detailed route            1 h 10 min 0 violations after pass 6
ECO stage                 4 min      Vt swaps; rounds held back
Final stage, views, GDS   3 min      SS setup +2.5 ps, FF hold +5.4 ps
========================= ========== ========================================

Clock tree
----------

The split (build/fbc_slice/reports/cts_split.txt) read each clock net's
pins at SS on wires estimated from placement. In the first pass it put 33
buffers on 17 nets, in the second 2 on one net of the first pass's, and no
pin was then over 66 ps::

  clk                        97.4 ps   1 buffer,  a load 89.4 um away
  clknet_0__35377_           86.4 ps   2 buffers, 8 of 16 loads each
  clknet_0__23235_           84.7 ps   2 buffers, 8 of 16 loads each
  clknet_0__16563_           82.9 ps   2 buffers, 8 of 16 loads each
  clknet_0__35379_           77.1 ps   2 buffers, 8 of 16 loads each
  clknet_0__35385_           71.6 ps   2 buffers, 8 of 16 loads each
  delaynet_7_clk             77.9 ps   2 buffers, one for each SRAM
  ten leaf nets              66.4 to 74.5 ps, 2 buffers each
  clock_split_net_6          69.8 ps   2 buffers (second pass)

The balance then took 294 delay buffers and brought the 210 groups of
``clk`` to mean arrivals of 499.5 to 530.9 ps at SS; the 683 port
registers stand within 13.6 ps of their mean (512.4 ps), none moved. The
stage's reports read::

  cts   SS  setup 1.1 ps, hold 29.1 ps
        FF  setup 271.9 ps, hold 12.4 ps
  grt   SS  setup 14.8 ps, hold 42.1 ps
        FF  setup 296.1 ps, hold 18.7 ps

against +3.6 / +14.2 ps at the clock tree and +18.3 / +17.2 ps after
global routing in ``slice_route_9``, with 49,522 cells against 48,741.

SRAM paths
----------

scripts/sram_paths.tcl on the global route's database (``env
LEVEL=fbc_slice OUT_DIR=... THREADS=2 DATABASE=.../6_grt.odb MODE=func
openroad -no_init -exit scripts/sram_paths.tcl``)::

  instance                     check    side      slack  depth  start -> end
  u_hdr_cache.u_data_ram.u_ram setup SS captured   33.6     11  insert_pointer[0]_reg ->
  u_hdr_cache.u_data_ram.u_ram hold FF  captured   20.2      4  entry_header[0][100]_reg ->
  u_hdr_cache.u_tag_ram.u_ram  setup SS launched   32.0      7  -> lookup_rsp_data[15]_reg/D
  u_hdr_cache.u_tag_ram.u_ram  hold FF  captured   22.2      4  lookup_number[5]_reg ->
  u_staging.u_ram              setup SS captured   14.8     11  u_link_rx.read_pointer[1]_reg ->
  u_staging.u_ram              hold FF  captured   20.2      4  u_link_rx...value[237]_reg ->

The staging write from the ingress buffer is still the slice's worst path,
3.5 ps below ``slice_route_7`` (+18.3 ps).

Detailed route
--------------

Violations after each pass, at six threads, against ``slice_route_7``::

  passes 0 to 6   12,459  2,236  1,591  40  6  6  0
  slice_route_7   17,287  2,680  1,927  79  6  2  2  0

  routing DRC violations 0
  placement violations   0

The route took 1 h 10 min (1 h 38 min in ``slice_route_9``), 399,833 um of
wire, with an 18.2 GB peak.

ECO stage
---------

The routed slice, extracted, missed hold by 1.0 ps at FF on one scan hop,
``slice_number[1]_reg`` to ``u_link_rx.g_level[4].g_node[12].value[20]_reg/SI``:
the launch register hangs on the free registers' tree at 240.2 ps, the
capture register on the gated tree ``_14265_`` at 287.2 ps, and the hop
has no cell between them. After global routing it held at least +18.7 ps.
The stage's repair rounds stay held back (flow/fbc_slice/eco_settings.tcl),
so the stage now moves the buffer that drives a failing endpoint's clock pin
one Vt flavour faster, and keeps the swap only where hold improves and no
corner's setup falls below the margin (flow/scripts/eco.tcl,
``swap_hold_capture_clocks``). The stage's summary (reports/
eco_summary.txt)::

  slew limits on the routed database (SS, TT, FF):
    clock_split_34: BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L (pin clkload1/A over its slew limit)
    clkbuf_1_1__f__14271_: BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L (pin clkbuf_leaf_3__14271_/A over its slew limit)
    clkbuf_1_1__f__14269_: BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L (pin clkbuf_leaf_3__14269_/A over its slew limit)
    clkbuf_leaf_1__14265_: BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L (clock of u_link_rx.g_level[4].g_node[12].value[20]_reg/SI; worst hold -1.0 to 5.4 ps)
    hold after the clock swaps: worst slack 5.4 ps
  routed database (vt_swap.odb)
    SS  setup WNS     2.5 ps  TNS        0.0 ps   hold WNS    23.8 ps  TNS        0.0 ps
    TT  setup WNS   216.1 ps  TNS        0.0 ps   hold WNS    13.4 ps  TNS        0.0 ps
    FF  setup WNS   293.5 ps  TNS        0.0 ps   hold WNS     5.4 ps  TNS        0.0 ps
  no setup or hold miss at any corner: 6_eco.odb is a copy of vt_swap.odb

The three slew swaps are the clock-path swaps of commit 558eb8a: the pins
were over 75 ps on the routed wires. Before the clock swap the worst hold
was +7.2, +3.7 and -1.0 ps at SS, TT and FF, all on the same hop.

The final stage reads setup +2.5 / +220.9 / +295.6 ps and hold +23.8 /
+13.4 / +5.4 ps at SS / TT / FF, with no slew, capacitance or fanout miss,
49,522 cells (243 SLVT), 7,264.2 um2 of cells with taps and 58.69%
utilization with the SRAMs. The worst setup path at SS writes the staging
SRAM (``u_staging.u_ram/wd_in[160]``).

Own checks
----------

On 7_final.odb with its SPEF::

  clock_slew   PASS, worst 74.5 ps at SS func on clkbuf_leaf_3__14274_/A
  slvt_share   PASS, SLVT 243 of 47,548 cells, 0.51%
  scan_shift   PASS, 4 chains, 321 bits each (Icarus, 35 s)

The clock_slew table, 13,882 pins in each mode and corner::

  Mode   Corner    Pins  Worst ps Limit ps     Over  Worst pin
  func   SS       13882      74.5 75.0            0  clkbuf_leaf_3__14274_/A
  func   TT       13882      63.4 75.0            0  clkload1/A
  func   FF       13882      63.1 75.0            0  clkload1/A

The shift mode reads the same. The routed worst stands 8.5 ps above the
split's 66 ps target on estimated wires and 0.5 ps below the limit.

.. image:: slice_route_10.png
   :width: 360

The routed slice (``$PYTHON_EXE flow/scripts/picture.py
build/fbc_slice/7_final.gds fbc_slice runs/slice_route_10.png``).

Views
-----

``make HANDOFF_LEVELS=fbc_slice handoff handoff-commit`` wrote the slice's
views into views/fbc_slice/: the abstract is unchanged, and the three
timing models are new. The top of run ``top_route_15`` was built and
judged on the views of ``slice_route_9`` and has not been built on these.

Sign-off
--------

Command: ``make signoff-fbc_slice SIGNOFF_FLAGS=--record
SIGNOFF_JOBS_fbc_slice=4``, that is ``signoff run signoff/fbc_slice.toml
--out build/signoff/fbc_slice -j 4 --record``, on that database with the
views committed from it. It ran alone on the machine in 21 minutes, and it
renewed runs/signoff.csv. Its last lines::

  PASS  gatesim      24 of 24 items passed, 1164 s
  PASS  drc          3 of 3 items passed, 1178 s
  PASS  mutants      2 of 2 items passed, 1269 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures (build/signoff/fbc_slice/report.json): setup slack +2.5 ps and
hold slack +5.4 ps on 40,171 timed endpoints; clock-pin slew 27.9 ps at TT
against 60 ps over the 9,602 register clock pins; port-register skew
38.7 ps at SS against 47.15 ps (686 port registers), 26.5 ps at TT and
19.9 ps at FF; data slew at most 309.9 ps at SS against 320 ps; IR drop
0.94% on VDD and 0.95% on VSS against 1%; 22.91 mW at TT on the workload;
7,206.6 um2 of cells, 41,222 synthesized cells and 399,834 um of wire. The
drc deck ran on 39 of the die's 192 windows. The mutant check noted the
three survivors of ``slice_route_9`` (rtl/fbc_packer.v lines 181 and 299,
rtl/fbc_quadtree.v line 648).

Check self-tests
----------------

The three clock_slew cases of ``make test-checks`` ran by hand on a copy
of this build's placed database (4_place.odb), with the commands that
mk/checks.mk gives them::

  no limit set   FAIL clock_slew fbc_slice: no limit set: the SDC sets no
                 clock-path slew limit (func: clk); ...
  1 ps limit     FAIL clock_slew fbc_slice: func TT: 9804 pins over the limit; ...
  loose limit    PASS clock_slew fbc_slice: ...

Each ends as the target expects. The whole ``make test-checks`` was not
run: it needs the placed top, which is built on the routed slice's views.

Not run
-------

A build from an empty folder on this flow; every stage ran again in the
folder that held the earlier build. The top has not been built on this
slice, so neither flat timing nor port skew across both levels has been
read with it.
