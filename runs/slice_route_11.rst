Slice route 11: the slice of commit 2d5f3b0 built again on the flow of 51f3bde
==============================================================================

The flow of commit 51f3bde on a new machine, from an empty build folder:
``make views build/fbc_slice/7_final.gds LEVEL=fbc_slice`` at the slice's
pinned six threads, beside the top's stages of runs ``top_route_16`` and
``top_route_17``. Of the slice's inputs, the clock tree stage's scripts
changed after commit ae90eb7 (``slice_route_10``): slow clock nets are
looked up by their database names, and port registers are gathered to the
mean of their own clock's port registers, with a list of clock pins left
alone. The slice has one clock, no divided clock, and no net that the
split failed to find in ``slice_route_10``, so neither change applies to
it. The clock tree stage was started four times, each time for a change to
its scripts, and the slice's route was stopped twice for them; the three
that ended wrote the same 5_cts.odb, so that the global route stage's stamp
held and its database of the first run stood.

Stages
------

========================= ========== ========================================
Stage                     Time       Result
========================= ========== ========================================
Synthesis to placement    8 min      --
Clock tree                14 min     --
Global route              12 min     --
Detailed route            3 h 14 min 17,246, 2,681 and 1,870 violations
                                     after the first three passes, 0 after
                                     pass 6
ECO stage                 8 min      the four Vt swaps of ``slice_route_10``
Final stage, views, GDS   5 min      SS setup +2.5 ps, FF hold +5.4 ps
========================= ========== ========================================

The detailed route took 3 h 14 min against 1 h 10 min in
``slice_route_10``: for 66 minutes the top's 14-thread route ran beside it
on the machine's 15 cores, and the top's stages before and after. The final
stage reads setup +2.5 / +220.9 / +295.6 ps and hold +23.8 / +13.4 / +5.4
ps at SS / TT / FF, no slew, capacitance or fanout miss, and 49,522 cells
without fill, the figures of ``slice_route_10``. The ECO stage made the
same four swaps. The routed slice's abstract and its three timing models
(build/fbc_slice/views) equal the committed files in views/fbc_slice below
their first line, which names their generator (``cmp`` of each against the
committed file without that line).

No sign-off run was made on this build. Commit 36812b2 later changed the
clock tree and global route stages' scripts, in parts that only a level
with corners timed apart or with hardened blocks reaches, so that make on
that flow redoes the slice from its clock tree stage.
