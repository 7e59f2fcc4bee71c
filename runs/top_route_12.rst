Top route 12: the route set to 15 passes ran pass 15 and stalled again
======================================================================

The top of commit 699dbd8 (6_grt.odb of that commit's rebuild, placement
+0.4 ps, clock tree -242.1 ps at SS with FF hold +8.8 ps, global route
-32.2 ps with hold +10.2 ps) routed by ``make signoff-fbc_top`` with
nothing else of the flow running. The detailed route began at 21:16 at its
pinned 14 threads with ``route_iterations 15``, the setting that was meant
to end it after pass 14.

Passes
------

Violations after each pass, from the router's own counts (route.log)::

  passes 0 to 4    25,058  4,032  2,632  207  144
  passes 5 to 14   138  136  134  130  125  125  122  122  112  99

These are the counts of ``top_route_10`` and ``top_route_11`` pass for
pass. The router's elapsed time by pass, in minutes::

  passes 0 to 4    61.4  82.1  42.5  26.4  7.8
  passes 5 to 14   2.1  1.6  1.4  1.9  1.4  1.4  1.5  2.2  2.1  5.1

Pass 0 took 12 h 48 min of processor time. Passes 0 to 14 took about
4 h 3 min. The 99 violations after pass 14 are the same as in
``top_route_11``::

  Viol/Layer          M2     M3     M4     M5     M6     M7
  EOL                  0      0      0      0      2      0
  Metal Spacing        0      1      1      0      3      0
  Short               13     13     16     16     31      3

Pass 15
-------

The router then began pass 15, its first guides tiles pass, since it runs
passes 0 to the count that ``-droute_end_iter`` gives: with 15 it runs 16
passes. As in ``top_route_11``, the pass reported half of its workers done
at 4 min 21 s, still at 99 violations, and the log did not move after that.
The session was stopped about 27 minutes into the pass, at 01:46, and no
6_route.odb was written.

What changed
------------

- ``route_iterations`` is 14 (flow/fbc_top/settings.tcl, commit 79bfeb2),
  so that the route ends after pass 14. The change to settings.tcl reruns the
  top from synthesis; the rerun began at 01:51.
- The records of ``top_route_11`` said that 15 ended the route after pass
  14. That was wrong, as this run shows.

Not run
-------

The top's ECO stage, final stage, extraction, GDS, sign-off run, flat
timing, port skew and scan shift simulation. The scratch route repair that
was to run on this route's database (the violations' nets rerouted in
single router steps) had no database to run on.
