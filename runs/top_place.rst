Top placement
=============

The top (``rtu_top``, RTL draft, about 49,500 cells and sixteen tiles) was
taken through floorplan, power grid and placement. The first floorplan used
the views of a stand-in tile of 96 x 80 um; the later ones use the views of
the placed tile of ``tile_place_rtl.rst`` (run B), 118.4 x 98.8 um.

Floorplan
---------

The spine is derived from the port and pin widths at each run (see
``flow/README.rst``): 2,412 wires along the easternmost column need a 64.5 um
routing band at 60% of the M2, M4 and M6 tracks, so the spine is 84.5 um,
against 75 um in the Rognac-RTU architecture plan (Floorplan). With the placed tile the die is 1,009.2 x 284.6 um
(3.55:1), and the floorplan stage's own checks passed: 16 tiles by name,
upper row R0 and lower row MX, origins on the 0.144 um grid of M3 and M5,
no overlap. The power grid stage passed ``check_power_grid`` on VDD and VSS,
with 2,100 V6 arrays a net joining the tiles' M6 pins to the M7 straps.

Global placement diverged
-------------------------

The placer reached an overflow between 0.21 and 0.26 near iteration 300 and
then diverged, in every setting tried:

.. code-block:: text

      320 |   0.2644 |  2.287049e+06 |   +4.56% |  2.17e-06 |
      330 |   0.2389 |  2.216475e+06 |   -3.09% |  3.17e-06 |
      340 |   0.5280 |  2.392942e+06 |   +7.96% |  4.60e-06 |
      350 |   0.6594 |  3.563492e+06 |  +48.92% |  6.15e-06 |
      ...
      420 |   0.8728 |  1.873909e+07 |  +11.62% |  2.21e-05 |

=============================================== ======================================
setting                                          outcome
=============================================== ======================================
density 0.6 (the first floorplan)               0.24 at 330, then 0.87
density 0.8                                     0.21 at 330, then 0.87
density 0.6, 256 x 256 bins                     0.26 at 290, then 0.84
density 0.6, ``scan_en`` and ``test_mode`` open 0.26 at 320, then 0.84
density 0.6, ``-max_phi_coef 1.02``             still 0.92 at 280 (too slow, stopped)
density 0.6, ``-overflow 0.35``                 stops at 0.35, legalizes
=============================================== ======================================

The last one is now the top's setting. Legalization from there moved cells
by 1.5 um on average and 92.7 um at most. The cause of the divergence is not
known yet. Cells sit only in two 10 um strips and two end columns, about
45% of the free area, and we suspect the narrow strips.

Repair stalled
--------------

With timing-driven placement, the placer's first timing pass (at an overflow
of 0.635) ran ``repair_design`` and showed no progress after ten minutes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 245, overflow: 0.635, keep resizer changes at: 1, HPWL: 2169952581
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     49022

A stack of the running tool showed ``RepairDesign::repairNet`` in the
parasitic estimate (``EstimateParasitics::updateParasitics``,
``ReduceToPi::reducePiDfs``, deeply recursive) and in
``GraphDelayCalc::findDelays``. ``scan_en`` (11,199 loads) was the first
suspect, but ``set_dont_touch`` on it changed nothing, and a plain
``repair_design`` after global placement stalled the same way. With the
pins of ``scan_en`` and ``test_mode`` taken off their nets and
``-max_wire_length 150``, ``repair_design`` repaired 53,000 of 55,154 nets in
about six minutes (stopped there by us). With the limit alone it stalled
again in the parasitic estimate, so the held net is the cause: a net that is
only marked ``dont_touch`` still has its Steiner tree and parasitics rebuilt
after each change to one of its cells. The placement stage now takes both
nets' pins off for placement and repair at both levels, and the top keeps
the wire-length limit and leaves out the timing-driven pass, which has not
been tried again.

Unconstrained endpoints
-----------------------

With the placed tile's views, ``check_setup`` stops the placement stage:

.. code-block:: text

   Warning: There are 112 unconstrained endpoints.
     scan_out[0]
     ...
     u_tri_arbiter.g_queue[0].data_1[0]_reg/D

The 64 ``scan_out`` ports come from tile pins that the tile RTL ties to 0
(its chains are not stitched yet), so the tile's Liberty view has no arc to
them. The 48 registers ``u_tri_arbiter.g_queue[*].data_1[2:0]`` take
``cand_data[2:0]`` of each tile, which are the low bits of an 8-byte aligned
triangle address and constant in the tile, so again the view has no arc. The
stage stops as it must. We suggest that the top does not store the three
constant candidate bits, and the scan stage will give ``scan_out`` its arcs.

Divergence, second look
-----------------------

We ran global placement alone on the top's ``3_pdn.odb`` of run 9 in scratch
sessions (one or two threads, ``scan_en`` and ``test_mode`` held off, not
timing driven), with a density map of the cell centres beside the placer's
own lines. The placer counts 51,140 movable cells of 10,068 um2 (with the
padding) against 24,477 um2 of free area, and 260,040 um2 of fixed area
(tiles, and dummy cells over the band, channels and halos). Every run reached
its lowest overflow near iteration 320 and a penalty of about 2e-6, and then
diverged:

.. code-block:: text

      320 |   0.2596 |  2.425765e+06 |   -0.66% |  1.64e-06 |
      330 |   0.2374 |  2.474654e+06 |   +2.02% |  2.39e-06 |
      340 |   0.3676 |  2.672693e+06 |   +8.00% |  3.41e-06 |
      350 |   0.7481 |  3.908264e+06 |  +46.23% |  4.61e-06 |

======================================================== ================== ==============
setting                                                  lowest overflow    then
======================================================== ================== ==============
as committed (density 0.6, padding 1)                    0.237 at 330       0.84 at 400
band blockage removed (the band still has no rows)       0.237 at 330       0.84 at 400
``-disable_pin_density_adjust``                          0.234 at 320       0.88 at 500
no padding                                               0.232 at 320       0.85 at 470
density 0.45 (fewer filler cells)                        0.265 at 340       0.65 at 360
density 0.50                                             0.265 at 330       0.85 at 380
======================================================== ================== ==============

The blockage changes nothing, because the placer already fills the row-less
band with dummy cells (the fixed area is the same with and without it). At
an overflow of 0.265 the density map shows the cells in the two strips, a few
hundred um2 left in the band, and the end columns almost empty. Averaged along
x the strips hold only 0.40 of their area in cells (0.46 with padding), below
the target, so the overflow lies in clumps at the scale of the bins (0.98 x
0.55 um), which the strips cannot spread along their length. Lines of cells
also sit on the tiles' edges under their pins, inside the halo. Neither the
pin density, the padding nor the filler area moves the point of divergence,
which follows the penalty (about 2e-6 to 3e-6) in every run. The cause is
not found yet. The next tries are a finer bin grid in y aligned to the rows,
the tiles' y halo, and placing the spine cells by region (upper and lower
strip) before global placement.

Placed top
----------

To see the rest of the stage, the committed ``place.tcl`` was run once more
from a scratch copy in which ``check_setup`` only reports (run 10). It is not
the committed stage, which stops as above. With the static nets off their
pins, ``repair_design`` finished in a few minutes:

.. code-block:: text

   [INFO RSZ-0034] Found 5816 slew violations.
   [INFO RSZ-0036] Found 705 capacitance violations.
   [INFO RSZ-0037] Found 4427 long wires.
   [INFO RSZ-0038] Inserted 27342 buffers in 5922 nets.
   tiles: 16 placed legally
   Design area 200891 um^2 71% utilization.

================================= ===============
figure                            run 10
================================= ===============
cells (without tiles and taps)    78,482
cell area (um2)                   13,518.4
utilization, tiles included       71%
WNS at SS (ps)                    -1,953.6
TNS (ps)                          -1,832,792
================================= ===============

The worst paths start at ``u_tri_arbiter.g_row[0].u_pick.pointer[0]_reg`` and
end at ``u_tri_arbiter.g_row[0].data_q[46:40]_reg``: the round-robin pick of
one candidate among the sixteen tiles and its data multiplexer, in one cycle,
over wires that cross the die. The path holds about 50 cells, most of them
repeaters of the long wires, and arrives at 2,993 ps against 1,078 ps. We
suggest registering each tile's candidate in the spine strip next to the
tile, arbitrating within each group of four tiles there, and making only the
choice among the four groups in the west column, each step in its own cycle.
The other paths of the top were not examined yet.

Not done: timing-driven global placement at the top since the static nets
were taken off, placement of the top with the unconstrained endpoints
resolved, and any check of the spine's congestion (no global route yet). The
picture ``rtu_top_placed.png`` came from this run until run 49 (below).

Pipelined RTL, placed
---------------------

The pipelined RTL (63,269 cells after synthesis) was placed against views of
the placed tile with its chains (runs 18 to 24). ``check_setup`` is now clean:
the tile's views have arcs to ``scan_out``, and the constant candidate bits are
gone.

Run 18, the committed stage with global placement stopped at an overflow of
0.35, failed in detailed placement on a single inverter
(``DPL-0036``, ``_060047_``), which sat 18 um inside a tile's outline. Run 19
took its database after ``repair_design`` in a scratch session, moved the
22,540 cells that lay off every row (most of them repeaters that
``repair_design`` put on wires across the routing band) onto the nearest row,
and legalized. WNS at SS was -1,610 ps in the core clock group. The worst
path holds three long hops in one cycle:

.. code-block:: text

   stage_hit_valid_reg/QN        74.2
   6 x BUFx12f/BUFx16f         ~565      wire12471 ... wire12466
   OR3x1, OR4x1                ~200
   6 x BUFx16f                 ~565      wire173 ... wire169
   6 x BUFx16f                 ~610      wire92 ... wire87
   AND4x1, 6 x BUFx6f           ~330
   ray_in_ready_reg/D          2,665.6   required 1,055.4

The registers and gates of the dispatcher (``rtu_ray_control``) were spread
along the spine, pulled towards the tiles that their outputs feed, so paths
that the RTL keeps inside the west column cross the die several times.

Timing-driven global placement (run 20) had been left out since the static
nets stalled ``repair_design``. Those nets are now off their pins during
placement, and the pins carry their ports' case analysis
(``set_case_analysis 0`` on each held pin), so that the timing-driven passes
see the functional paths and not the reset synchronizers' test bypass. With
that, WNS was -846.5 ps and TNS -775,253 ps, and detailed placement placed
every cell (average displacement 3.0 um, largest 99.9 um). This is the
committed setting.

================================ ============ ============
figure                           run 19       run 20
================================ ============ ============
placement                        wirelength   timing driven
repair buffers                   21,610       17,506 + 8,292
cells (without tiles and taps)   84,863       86,623
WNS at SS, core clock (ps)       -1,610.3     -846.5
================================ ============ ============

The violations of run 20, counted by endpoint:

=============================== ========= ==========
endpoints                       violating worst (ps)
=============================== ========= ==========
``u_ray_control``               924       -846.5
``u_tri_arbiter``               299       -716.9
``u_node_arbiter_0``            445       -712.1
tile input pins (``u_tile_*``)  649       -526.5
install bus registers           189       -535.7
=============================== ========= ==========

The worst path is the kill stage's ray-ID compare against the slot table
(XNOR, two AND4, two OR5) feeding the dispatcher's ``held_valid``, with
repeaters between each step: the logic alone takes about 700 ps at SS.

Run 24 was the committed stage through ``make``, with the same figures as
run 20. Run 25 differs from it only in the top's own scan pins, which moved
next to the registers where their chains end (chain 64 then ended 2.3 um
from its pin, chain 65 20.1 um): WNS went to -1,112.7 ps and TNS to
-850,516 ps. A change at a few pins moving the result by 266 ps shows that
nothing holds the dispatcher's cells together; the placement of run 25 is
the one the clock tree was tried on.

Run 30 is the committed stage again, with ``scan_out[65]`` alone at the
north end of the west edge: WNS -1,166.1 ps, TNS -669,228 ps, 85,870 cells of
13,692.5 um2. Chain 64 ends 5.3 um and chain 65 10.8 um from their pins, and
``make check-targets`` passes all 32 of its checks on both levels.

West column fence
-----------------

Runs 21 to 23 tried to hold the dispatcher in the west column. A region with
the dispatcher's, result queue's and AHB-Lite side's registers
(``odb::dbRegion`` of type INCLUSIVE) was ignored by the global placer, which
reads only groups of power-domain type. As an EXCLUSIVE region with a
power-domain group that also held the registers' combinational fan-in (21,940
instances, 2,973 um2), the placer diverged from the start, in the 19 um
column (overflow of the region 1.06 at iteration 1,560) and in a 35 um one
(1.13 at 1,150), while the same cells fill 30% of the wider region. The cause
is not known; the fence is not in the flow.

Registers fixed in the columns
------------------------------

Runs 33 to 36 and 38 are scratch runs of synthesis, floorplan, power grid and
placement in ``build/topxN`` with the committed stage scripts and the working
tree's settings and RTL. Their figures are those of the placement stage's own
report; where a run was read again with constraints committed later, the
table says so.

Run 30 showed where the time went: the dispatcher's, kill stage's and
triangle arbiter's registers and logic sat between x = 450 and 690 um, the
node arbiters of groups 0 and 1 beside their tiles, and the install and kill
bus left one register in the west column for all sixteen tiles. Its worst
path ran from the triangle check stage at x = 13 um to an OR5 at x = 660 um,
back to x = 67 um and on to ``held_valid`` at x = 546 um, 1,166 ps late.

Run 33 took the group copies of the install and kill registers and fixed
3,817 registers of the dispatcher, kill stage and triangle arbiter in the
west column (``flow/rtu_top/place_anchors.tcl``) before global placement.
WNS fell to -511.8 ps, set by the ``scan_in`` ports of the tiles at the east
end (``scan_in[29]`` into tile 7, 1,000 um from its pin). In functional mode
those ports reach only the first flop's scan input, so their setup check was
taken off in ``func.sdc``, with the hold check kept. Run 34 gave the columns
their rows at the band's height and fixed 3,420 registers of the node
arbiters in the east column by their ports. Read with the ``scan_in``
exception, its worst paths were the core reset (-446 ps, D22, merged for run
36), then the kill stage's ray ID read through the 64-way table mux (-278 ps)
and ``res_ready`` into the result queue and the reservation count (-223 ps),
both changed in the RTL for run 35.

Run 35 also fixed the result queue and the first view stage, and went back:
-569.8 ps, because logic between the fixed registers had moved out of the
column into the first 300 um of the strips. Cell area by region:

=================================== ========== ==========
region (run 35)                     flops um2  logic um2
=================================== ========== ==========
west column, x < 31 um              2,204.4    1,612.1
strips, x 31 to 150 um              86.0       1,396.3
strips, x 150 to 300 um             413.3      1,109.2
=================================== ========== ==========

The west column was at 44% of its rows against the placer's target density
of 0.6, so run 36 raised the target to 0.7, with the merged reset along the
spine. It gave -273.1 ps and -47,418 ps, with 304 endpoints below -56 ps:

.. code-block:: text

   -273 tri1_cand_ready -> u_tri_arbiter.credit_flight[3]_reg
   -224 u_ray_control.flight_slot[33]_reg -> u_ray_control.g_west[3].entry_ray_id[19]_reg
   -207 u_node_arbiter_3.spine_rst_n_reg -> u_ray_control.export_request[23]_reg
   -176 slot_epoch[61]_reg -> inst_data[100]_reg

The first two end on spine registers that the script leaves free because
their names do not tell the stage: the first credit register, which takes the
triangle grant from the west column, sat at x = 491 um, and the last message
stage, whose slot selects the ray ID read, at x = 300 um. Run 38 gives both
their own names (``credit_west``, ``arrival_*``) so that they are fixed in the
west column, and lets the later export request stages be flushed by the
first one's reset instead of taking a group's reset.

=== =========================================== ========= ========== ======== ========
run change                                      WNS (ps)  TNS (ps)   cells    area um2
=== =========================================== ========= ========== ======== ========
30  committed flow, nothing fixed               -1,166.1  -669,228   85,870   13,692.5
33  group copies, west registers fixed          -511.8    -238,121   90,975   14,185.8
34  column rows at band height, east fixed      -511.8    -129,596   88,349   13,638.6
35  RTL of a5d88ba, more registers fixed        -569.8    -327,037   91,264   14,282.3
36  density 0.7, reset along the spine          -273.1    -47,418    90,063   14,023.6
=== =========================================== ========= ========== ======== ========

Run 38 gave -188.9 ps and -20,345 ps, with 106 endpoints below -56 ps. Its
worst paths were ``ray_in_valid``, with its 555 ps outside delay, through
the reservation count into ``core_idle`` (-188.9 ps) and ``ray_in_ready``
(-121.3 ps), and the arrival ray ID read (-173.5 ps). Run 39 takes the RTL
that works out the ray input's registers for both outcomes and reads the ray
ID in two cycles. Those paths left the list, but the placement moved the
triangle check stage's slot-table read away from the kill queue, and the
run gave -268.1 ps and -51,014 ps:

.. code-block:: text

   -268 u_tri_arbiter.check_tile[0]_reg -> u_tri_arbiter.kill_count[2]_reg
   -229 u_tri_arbiter.check_tile[0]_reg -> result_ray_id[4]_reg
   -194 (128 endpoints) -> u_tri_arbiter.kill_queue_reg
   -123 (146 endpoints) -> inst_data_reg

Both halves of the west column take part in that path: the check stage's
registers sit in the lower half by the triangle pins and the slot table in
the upper half. The check reads the table, compares and decides the kill
queue's push in one cycle; reading the table a cycle ahead, with the kill
stage's frees of that cycle applied, is the next RTL change. The spread
between runs 38 and 39 on nearly the same RTL (80 ps) also shows how much of
the remaining miss the global placer decides.

=== =========================================== ========= ========== ======== ========
run change                                      WNS (ps)  TNS (ps)   cells    area um2
=== =========================================== ========= ========== ======== ========
38  west ends of the spine links fixed          -188.9    -20,345    90,405   14,142.9
39  ray input and ray ID read split (a1ccb6e)   -268.1    -51,014    90,090   14,172.0
=== =========================================== ========= ========== ======== ========

Run 33's figures include the ``scan_in`` paths; from run 35 on the
exception is in the constraints. Read again with it, run 34 gave -277.6 ps
and -41,049 ps without the reset paths, and run 35 -393.4 ps and
-167,957 ps.

Slot-table reads a cycle ahead
------------------------------

Runs 43 to 48 are scratch runs of the committed scripts on the RTL of their
branch, like runs 33 to 39. Each took the placed paths of the run before
into the RTL or the column order:

=== ====================================================== ========= ========== ======== ========
run change                                                 WNS (ps)  TNS (ps)   cells    area um2
=== ====================================================== ========= ========== ======== ========
43  check stage reads the slot table a cycle ahead         -308.1    -34,348    90,737   14,243.4
44  export and kill stage read ahead, group 3 spine stage  -122.7    -2,811     89,275   14,251.8
45  return FIFO entries checked on write, column order      -654.6    -1,658     89,230   14,050.4
46  held message cancelled by ray ID                       -161.5    -313       89,028   14,094.5
47  view stage copied for the arbiters                     -131.1    -3,870     89,425   14,182.4
48  setup repair before legalization                       -131.1    -882.9     89,426   14,182.5
49  repair after legalization, ``make top-place`` (below)  -0.0      -0.0       89,431   14,183.0
=== ====================================================== ========= ========== ======== ========

Run 43 took the check stage's slot-table read out of the kill queue's cycle:
the entry's slot is read with the return FIFO's read ahead and a free of the
slot at the edge between is applied by its ray ID (kill) or its index
(completion). The kill queue paths left the list, and the export's read of
the reserved slot took the lead (-308 ps, ``donate_index`` through a 64-way
read into ``ray_in_ready`` and 157 ``inst_data`` registers). Run 44 read
that slot a cycle ahead too, and the kill stage's slot of a held message,
made the return FIFO's heads one-hot, and gave group 3's arbiter a spine
register. Without it the tiles' view stage of group 3 was the arbiter's own
grant-cycle register, fixed in the east column, and the view crossed the die
in one cycle (-224 ps on ``u_node_arbiter_3.group_killed``). The register
names of the view's west copy were also made distinct, since Yosys had named
them after the tiles' stage and the anchor script had missed them.

Run 44 left 24 endpoints below -56 ps. The worst were the group copies of
the triangle returns, which Yosys had merged into one chain for all sixteen
tiles (-123 ps into ``u_tile_7``), and the read-ahead itself, a 32-way head
read and a 64-way table read in one cycle (-119 ps). Run 45 marks each
return FIFO entry stale when it is written for a slot that is no longer
current, and cancels it in place on a completion of its slot as it already
did on a kill, so the check stage reads the entry alone. The copies are
kept apart in synthesis, and the anchor script now fills the west column
from the middle by function (slot table and kill stage first, then the
check stage and arrival queues, the result queue and termination mask at
the ends) instead of by name. In run 44 the table had sat about 150 um from
its readers. Run 45 then missed by -654.6 ps on one path: the held
message's cancel read two 64-bit kill vectors through a mux that ABC had
built as a chain of nine gates, laid out along the column. Run 46 cancels the
held message by its ray ID instead, which left a single endpoint below
-56 ps:

.. code-block:: text

   -162 u_node_arbiter_2.slot_epoch[11]_reg -> u_ray_control.g_queue[5].cancelled_1_reg
    -31 tri0_cand_ready -> u_tri_arbiter.g_port[1].push_killed_reg
    -22 u_ray_control.table_state[51]_reg -> ray_in_ready_reg

The start register is a tile's view stage (named after the arbiter's input
by Yosys). It serves both the tile's queues beside the tile and the node
arbiter in the east column, and the placer had left it between the two.
Run 47 gives the arbiters a copy of their own. That path left, and the run
gave -131.1 ps with 20 endpoints below -56 ps. Its worst paths are weak
drivers on long nets rather than logic depth:

.. code-block:: text

   -131 u_ray_control.choice_index[2]_reg -> u_ray_control.table_state[104]_reg
         INVx1 with 10 loads (247 ps), BUFx2 with 25 loads (177 ps)
    -79 tri0_cand_ready -> tri1_cand_data[44]_reg
         BUFx2 with 18 loads (159 ps) after 500 ps outside the block

The placement stage ran ``repair_design`` only, which fixes slew and
capacitance but not timing. Run 48 adds ``repair_timing -setup`` before
legalization, at the top only (``place_repair_setup`` in its settings).
It took the total from -3,870 to -883 ps but left the worst endpoint at
-131.1 ps, on the same path. A repair on run 48's legalized database in a
scratch session (``repair_timing -setup`` after ``estimate_parasitics
-placement``, then ``detailed_placement``) gave -5.4 ps and -12.2 ps. The
stage now runs its setup repair after the first legalization and legalizes
again (commit 93ff5da); run 49 is that stage run by ``make top-place``.

Run 49 rebuilt the top from a clean build folder with ``make top-place
FLOW_THREADS=6`` on commit b6fec30, against the views of the tile placed in
the same build (run 50's placement, with run 14's figures). Synthesis gave
65,255 cells. The repair after legalization found 117 endpoints below zero,
with the same worst endpoint as run 47, and met them by resizing 56 cells,
43 of them to a faster Vt, and adding 8 buffers:

.. code-block:: text

   [INFO RSZ-0094] Found 117 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 | ... | -133.005 |   -39606.2 |    -4076.3 |    117
        205* |       2 |      53 |        8 | ... |  -19.753 |   -39113.7 |      -21.6 |    117
       final |       2 |      56 |        8 | ... |    0.178 |   -39112.0 |        0.0 |      0
   max displacement            3.6 u
   worst slack max -0.0
   worst slack min -9.4

The second legalization moved cells by 3.6 um at most, and the placed top
reads -0.0 ps of setup slack at SS (a few hundredths of a ps below zero),
within the -56 ps that the placement allows. Hold reads -9.4 ps with ideal
clocks, the 10 ps hold uncertainty, as in every placed run. The picture
``rtu_top_placed.png`` was of this run until run 58 (``top_route.rst``): the tiles grey, the spine's routing
band pale yellow, the cells blue-grey, and registers coloured by module
(triangle arbiter red, ray control green, spine pipeline blue, node
arbiters 0 to 3 orange, purple, teal and ochre, result queue pink), as
printed by ``flow/scripts/picture.py``.

Run 54: chain-end registers
---------------------------

The clock-tree stage of run 52 left -604.9 ps at the ``scan_out`` ports,
whose paths ran from a tile's last chain flop across up to 1,000 um of
spine to the west edge. Each tile chain now ends in a register of the top
(``rtl/top/rtu_scan_end.sv``, 64 flops, which synthesis names after their
ports, such as ``scan_out[5]_reg``). ``place_anchors.tcl`` fixes each in the
west column in the rows nearest its ``scan_out`` pin, and
``scan_chains.tcl`` recognizes a register whose ``D`` comes from a block's
``scan_out`` pin through repeaters, gives its ``SI`` the same net and keeps
it out of the top's own chains. The first try stopped on that count (see
``flow_checks.rst``); run 54 is ``make top-place FLOW_THREADS=6`` after the
fix, on the RTL with the new module and run 50's placed tile.

================================= ============== ==============
figure                            run 49         run 54
================================= ============== ==============
cells after synthesis             65,255         65,126
setup WNS at SS, placed (ps)      -0.0           +7.0
TNS (ps)                          -0.0           0.0
hold, ideal clocks (ps)           -9.4           -9.2
cells, cell area after placement  89,431,        89,554,
                                  14,183.0 um2   14,182.1 um2
chains holding all 16,568 flops   66             66
================================= ============== ==============

``make check-targets`` (top) passes: every tile chain reaches its
``scan_out`` port through one chain-end register, and all 66 chains end
within 20 um of their pins. ``make check-scan-placed SCAN_PLACED_LEVELS="rtu_tile
rtu_top"`` traced 66 chains holding all 135,256 scan flops and shifted a
random stream through each; a tile chain is now one flop longer than in
the tile (chain 0: 1,855 flops, against 1,854 in the tile).

.. code-block:: text

   66 chains from scan_in ports, 135256 of 135256 scan flops on them
   chain 0: 1855 flops, not inverting
   chain 64: 16463 flops, inverting
   SCAN SHIFT PASS (rtu_top): 66 chains

Clock tree, first try
---------------------

Run 28 took the placement of run 25 through the clock-tree stage in a
scratch copy, with the stage's timing repair left out (the top misses setup
by about a period, so repair would not finish), and then into global route.
The tree builder was given the whole core clock as the stock flow does. It
put the sixteen tiles' clock pins and the 428 clock gates on one tree of
444 sinks and the 4,958 ungated flops on another:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 444 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4958 sinks.

================================== =============== ===============
core clock at the flops            slow corner     fast corner
================================== =============== ===============
insertion delay, min to max (ps)   3,756.7-5,427.3 2,018.9-3,642.9
spread (ps)                        1,670.6         1,624.0
worst clock slew at a flop (ps)    11,162.2
================================== =============== ===============

The fabric clock's 41 flops got 71.9 ps of insertion with 0.9 ps of spread.
The core clock's tree is not usable: each clock gate starts a tree of its own
below a tree that already crosses the die, and the worst slew points to a
branch that was left unbuffered (not traced yet). The top needs the trunk
that the plan describes, along the spine with a tap for each tile and each
group of spine registers, built as its own stage, and the clock gates placed
next to the registers they drive. Setup after this tree read -1,854.9 ps
at SS and hold -1,650.9 ps at FF, figures that say more about the tree than
about the logic.

Global route, first try
-----------------------

Run 29 routed the clock tree of run 28 globally on M2 to M7, with a quarter
of each layer's tracks held back, three congestion iterations and congestion
allowed, to get the spine's congestion map. After two hours (00:33 to 02:40)
the router was still in its overflow loop: it had started its extra
iterations 44 times and taken the non-default rule off 136 clock nets one
after another,

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ray_control.bus_clk
   [INFO GRT-0102] Start extra iteration 1/3
   [INFO GRT-0102] Start extra iteration 2/3

and it was stopped by hand. So the top has no congestion map and no overflow
figure yet. The tree of run 28 has 5,956 clock nets (most of them below the
428 clock gates), each with the tree's doubled-width rule, and the router
spent its loop taking those rules off. The cause of the overflow itself was
not found in this run.

Scan shift
----------

The placed top of run 25 was written out with the placed tile's netlist and
simulated by ``tools/scan_shift/run.sh``: 66 chains traced from their
``scan_in`` ports, holding all 133,548 scan flops (sixteen tiles of 7,418 and
the top's 14,860), and every chain shifted a random stream through with its
traced length and polarity:

.. code-block:: text

   66 chains from scan_in ports, 133548 of 133548 scan flops on them
   chain 64: 14819 flops, inverting
   chain 65: 41 flops, inverting
   SCAN SHIFT PASS (rtu_top): 66 chains
