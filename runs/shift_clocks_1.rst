Shift clocks 1: every gated register clocked in shift
=====================================================

Both levels were built from synthesis at four threads on RTL 2bdfe2a with
the flow of commit 6f12c28: the slice and the top by make through placement
(``make ci-top-place SLICE_VIEW_SET=place``), then the clock tree stage of
each level run directly (``openroad -no_init -exit flow/scripts/cts.tcl``),
the top on the slice's clock tree views. Nothing was routed.

Cause
-----

Both shift SDCs set case analysis 1 on ``scan_en``, which drives the SE pin
of every scan flop and of every clock gate. OpenSTA then disables the
gate's unconditional CLK to GCLK arc and keeps only the falling arc whose
condition holds (``report_disabled_edges`` on a netlist of one gate and one
flop)::

  u_icg CLK GCLK constant SE=1
  u_icg CLK GCLK when: !ENA*!SE constant SE=1

So only the falling edge of ``clk`` reaches a gated register. Its posedge
checks have no clock, its pins show up as unconstrained endpoints, and the
placement check had set them apart. Holding the gate's enable at 1 disables
the same arc, so holding the enables open is no way out with this timer.
At the top the ``cfg_clk`` registers take ``clk`` through the test-mode
select in shift only, so the shift hold of those behind a gate was timed in
no mode.

Fix
---

The shift SDCs now put the case value on the SE pins of the scan flops
(``SDFH*``) and leave ``scan_en`` free, with the scan ports' budget of
3,000 ps, because it now reaches the gates' SE pins as timed data. The
placement check no longer sets these endpoints apart and names the held gate
when it fails, and ``make test-place-checks`` shows it failing with
``scan_en`` at 1 again (runs/ci_checks.rst). The clock tree stage repairs
hold in the shift mode at FF and then SS, each corner in a session of its
own after the functional repair. The hand-off SDC stops on a mode that holds
a clock gate's SE or enable at 1.

Results
-------

Placement, ideal clocks, FF, the shift mode (a scratch session reading the
placed database; the check lines from flow/scripts/checks.tcl at SS):

================================== ============= ============= ============== =============
Figure                             Slice before  Slice after   Top before     Top after
================================== ============= ============= ============== =============
placement check findings, shift    14,377        0             16,854         0
of them behind a held gate         14,155        --            13,874         --
SI pins without a hold check       8,968/9,468   0             11,647/12,987  0
``u_regs`` SI pins without one     --            --            151/246        0
worst shift hold on an SI pin      +3.0 ps       +2.8 ps       +21.9 ps       +21.6 ps
clock gate SE pins timed           0/98          98/98         0/69           69/69
================================== ============= ============= ============== =============

The worst SI pin at placement is ``u_link_rx.in_data[236]_reg/SI`` in the
slice and ``u_tile0.entry_data[252]_reg/SI`` at the top, and the worst
``cfg_clk`` register ``u_regs.slice_idle_q[2]_reg/SI`` (+21.9 ps). With
ideal clocks no shift hold path misses, so the repair is left to the clock
tree stage, where the skew is known.

Clock tree, propagated clocks on the tree's estimate:

================================== ================ ================
Figure                             Slice            Top
================================== ================ ================
shift hold at FF before its repair +14.8 ps         +1.8 ps (``scan_out[3]``)
endpoints under the hold margin    7 (15 ps)        3 (10 ps)
hold buffers of the shift repair   8 at FF, 0 at SS 3 at FF, 0 at SS
shift hold after, FF / SS          +15.0 / +28.3 ps +10.0 / +12.1 ps
worst SI pin at FF                 +15.1 ps         +10.0 ps
worst ``u_regs`` SI pin at FF      --               +10.1 ps
SI pins without a hold check, old  --               11,486/12,987
SDC read on the same database
================================== ================ ================

The top's functional FF repair took 2,699 hold buffers before the shift
sessions ran, so the shift repair found little left. The top's worst
``cfg_clk`` register after the tree is ``u_regs.chunk_count_q[29]_reg/SI``
and ``scan_out[2]`` holds by +10.9 ps. The top's functional figures after
the stage, setup -201.8 ps at SS (TNS -75.3 ns) and hold +10.8 / +10.0 ps at
SS / FF, are those of its own sessions and were not the subject of this run.
The slice's functional report (setup +1.9 ps at SS, hold +14.8 ps at FF)
is written before its shift repair.

The early sign-off runs of CI (``scripts/signoff_ci.sh fbc_slice.early``
and ``fbc_top.early``, at two and four jobs) on the two placed databases
pass exceptions, constrained and sdc in both modes, with 39,632 and 59,977
timed endpoints. The placement checks pass in func and shift on both
levels.

Not checked
-----------

Global routing and the ECO stage still repair hold in the functional mode
only, so shift hold on the routed levels, which lost up to 50.7 ps at FF in
the flat timing of ``top_route_8``, is not yet known on this flow. Nothing
was routed or extracted, and neither ``signoff`` nor the flat timing ran.
The hand-off SDC was written from the slice's clock tree database by a
scratch copy of flow/scripts/handoff_sdc.tcl: it holds all 9,468 scan flop
SE pins at 1 and leaves the 98 gate SE pins free, and reading it back gives
a clean check_setup. With ``scan_en`` at 1 the same copy stops with::

  ERROR: shift holds 98 clock gate pins at 1, for example _40967_/SE

One make call without the slice's thread count placed the slice again at
six threads, because the placement stamp records it. The slice figures
come from that placement, and the top was placed on the abstract of the
first one at four threads.
