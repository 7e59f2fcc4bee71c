Top route 11: the top's detailed route alone, stopped in its first guides tiles pass
====================================================================================

The top of ``top_route_10`` (commit 2d5f3b0, 6_grt.odb of that run, the flow
of commit 520634a) routed again by ``make signoff-fbc_top``, with nothing
else running. The detailed route ran at its pinned 14 threads, with the
stage's time-out raised to 7 h. It began at 15:09.

Passes
------

Violations after each pass, from the router's own counts (route.log)::

  passes 0 to 4    25,058  4,032  2,632  207  144
  passes 5 to 14   138  136  134  130  125  125  122  122  112  99

These are the counts of ``top_route_10`` pass for pass, so the route
repeats exactly at 14 threads. The router's elapsed time by pass, in
minutes::

  passes 0 to 4    55.7  74.8  47.7  28.5  14.8
  passes 5 to 14   3.2  1.8  1.4  2.0  2.1  1.4  1.6  2.5  2.1  4.2

Passes 0 to 14 took 4 h 6 min. The first two took 55.7 and 74.8 minutes
here, against 59 and 97 beside the slice's ECO round (``top_route_10``),
and 26 and 32 in ``top_grid_9``. The 99 violations after pass 14 are 82
shorts (13 on M2, 13 on M3, 16 on M4, 16 on M5, 31 on M6 and 3 on M7),
5 metal spacing and 2 end-of-line, on M6.

The guides tiles pass
---------------------

Below 100 violations the router turns from its optimization passes to
guides tiles passes, each of which routes a box around a violation's
guides. Pass 15 was the first of them. It reported 10% to 50% of its
workers done within 4 min 22 s, still at 99 violations. After that the
log did not move for 22 minutes, and the session used one core. A
backtrace of the session (gdb, thread apply all bt) showed the one busy
thread in the guides tiles flow, still initializing its worker::

  drt::FlexDRWorker::initMazeCost_connFig()
  drt::FlexDRWorker::init(drt::frDesign const*)
  drt::FlexDRWorker::main(drt::frDesign*)
  drt::FlexDR::processWorkersBatch(...)
  drt::FlexDR::guideTilesFlow(...)
  drt::FlexDR::searchRepair(...)

``top_route_10`` was also in its 15th pass when the 5 h time-out stopped
it, a fifth of the way through at 84 violations. Its log was not kept, but
its pass 14 had left the same 99 violations, so by the rule above its pass
15 was a guides tiles pass too. This session was stopped at 19:43, 4 h
34 min after it began, and no 6_route.odb was written.

What changed
------------

- The route was set to stop after pass 14 (``route_iterations 15``,
  flow/fbc_top/settings.tcl), where it leaves 99 violations. The router
  runs passes 0 to the count given, so 15 ran pass 15 as well (run
  ``top_route_12``), and the count is now 14.
- The top's ECO rounds are held back (``eco_rounds 0``,
  flow/fbc_top/eco_settings.tcl). A round's route would start near those
  99 violations, under the threshold of the guides tiles passes. The ECO
  stage still swaps Vt for slew on the routed database, and sign-off
  reports what is left.
- The stage's time-out stays at 7 h (mk/backend.mk).

The change to settings.tcl reruns the top from synthesis. The rerun began
at 19:44 on commit 699dbd8.

Not run
-------

The top's ECO stage, final stage, extraction, GDS, sign-off run, flat
timing, port skew and scan shift simulation on commit 2d5f3b0. The routing
obstructions at the slices' edges (flow/scripts/eco.tcl) have not run on a
routed top.
