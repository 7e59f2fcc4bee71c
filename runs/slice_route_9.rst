Slice route 9: the slice of commit 2d5f3b0 built again from an empty folder
===========================================================================

The flow of commit 1ae79a2 on a new machine, from an empty build folder:
``make views gds LEVEL=fbc_slice`` at the slice's pinned six threads, the
detailed route beside the top's stages and the first passes of its
detailed route (run ``top_route_15``), then ``make signoff-fbc_slice``
(``signoff run signoff/fbc_slice.toml --out build/signoff/fbc_slice -j 3``)
beside the top's detailed route. Of the slice's inputs, only the global
routing stage's script changed after commit 752032e, by hooks for a
level's own routing obstructions that the slice does not define. ``make views-cts`` also ran once, so that the
clock tree stage's views could be compared with the routed ones (below).

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Synthesis to clock tree   11 min     as in ``slice_route_8``
Global route              9 min      --
Detailed route            1 h 38 min 17,287, 2,680, 1,927 and 79 violations
                                     after the first four passes, 0 after
                                     pass 7, as in ``slice_route_8``
ECO stage                 5 min      Vt swaps; rounds held back
Final stage, views, GDS   4 min      SS setup +6.7 ps, FF hold +4.6 ps
========================= ========== ========================================

The detailed route took ten minutes more than in ``slice_route_8``, with
the top's 8- and 14-thread stages beside it on the machine's 15 cores.
The final stage reads setup +6.7 / +229.2 / +294.5 ps and hold +22.7 /
+12.1 / +4.6 ps at SS / TT / FF, with no slew, capacitance or fanout miss,
48,741 cells: the figures of ``slice_route_8``. The routed slice's abstract
and its three timing models (build/fbc_slice/views) are the committed
files in views/fbc_slice/ below their first line, which names their
generator (``diff`` of each against the committed file without that line).

Clock tree views against routed views
-------------------------------------

The FF timing models of the clock tree stage (build/fbc_slice/views_cts)
and of the routed slice, compared arc by arc (first table value of each
arc, a scratch Python reading of both files): the routed model's
clock-to-output arcs are 16.1 ps earlier on average over 303 arcs, and up
to 62.8 ps; its hold arcs range from 20.7 ps shorter to 15.1 ps longer
(388 arcs, 1.0 ps shorter on average), and its setup arcs from 14.9 ps
shorter to 20.9 ps longer. The top is now built on the routed views
(Makefile, SLICE_VIEW_SET).

Sign-off
--------

The whole run ended::

  SIGNOFF PASS fbc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check compared its 26 figures with runs/signoff.csv and
passed (setup slack +6.7 ps, hold slack +4.6 ps, 41,222 synthesized cells,
7,140.8 um2 of cells, 397,150 um of wire, 22.66 mW). The largest times it
printed were those of mutants (2,184 s), gate-level simulation (2,012 s)
and DRC (1,956 s); its mutant check noted the three survivors of
``slice_route_8`` (rtl/fbc_packer.v lines 181 and 299, rtl/fbc_quadtree.v
line 648).

Not run
-------

The slice's scan shift simulation and own checks on this build; on the
identical outputs of ``slice_route_7`` they passed.
