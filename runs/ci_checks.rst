CI checks on the real design
============================

``make ci-place`` runs two kinds of check on each placed level. The
placement checks (``flow/scripts/checks.tcl``, one session for each mode)
stop CI on a constraint that names nothing, an unconstrained endpoint, an
unclocked register or a loop, an illegal or overlapping macro, and a supply
pin off its net or a grid that does not hold together. The floorplan check
(``flow/scripts/check_floorplan.tcl``) holds the placed layout and the
settings to the floorplan and scan targets.

What they caught while they were written
----------------------------------------

Each of these was a failing run on the real slice or top, and each led to
the change on the right.

=================================================== ============================================
Failure                                             Change
=================================================== ============================================
Slice, shift: gated registers unconstrained (D and  The timer passes only the falling clock edge
SI of ``u_hdr_cache.entry_header[0][0]`` and        through an ICG whose SE or enable is a
thousands more), then the tag SRAM's ``wd_in``      constant, and scan_en at 1 held every gate's
                                                    SE. The shift SDC now holds the scan flops'
                                                    SE pins and leaves scan_en free, so every
                                                    gated register is clocked, and a register
                                                    behind a held gate fails as unclocked. An
                                                    earlier version set these endpoints apart
Top, func: ``rst_n`` and ``cfg_rst_n`` without an   The resets are bounded by set_max_delay, and
input delay, their synchronizers' first stages      their first stages are timed by it. Missing
unconstrained                                       port delays are notes, and an endpoint with
                                                    a path timed by an exception is set apart
Top, func and shift: ``scan_out[0..3]``             They come from slice outputs that the slice
unconstrained                                       ties low until the chains are stitched, so
                                                    no startpoint is timed. Set apart, named
Slice placement 1: SE pins at 54 ns of slew         Electrical figures go in the placement
                                                    summary (see slice_place_1.rst)
Top, floorplan check: 112 west pins off the edge    Pins on horizontal layers are now drawn long
                                                    in x, so that they reach the die edge
=================================================== ============================================

The check-floorplan test (``make test-check-floorplan``) runs the floorplan
check on the placed slice with the settings of
``tests/cases/check_floorplan/wrong_orientation.tcl``, which put the staging
SRAM in R0. The check must fail, and on that line::

  FAIL macro orientation      u_staging.u_ram (fakeram7_64x256) in MY, settings say R0

``make test-place-checks`` runs the shift check on the placed slice with
``tests/cases/checks/scan_en_held.sdc`` read after the mode's own file, which
puts scan_en back at 1. The check must fail on the held gates, and it does
(slice placed at commit 786fa10)::

  FAIL shift check_setup        14377 findings, 14155 of them behind a held clock gate, for example {unconstrained scan_out[1]} {unconstrained scan_out[2]} {unconstrained body_base[11]_reg/SI}

The other 222 findings are scan outputs and endpoints fed only from gated
registers. With the committed shift SDC the same database passes::

  PASS shift check_setup        no unconstrained endpoint, unclocked register or loop

A failing CI check was also seen once for a constraint that names nothing:
an SDC with an unknown port and pin stops ``read_constraints`` with::

  [WARNING STA-0366] port 'nonexistent_port' not found.
  [WARNING STA-0363] pin 'nothing/here' not found.

Not covered
-----------

Scan chains are not yet stitched, so the chain check is listed as skipped.
The top's func mode reports 156 register pins with more than one clock (the
AXI4-Lite registers) as a note, not a failure. The checks use the placement
parasitics and ideal clocks.

Landing time
------------

A landing check on a clean clone of commit 5f4ff34 ran its seven steps in
series for 2,672 s, 1,641 s of it the flow of both levels and 963 s the
four sign-off runs. Inside the flow the top's pdn stage alone took 584 s
and its func placement check 256 s.

Profiling the top's pdn stage on the same ``2_floorplan.odb`` (a copy of
the stage scripts with timers, at a load of 2 to 5) split its 432 s so:

================================================ ==========
Part                                             Seconds
================================================ ==========
reading the kit and the first pdngen pass        8
pdngen pass over the existing wiring             79
south strip via check                            121
supply pad check                                 35
check_power_grid, VDD then VSS                   65 + 114
alignment check, supply pins, writing            5
================================================ ==========

Both Tcl checks walked every supply shape and opened every via into its
boxes, about 46,000 vias a net from 17 definitions. The strip check did
this again for each of the 96 strip straps. They now read each via
definition once and keep only the shapes near the strip, and take 0.8 s and
4.0 s. On the stage's ``3_pdn.odb`` and on a copy with one strip rail via
removed and an M6 patch 1 um tall, the old and new checks give the same
answer::

  95 {{VDD strap at x 460.512: 14 of 15 rails joined}}
  {VDD M6 patch 1.000 um tall at (100.000, 100.000)}

check_power_grid keeps the network of each net it has checked, and the
second net of a session is slower (VSS took 130 s after VDD, VDD 125 s
after VSS, either about 80 s alone). The same held in the top's func
placement check, whose 232 s were 81 s for VDD and 130 s for VSS. Both
stages now check VSS in a second OpenROAD session (flow/scripts/grid_check.tcl)
beside VDD in their own, on one of the stage's threads. The second session
peaks at 2.5 GB against the pdn stage's 7.9 GB. With a floating VSS shape
added it fails with::

  [ERROR PSM-0069] Check connectivity failed on VSS.

The grid is unchanged. The supply wires and vias of the new ``3_pdn.odb``
were listed shape by shape, in database order, against those of the
original stage and of the landing check's own database, and all three
lists are equal (128,428 shapes, for example 10,468 VDD and 10,650 VSS V2
vias, 3,456 and 3,408 V7 vias), as are the DEF files' SPECIALNETS and VIAS
sections. The placed top of the new landing check is the same file, byte
for byte, as that of commit 5f4ff34.

The pdngen pass over the existing wiring still takes about 80 s. It took as
long with no connection asked for (86 s), with every cell removed (83 s)
and with the slices removed (80 s), so it is the tool's reading of the
existing grid. Each of the 6,332 shapes it adds is the shape of the core
strap 5.4 um to the west, copied. Drawing them by odb would save the pass
but leave pdngen's via rules behind, and was not done.

The steps now run side by side in two lanes (scripts/ci.sh) on the
machine's 15 threads, each step with its own log in build/ci/logs:

============== ======= ==========================================================
Lane           Threads Steps, in turn
============== ======= ==========================================================
top            8       top synthesis, the datapath and control units together,
                       the slice's sources run, the top's flow, its placement
                       and floorplan checks, its early run
slice          7       the slice's flow (6) beside the reference model, top
                       units, four-state check, pin order and GDS writer
                       tests (1), the slice's placement and floorplan checks,
                       its early run (7), the top's sources run (7)
============== ======= ==========================================================

A step waits for those it needs and is counted as failed when one of them
fails. A worktree run with a failing model test added for the purpose
stopped CI with ``16 passed, 1 failed`` and printed the test's log, after
1,396 s at a load of 16 to 19.

The clean clone of commit 57b856b (the command of .ci/run with an empty
HOME) passed all 17 steps in 1,130 s. The machine was shared: the one-minute
load, this run included, had a median of 13.7 and reached 18.6, and the
slice's and the top's placements, which did not change, took 204 and 299 s
against 142 and 239 s. The verdict lines of every check and sign-off run are
those of the run before.

================================ ============== ==============
Step or stage                    5f4ff34 (s)    57b856b (s)
================================ ============== ==============
slice synth, floorplan, pdn      66, 14, 47     67, 14, 41
slice place, abstract            142, 18        204, 18
slice checks func, shift         60, 19         42, 17
slice check_floorplan            19             17
top synth                        38             33
top floorplan                    29             21
top pdn                          584            194
top place                        239            299
top checks func, shift           256, 19        117, 22
top check_floorplan              42             41
fbc_slice sources run            231 (-j 8)     228 (-j 8)
fbc_top sources run              572 (-j 8)     608 (-j 7)
fbc_slice early run              58 (-j 8)      52 (-j 7)
fbc_top early run                95 (-j 8)      85 (-j 8)
unit tests and model             68             81 (beside)
whole landing check              2,672 (series) 1,130 (wall)
================================ ============== ==============

The top's lane sets the end (slice flow 344 s, top flow 515 s, checks 183 s,
early run 85 s), and the slice's lane ends 9 s before it with the top's
sources run. The supply pad check's V7 enclosure test was not run on a bad
case, and each figure comes from one run.
