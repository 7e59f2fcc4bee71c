Slice route 8: the slice of commit 2d5f3b0 built again from an empty folder
===========================================================================

The flow of commit acec1f9 on a new machine, from an empty build folder:
``make views-cts``, then ``make views gds LEVEL=fbc_slice`` beside the
top's stages and detailed route (run ``top_route_13``), at the slice's
pinned six threads, then ``make signoff-fbc_slice`` (``signoff run
signoff/fbc_slice.toml --out build/signoff/fbc_slice -j 3``) beside the
top's ECO stage, final stage and sign-off runs.

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Synthesis to clock tree   4 min      setup +3.6 ps at SS, hold +14.2 ps at
                                     FF, as in ``slice_route_7``
Clock tree views          1 min      SS, TT and FF, each in its own session
Global route              5 min      --
Detailed route            1 h 28 min 17,287, 2,680, 1,927 and 79 violations
                                     after the first four passes, 0 after
                                     pass 7, as in ``slice_route_7``
ECO stage                 5 min      Vt swaps; rounds held back
Final stage, views, GDS   4 min      SS setup +6.7 ps, FF hold +4.6 ps
========================= ========== ========================================

The final stage reads setup +6.7 / +229.2 / +294.5 ps and hold +22.7 /
+12.1 / +4.6 ps at SS / TT / FF, with no slew, capacitance or fanout miss:
the figures of ``slice_route_7``. The routed slice's abstract and its
three timing models (build/fbc_slice/views) are byte for byte the committed
files in views/fbc_slice/ below their first line, which names their
generator (``cmp`` of each against the committed file without that line).

Sign-off
--------

The whole run ended::

  SIGNOFF PASS fbc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check compared its 26 figures with runs/signoff.csv and
passed: setup slack +6.7 ps, hold slack +4.6 ps, 41,222 synthesized cells,
7,140.8 um2 of cells, 397,150 um of wire and 22.66 mW. The run took
1 h 15 min beside the top's detailed route, ECO and final stages; the
largest times it printed were those of mutants (2,437 s), DRC (2,207 s)
and the gate-level simulations (2,170 s).

Not run
-------

The slice's scan shift simulation and own checks on this build; on the
identical outputs of ``slice_route_7`` they passed.
