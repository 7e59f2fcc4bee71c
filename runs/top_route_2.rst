Top route 2: the top's cells spread over the band, channels kept clear
=====================================================================

The one-pass route of ``top_route_1`` left 15,068 of its 15,780 violations
between y = 160 and 200 um, in the lower half of the band between the slice
rows. This run tries the placement fix for that at placement and global
routing, with the flow of commit a4f1ee4 run stage by stage outside make, in
a build folder of its own, from the same synthesized netlist and the routed
slice of ``slice_route_2``. It is a diagnostic run: make builds the top with
the slice routed again (``slice_route_4``).

Cause
-----

The top's own cells take 7,055 um2 of the 50,880 um2 that the slices leave
free. At a target density of 0.60 the global placer packed them where their
pins pull them, next to the lower row's link pins and the wires that rise
from the south edge, and left the upper half of the band nearly empty. Cell
area as a share of each 40 by 8 um patch of the band, from the placed
databases:

::

  top_route_1 (density 0.60)
    y \ x      0   40   80  120  160  200  240  280  320  360  400  440  480
  164-172     19   45   50   51   48   24   16   49   44   30   48   52   50
  172-180      6   31   56   50   41    3    7   24    8   13   48   55   50
  180-188      4   17   54   34   29    0    1    1    1    2   28   50   38
  188-196      2    5   49   23    3    0    1    0    0    0    1    3    1
  196-204     20    0   16    4    6    0    1    0    0    2    1    0    0
  204-212     35    4    0    2    5    1    0    0    0    0    2    0    0
  212-220     25    1    0    2    1    0    0    5    0    0    6    0    0
  220-228     14   16   11   13   10    2    6   25    9    8   27    8    3

  top_route_2 (density 0.35, channels under soft blockages)
    y \ x      0   40   80  120  160  200  240  280  320  360  400  440  480
  164-172     17   27   27   28   29   22   13   27   25   26   28   30   22
  172-180     13   29   34   33   29   13   18   28   23   24   32   33   25
  180-188     19   28   34   31   26   17    9   24   11   16   30   32   22
  188-196     23   19   33   32   27   24    5   10    5    6   31   31   21
  196-204     25   15   33   26    5    4    3    3    2    1   23   29   17
  204-212     22    9   31   23    3    1    3    4    0    1    9    1    3
  212-220     10    5   12   13   14    2    1   14    1    1   13    0    0
  220-228      1   13    9    9   13    2    1   14    7    7   15    3    0

The placer had also left 478 um2 of cells in the channels between the
slices, among them registers and the clock gate of tile port 1's second
buffer entry at (255.2, 90.7) um, whose subtree then reached from the
channel to the south strip and the band. The plan keeps the channels for
wires and repeaters. With soft blockages over them, 93 um2 remain, placed
there by repair.

The same placed databases also show why the VSS drop of ``top_route_1``
peaked on the band's lower edge. The slices' macro grid had a halo, and
over u_slice1 (x = 135.6 to 254.0 um) the VSS rail at y = 164.70 um got no
via stack at all, against 66 on each of the rails around it. Without the
halo it has 66.

Fix
---

* flow/fbc_top/settings.tcl: ``place_density`` 0.35 in place of 0.60.
* flow/fbc_top/floorplan.tcl: a soft placement blockage over each channel,
  the height of its slice row.
* flow/fbc_top/pdn.tcl: the slices' macro grid without a halo.

The GDS of ``top_route_1`` put the four mirrored slices one slice height
below their places. KLayout's log of that run reads::

  Warning: Macro not found in LEF file: fbc_slice - creating dummy macro

The slice's LEF was passed by a relative path, which KLayout takes from the
DEF's folder, so the slice became a macro without a size and its FS copies
were mirrored about their own lower edge. flow/scripts/gds.py now makes
every LEF path absolute, refuses a placed master that no LEF holds, and
checks that each block's layout covers the place the DEF gives it (``make
test-gds`` shows both refusals). Written again from the one-pass route of
``top_route_1``, the GDS passes that check, and ``signoff run --only lvs``
on it (from that run's build folder) passes every item but shorts::

  OPEN  lvs   6 of 7 items passed, 579 s
        fail shorts: 835 shorts: VDD to VSS to _00036_ to _00053_, ...

The shorts are the one-pass route's own, among its 15,780 open violations.

Results
-------

==================== ================== ==================
Stage, SS            top_route_1        top_route_2
==================== ================== ==================
placement WNS        -94.3 ps           -69.1 ps
clock tree WNS, TNS  -333.3, -14.2 ns   -341.5, -50.9 ns
clock tree hold      +18.9 (SS)         +10.3 (SS), +7.6 (FF)
hold cells           2,786              2,058
global route         12 min 27 s        8 min 59 s
wire length          1,719,720 um       1,546,754 um
overflow             0                  0
slew repair          2,821 buffers      2,310 buffers
setup repair         -479.8 to -257.5   -364.1 to -181.3
hold repair          444 cells          708 cells
after the stage      -253.7, -3.7 ns    -182.0, -0.93 ns
stage hold           +9.9               +10.0
cells without fill   64,633             63,344
stage time           2 h                50 min
==================== ================== ==================

Global routing used less of every layer above M2 (M3 28.2% against 31.2%,
M5 13.6% against 22.0%, M7 4.7% against 6.3%).

The setup misses after the tree grew in the crossbar (79 of the 200 worst
endpoints) and tile port 0 (80), whose paths now run around the channels
instead of through registers in them. The worst remain the AXI ready inputs
(axi0_awready to u_axi0.aw_port_stage_valid_q_reg, -341.5 ps): the input
delay counts from the late clock at the port registers and the capture
register takes the early one, so 5% of each side of a 700 ps insertion
delay is lost on every port path, and hold repair had put 330 ps of hold
buffers on that path.

Detailed routing began at 06:59 with six threads, beside the slice's route
and later the top built by make. Its initial pass left 37,058 violations,
against 45,714 in ``top_route_1``, in 48 min 54 s. The first optimization
pass was at 31,240 after a fifth of the die when the run was stopped, so
that the top built by make (``top_route_3``, same flow, the slice of
``slice_route_4``) had the cores and the memory to itself. Where the
remaining violations lay was not read, since the router writes its report
only at the end.

The placement fix is in the flow that make runs. The figures of this run
rest on the slice views of ``slice_route_2``.
