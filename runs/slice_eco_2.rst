Slice ECO 2: one round on the routed slice of slice_route_6
============================================================

The routed slice of ``slice_route_6`` missed setup at SS by 21.7 ps after
extraction, and one ECO round that resized 50 cells reached +30.7 ps in a
scratch session, but its incremental global route stopped with GRT-0116
before detailed routing (runs/slice_route_6.rst). The detailed router
clears that congestion, so the stage now lets incremental global routing
end congested and still stops on any violation that detailed routing
leaves (flow/scripts/eco.tcl). The slice runs one round (``eco_rounds 1``
in flow/fbc_slice/eco_settings.tcl).

Round without the clock sinks
-----------------------------

``make views`` (flow commit c7b5d22, six threads) ran the ECO stage on
6_route.odb of ``slice_route_6``, then final and the views. The round took
52 minutes and about 20 GB, most of it detailed routing, whose passes left
3,127, 512, 417 and 3 violations and then none. Its 6_eco.odb is
byte-identical to that of the scratch session at the same thread count.

::

  round 1 at SS, TT, FF: setup at SS
    cells added      4
    cells resized    36
    nets rerouted    535
    routing DRC violations 0

============= ============================ ============================
Corner        6_route.odb                  6_eco.odb
============= ============================ ============================
SS            setup -21.7 ps (TNS -0.115   setup +29.7 ps, hold +23.9 ps
              ns), hold +18.2 ps
TT            setup +207.9 ps, hold +11.6  setup +233.8 ps, hold +17.0 ps
              ps
FF            setup +307.7 ps, hold +5.1   setup +308.2 ps, hold +11.3 ps
              ps
============= ============================ ============================

Its sign-off run was stopped before it ended, once the clock sinks below
were ready, so that the slice was signed off on one result.

Clock sinks
-----------

On the routed slice three port registers of one leaf stood late, and one
register on the branch above that leaf had a slow clock edge, after the
clock tree stage had every port register within 13.1 ps of the mean (run
``slice_route_6``). As the flow's timing reads them (late arrivals at SS,
against the mean of the 686 port registers, 477.8 ps):

================================================ ========== =================
Register (u_link_rx.g_level[4].g_node[10])       SS         clock edge at SS
================================================ ========== =================
value[110]_reg, on clkbuf_leaf_3__14267_         +60.2 ps   30.6 ps
value[210]_reg, on clkbuf_leaf_8__14267_         +59.7 ps   --
value[178]_reg, on clkbuf_leaf_7__14267_         +58.7 ps   --
next port register (u_link_rx.in_data[96]_reg)   +16.6 ps   --
value[180]_reg, on the branch                    --         77.5 ps
================================================ ========== =================

The branch net clknet_1_1__leaf__14267_ carries 34.8 fF to 12 leaf
buffers and that one register, and its far loads see an 80 ps edge, so
the leaf buffers behind it run slow. The round now moves a port register
more than 40 ps after the mean, and a clock pin slower than 65 ps at SS,
onto a BUFx4 of its own (``eco_port_register_late``,
``eco_clock_pin_slew`` and ``eco_clock_sink_buffer`` in
flow/fbc_slice/eco_settings.tcl): the late registers from the branch net
ahead of their leaf buffer, the slow pin from its own net. A scratch round
at four threads on the same 6_route.odb added those four buffers, resized
25 cells, added 10 more, rerouted 567 nets and routed clean:

================================ ================ =====================
Figure after extraction          round without    round with the clock
                                 the clock sinks  sinks (scratch)
================================ ================ =====================
SS setup, hold                   +29.7, +23.9 ps  +29.4, +23.7 ps
TT setup, hold                   +233.8, +17.0 ps +234.4, +16.8 ps
FF setup, hold                   +308.2, +11.3 ps +308.1, +11.1 ps
latest port registers at SS      +58.4 to +60.0   +52.1 to +53.6 ps
latest port registers at FF      --               +23.2 to +24.4 ps
slowest register clock edge, SS  77.6 ps          under 55 ps
================================ ================ =====================

The new buffer sees the same slow edge as the leaf buffer did, so the
three registers came only 6 to 8 ps earlier. Sign-off reads port skew on
its own reference (51.0 ps against 47.15 ps for value[110] on
``slice_route_6``, where the flow's timing read +60.2 ps), so the margin
left is small.

Round with the clock sinks and sign-off
---------------------------------------

``make views`` with the clock sinks (flow commit e309c56, six threads) ran
the round again on 6_route.odb of ``slice_route_6``. Its detailed routing
left 3,398, 567 and then no violations, and its 6_eco.odb is byte-identical
to that of the scratch round. The final stage read setup +29.4 / +234.4 /
+307.3 ps and hold +23.7 / +16.8 / +11.1 ps at SS, TT and FF, with 46,864
cells. The committed slice models were written again from it (``make
handoff-commit HANDOFF_LEVELS=fbc_slice``).

``signoff run signoff/fbc_slice.toml -j 8 --record`` (build/checks/
signoff_fbc_slice.log), with the rows fbc_slice:slack and fbc_slice:clocks
taken out of signoff/pending, which a first run had found stale::

    PASS  slack        36 of 36 items passed, 293 s
    PASS  clocks       10 of 10 items passed, 718 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  ir           2 of 2 items passed, 1040 s
    SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================== =========================================
Check                           Figure
=============================== =========================================
setup SS / TT / FF              +29.4 / +234.4 / +310.0 ps
hold SS / TT / FF               +23.7 / +16.8 / +11.1 ps
port-register skew SS / TT / FF 45.3 / 31.8 / 23.4 ps (at most 47.15),
                                value[178]_reg of the same leaf
clock-pin slew at TT            43.6 ps (at most 60)
data slew, SS                   no pin over, worst 308.3 ps (at most 320)
IR drop VDD / VSS               0.94% / 0.95% (at most 1%)
power on the workload, TT       22.48 mW
=============================== =========================================

The run took 17 minutes at eight jobs. Port skew passes by 1.9 ps at SS,
so a later change that moves that leaf can lose it. The slice's own
pessimism for flat timing (hold 10 ps aimed at by the round) leaves FF hold
at +11.1 ps. runs/signoff.csv was renewed from this run.

