Tile clock tree and routing
===========================

These runs take the tile from its placement to the detailed route with the
back-end stages of ``mk/backend.mk`` (see ``flow/README.rst``). Every session
from the clock tree on loads SS and FF together, so setup is repaired at SS
and hold at FF in the same pass. The placement under them is run 17's, which
the stamps rebuilt twice from synthesis on the way (settings of the tile
changed in the working tree), each time with the same figures (WNS -24.2 ps,
TNS -32.2 ps, 51,188 cells).

Run 26: trial in a scratch folder
---------------------------------

Run 26 ran ``cts.tcl`` and ``global_route.tcl`` by hand on run 17's
``4_place.odb``, five threads, before the stages had port buffers. With
``BUFx12`` and the clock wires estimated as M5, the insertion delay at the
flip-flops was 282 ps on average at SS (late) and 142 ps at FF (early), with
a spread of 40 ps and 23 ps, and the worst clock slew at a flip-flop was
34 ps at SS. ``repair_design`` built the
``scan_en`` tree from 574 buffers once the case analysis was lifted. With
it in place, the tool reported no slew or load violation on the net, which
had a slew of 55.8 ns unbuffered.

Hold repair at FF with the 8 ps margin needed 4,787 ``BUFx2`` (4.4% of the
cell area, limit 8%). Their endpoints include the scan links from ``QN`` to
the next ``SI``, whose hold check stays on in the functional mode.

The first global route stopped on our own check:

.. code-block:: text

   Error: global_route.tcl, 28 global route: no total overflow in the router's report

``global_route`` prints its congestion table only with ``-verbose``, which the
stage now passes. The second run routed with no overflow. A single round of
repair on its parasitics took setup to 0 and hold to +8 ps, but detailed
placement and the incremental route after it left:

.. code-block:: text

   SS_setup_wns_ps -11.5
   SS_setup_tns_ps -193.5
   FF_hold_wns_ps -7.3
   FF_hold_tns_ps -51.3

The stage now repairs twice, each round followed by legalization and the
incremental route. That session then stopped on a script that was edited
while it ran, so its database was not kept.

Port buffers
------------

Sign-off wants a buffer or pad at each port that switches. After the first
clock tree, 318 of the tile's ports with a load met a flip-flop or a gate
directly. The clock tree stage now starts with ``buffer_ports``, with the
case analysis of ``scan_en`` lifted so that it gets one too. The unread
inputs (``test_mode`` and the reserved ``nrsp_data`` bits) get none, because
they have no load. Behind the new ``scan_en`` port buffer, ``repair_design``
built the tree from 135 buffers instead of 574.

Run 27: ``make tile-gds``
-------------------------

Run 27 ran the stages by ``make``, five threads up to the global route and
eight for the detailed route. The stage times were 350 s for the clock tree
and 1,089 s for the global route, about 4 minutes of it pin access.

.. code-block:: text

   [INFO RSZ-0027] Inserted 412 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 255 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0038] Inserted 135 buffers in 1 nets.
   [INFO RSZ-0046] Found 3842 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4468 hold buffers.

The global route has no overflow. M2 and M3 carry most of the wire, with a
quarter of each layer held back:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              337407        174686           51.77%             0 /  0 /  0
   M3              414861        188381           45.41%             0 /  0 /  0
   M4              318206         59594           18.73%             0 /  0 /  0
   M5              306284         28506            9.31%             0 /  0 /  0
   M6              194920          6388            3.28%             0 /  0 /  0

The two repair rounds inserted 64 and 11 buffers for setup and 117 and 44
for hold, and both incremental routes ended with no overflow.

============================================ ============= ============= =============
figure                                       run 17, place run 27, tree  run 27, route
============================================ ============= ============= =============
setup WNS at SS (ps)                         -24.2         +2.1          +0.1
setup TNS at SS (ps)                         -32.2         0.0           0.0
hold WNS at FF (ps)                          --            +6.3          +8.0
insertion at SS, mean (ps)                   --            279.9         292.3
insertion spread at SS (ps)                  --            42.2          44.2
worst clock slew at a flip-flop, SS (ps)     --            33.1          45.1
cells (no taps or fill)                      51,188        58,012        58,253
cell area (um2)                              7,174.1       7,877.2       7,905.0
hold buffers                                 --            4,468         4,629
hold buffer area (um2, share)                --            325.7 (4.1%)  337.5 (4.3%)
global route overflow                        --            --            0
============================================ ============= ============= =============

Setup after placement is with ideal clocks and estimated wires, after the
tree with the propagated clock and estimated wires, and after the global
route with its parasitics. The hold figure of run 17 was not taken at FF.

Detailed route
--------------

The detailed route of run 27 started from many markers, nearly all on M2.
The first three passes each took about half an hour on eight threads of a
shared machine, and the later ones, which only rework the markers, took
minutes:

============== ========== =====================
pass           markers    time
============== ========== =====================
0              20,952     28 min
1              2,911      38 min
2              2,121      32 min
3              69         17 min
4              19         3 min
5              12         1 min
============== ========== =====================

After pass 2 the largest groups were end-of-line keep-out (744 on M2),
spacing (308 on M3) and shorts (128 on M2). M4 to M6 carry under a fifth of
their tracks, so a larger share held back on M2 in the global route is the
trial to shorten this stage.

The stage then stopped at its time limit during pass 6:

.. code-block:: text

   stopped after 7200 s
   FAILED: env LEVEL_DIR=flow/rtu_tile ... openroad -no_init -exit flow/scripts/route.tcl

The route's limit is now five hours. The stage was started again from the
same global route and stopped by hand a few minutes later, because it could
not finish within the working session; the routed tile is the next run.

Routed tile
-----------

Runs 31 and 32 took the placement of run 14 again (the same -24.2 ps and
51,188 cells, rebuilt from the committed flow) through the back end with
more of M2 and M3 held back in the global route, as run 27 suggested. Run 31
held back 0.45 of M2 and 0.35 of M3 (0.2 above) and the global route ended
with an overflow of 7, which the stage refuses:

.. code-block:: text

   M2              241276        135344           56.10%             1 /  0 /  1
   M3              345919        179162           51.79%             0 /  1 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

Run 32 held back 0.4 and 0.3 and routed globally with no overflow, before
and after both repair rounds. After the global route, setup at SS was 0.0 ps
and hold at FF +7.9 ps, with 58,303 cells of 7,908.9 um2 and hold buffers at
4.31% of the cell area. M4 and M5 took more of the wiring than in run 27 (29%
and 14% of their tracks at the first pass, against 19% and 9%).

The detailed route converged to no marker in its seventh pass, after
2 h 10 min on eight threads:

============== ========== =====================
pass           markers    time
============== ========== =====================
0              19,059     29 min
1              2,627      37 min
2              2,138      34 min
3              138        21 min
4              37         5 min
5              10         3 min
6              0          1 min
============== ========== =====================

So the larger share held back on M2 cut the first pass's markers by only 9%
and did not shorten the stage; the later passes converged where run 27's
were stopped. The route has 278,156 um of wire (M2 80,653, M3 111,424, M4
57,752, M5 21,704, M6 6,621) and 622,487 vias, and ``check_antennas`` found
no net. The finishing stage first stopped at the fill:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

The filler placer wants fillers of each threshold voltage that stands in a
row, and the settings named only the LVT ones, so ``final.tcl`` now takes
every filler of the settings in all three libraries.

After the fill, run 32's finished tile read +27.2 ps of setup at SS and
-5.5 ps of hold at FF on its extracted parasitics (TNS -14.8 ps, five paths
from ``nrsp_data`` ports into node-buffer entries), with 4.31% of the cell
area in hold buffers. The clock reached the flops in 244.1 to 301.2 ps at SS
(57.1 ps of spread) and 120.3 to 158.6 ps at FF, with a worst clock slew of
36.6 ps. The GDS was streamed and the routed views written at SS, TT and FF.

Hold repair on the routed database
----------------------------------

A scripted repair was tried in a scratch folder: extraction, ``repair_timing
-hold`` with the 8 ps margin on the extracted parasitics, legalization,
removal of the wires of every net whose pins changed or whose cells moved,
an incremental global route and a detailed route. The repair found 166
endpoints under the margin and put in 50 hold buffers; legalizing them moved
1,424 cells, so 2,474 nets had to be routed again. The incremental global
route then sat in its congestion iterations, taking non-default rules off
clock nets one after another, for over 30 minutes, and was stopped. The
script is not in the flow.

First whole sign-off run
------------------------

``signoff run signoff/rtu_tile.toml`` on run 32 passed lock, design,
placement, size, grid, LVS, crossings, electrical, parasitics, corners,
routing, equivalence, the constraint checks, clocks, bench, power, coverage,
IR, RTL and gate-level simulation. It failed three items:

- ``slack``: hold at FF, in both modes, -2.6 ps on one endpoint
  (``nrsp_data[6]`` to ``u_node_buffer.entry_origin[102]_reg``), the worst
  of the five that the flow's own extraction showed;
- ``drc``: 50 of V1.S.3 (corner-to-corner spacing of two V1 cuts), which a
  stock block has none of. They stand in columns 5.4 um apart, at the pitch of
  the M5 and M6 straps, so they are the router's V1 cuts beside the power
  grid's via stacks;
- ``structure``: an allowed constant output, ``nreq_slot[2]``, that was no
  longer found, since its register is a scan flop on a chain. The allowance
  has been narrowed.

Not done yet
------------

The hold miss and the V1 spacing are not repaired; both stand in
``signoff/pending``. The routed views have not yet been read by the top,
which still places against the placed tile's views. The project's own
checks on the finished tile (scan shift of the final netlist, the final
targets check, flat timing under the top) have not run. Hold in the scan
shift mode is not timed by the flow, because a clock gate whose ``SE`` is
held at 1 passes no edge in OpenSTA. Sign-off times it.

Input hold and V1 spacing (runs 40 to 42)
-----------------------------------------

Run 32's hold miss sat on the ``nrsp_data`` inputs, whose hold has no
launching clock to share the growth of the tree's insertion delay in
routing. Read again on run 32's extraction at FF, 150 endpoints were below
8 ps, 51 of them data inputs from ports and 99 scan inputs, and the worst
was ``nrsp_data[6]`` at -4.0 ps. Run 40 raised the hold margin to 15 ps on
every path. The repair then found 6,221 endpoints under the margin and put
in 7,912 hold buffers, and detailed placement could not legalize them:

.. code-block:: text

   [INFO RSZ-0046] Found 6221 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7912 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

Run 41 keeps 8 ps on every path and runs a second hold pass on the input
ports alone, with a margin of 20 ps, while paths from registers are set
false for hold (``flow/scripts/repair_hold.tcl``). After the tree that pass
found 762 endpoints and added 451 buffers; hold buffers came to 4.53% of
the cell area. The first global route then kept an overflow of 5 in five
gcells beside the ``nrsp_data`` pins, on M2, M5 and M6. Run 42 holds back
less of M4 to M6 (0.15, 0.1 and 0.1 in place of 0.2), which carried 27%,
13% and 5% of their tracks. Its global route had no overflow before or
after repair, with setup at 0.0 ps at SS, hold at +5.8 ps at FF (the
margin pass leaves a few endpoints short of it) and 4.74% of the cell area
in hold buffers.

The V1.S.3 spacings of run 32 were each a signal V1 on the M2 track next
to a rail, 3 nm to the side of and 27 nm above the outer cut of a supply
via stack. pdngen ends those V1 arrays with 2 nm of M2 past the outer cut,
so the deck counts them as cuts without an end-cap and asks 30 nm corner
to corner, while the technology LEF gives the router only its 18 nm V1
spacing. The detailed route now puts a V1 blockage 30 nm wider on every
side around each of the 7,986 supply V1 arrays of the tile while it runs,
and removes them before the database is written.

Run 42's detailed route was cut off in its third iteration, when the
machine it ran on was restarted: 23,179 violations after the first
iteration and 5,233 at the last count before the restart. Its database was lost with the build
folder, and the back end was run again from synthesis as run 50.

Run 50: the same back end from a clean build
--------------------------------------------

Run 50 is ``make tile-gds tile-views-routed FLOW_THREADS=8`` from an empty
build folder on commit b6fec30, the flow of run 42. Its synthesis (51,347
cells), placement (-24.2 ps, -32.2 ps, 7,174.1 um2) and global route
(58,790 cells, 7,944.4 um2, no overflow, setup 0.0 ps at SS, hold +5.8 ps
at FF, 4.74% of the cell area in hold buffers) came out the same as in runs
14 and 42, to the last figure.

Its detailed route, with the V1 keep-outs, took 3 h 44 min on eight
threads (21 h 36 min of CPU time), on a machine shared with the top's
scratch runs and a CI rehearsal. The violations after each iteration were
23,179, 5,456, 5,233, 665, 330, 240, 86, 61, 23, 14, 6, 6, 1, 1 and 0:

.. code-block:: text

   detailed route: 7986 V1 keep-outs beside the supply via stacks
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:36:29, elapsed time = 03:43:31, memory = 12860.30 (MB), peak = 15261.16 (MB)
   drc_markers 0
   antenna_nets 0

After fill and extraction (``6_final``) the flow's own reports read:

================================= ============ ============
figure                            run 32       run 50
================================= ============ ============
setup WNS at SS                   +27.2 ps     +24.4 ps
hold WNS at FF                    -5.5 ps      -0.2 ps
hold endpoints below zero at FF   5            1
hold buffers, share of cell area  4.31%        4.74%
cell area (um2)                   7,908.9      7,944.4
clock at the flops, SS            244.1-301.2  246.6-308.8 ps
clock at the flops, FF            120.3-158.6  122.2-164.0 ps
worst clock slew at a flop        36.6 ps      37.6 ps
slew over the limit               none         32 pins of one net
================================= ============ ============

The input ports' hold, which failed in run 32, now holds: the one miss left
is a scan path between two registers, ``u_box_test.tag[0][72]_reg/QN`` to
``u_node_buffer.entry_origin[101]_reg/SI``, through the two hold buffers
that the repair gave it, and it misses by 0.2 ps. Register paths keep the
8 ps margin at global route, and this one lost it in routing. The slew
misses are the 32 loads of ``net5469``, which a ``BUFx2`` from the
placement's repair (``place5469``) drives with 33 loads. Global route's
report had no slew violator; after detailed routing and extraction the
loads see up to 349.7 ps against the 320 ps limit. Neither has a repair on
the routed database yet; both stand in ``signoff/pending``. The routed
picture ``rtu_tile_routed.png`` is of this run.

``signoff run signoff/rtu_tile.toml --record`` on run 50 (44 min, six
jobs, beside other runs) passed 23 groups, among them LVS, equivalence,
gate-level simulation, crossings, routing, IR drop (0.82%, 5.7 mV with
ideal supplies at the M6 pins), power (12.5 mW) and the tile's mutant draw
(26 of 30, 16 of 20), and ended in SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
   OPEN  slack        28 of 30 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/V1.S.3: 15 of 'Min. corner-to-corner spacing between two V1 instances ...'
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row rtu_tile:record: remove the row
   SIGNOFF FAIL rtu_tile (not signed off): 23 passed; failed: electrical, record; open: drc, slack

Sign-off read the same hold miss as the flow (-0.175 ps, one endpoint of
14,899) and the same 32 slew misses. The V1 keep-outs took V1.S.3 from 50
to 15; the 15 left lie at the straps' 5.4 um pitch like the others, and
were not yet looked at one by one. The run wrote ``runs/signoff.csv``, so
the record's pending row was removed. The slew misses were added to
``signoff/pending`` while the run was going, after its electrical group had
read the list, which is why that group failed rather than stood open.
``signoff run signoff/rtu_tile.toml --only electrical,slack`` with the
rows in place read both groups OPEN.

Run 53: ECO on the routed tile
------------------------------

Run 53 added ``flow/scripts/eco.tcl`` as a stage between the detailed route
and the finishing stage (``6_eco.odb``, ``make tile-eco``). It works on
run 50's routed database and its own extraction, and changes no signal wire.
Three tries came before that design, all in a scratch folder:

- The recipe of a global route started and ended incrementally around
  ``repair_design`` and ``repair_timing -hold``, then a detailed route,
  inserted 2 hold buffers and resized the slew driver. The global router,
  in a fresh session, knew only the 100 nets that changed ("Routed nets:
  100", 0.3% of the tracks in use), and the detailed route that followed
  took up every net again over the old wires. Its first pass stood at
  740,065 markers at 30%, against 4,612 at the same point of run 50's own
  first pass, and was stopped.
- Without the global route, 66 cells were moved off the supply via arrays
  (see below) and the wires of their 308 nets destroyed. The first pass
  kept the other wires (625 markers at 30%), but stopped after 25 minutes:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_box_test.g_axis\[2\].s1_lower_order\[39\]_reg/SE does not have access point

  That flop was not moved; its ``SE`` pin shares a ``scan_en`` leaf net with
  a moved flop.
- One flop could not be moved at all: the legalizer put it back on its own
  place in six rounds of shifts of up to 0.32 um.

The stage therefore makes only changes that keep every signal wire:

- **V1.S.3.** The 15 markers of run 50 are the ``SE`` pin's V1 of an
  ``SDFHx1`` on the M2 track next to a rail, 3 nm beyond the end cut of a
  supply V1 array and 27 nm above it (27.2 nm corner to corner, against
  30 nm). The stage finds every such corner in the placement (67; the deck
  marked 18 of them, with the same geometry) and takes the end cut facing
  the cell out of the array: the pdngen via of three cuts becomes one of two
  (``via1_2_120_18_1_3_36_36_2``), moved half a cut pitch, so that the next
  cut stands 47 nm from the cell's. The rail keeps two V1 cuts there, and
  the M2-to-M3 stack above it is unchanged.
- **Slew.** A driver over the limit takes the faster flavour of its cell
  (L, R and SL share outline and pins). ``place5469`` as ``BUFx2`` SL left
  its loads at 320.3 ps, so the loads of a net still over the limit take
  the slower flavour where setup allows, whose inputs are about 4% smaller.
- **Hold.** Each path under 6 ps at FF takes the slower flavour on its
  cells, from the launch flop on, while the path gains and no setup path
  falls below zero. Every path found was a scan path from one flop's ``QN``
  straight to the next flop's ``SI``, and the launch flop as RVT mended it.

================================= ============ ============
figure (flow's extraction)        run 50       run 53
================================= ============ ============
setup WNS at SS (ps)              +24.4        +12.1
hold WNS at FF (ps)               -0.2         +6.0
slew over the limit at SS         32 pins      none
cell corners too close to a
supply V1 array                   67           0
cells changed                     --           20 flops to RVT, 1 buffer
                                               to SLVT, 11 ``OR2x2`` to RVT
cells, cell area                  58,790,      58,790,
                                  7,944.4 um2  7,944.4 um2
================================= ============ ============

The 20 flops are scan flops, which the placement otherwise keeps LVT.

The stage's first version extracted in its own session before the swaps and
wrote the database after them. The sign-off run on that database failed
routing, DRC and LVS, and was stopped after its DRC group:

.. code-block:: text

   FAIL  routing      5 of 15 items passed
           fail rules/Corner_Spacing/M3: 6472 in .../routing/violations.txt
   FAIL  drc          2 of 8 items passed
           fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS
           fail rule/V1.M2.EN.2: 14951 of 'enclosure of V1 by M2 on one side : 5nm'
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Extraction had dropped the router's patches from the database in memory,
as the finishing stage already knew. The ECO now extracts in a session of
its own (``flow/scripts/extract.tcl``) and times on that SPEF, which still
holds since no wire changes. The sign-off run on the database it then
wrote passed every group (SIGNOFF PASS, 26 groups), and
``runs/signoff.csv`` was recorded from it.

Before the stage ran by ``make``, the tile's stages up to the detailed
route were found unchanged by the scripts edited since run 50: the
placement at 8 threads with the new ``scan_chains.tcl`` and the clock tree
and global route at 8 threads with the new ``cts.tcl`` gave byte-identical
``4_place.odb`` and ``6_global_route.odb``. ``route.tcl`` now takes the
supply V1 arrays for its keep-outs from ``flow/scripts/supply_vias.tcl``,
in the same order as before, and was not run again. The stamps were then
set current by hand, so that run 50's detailed route stands; a clean build
runs those stages again.

Run 80: the back end again from an empty build folder
-----------------------------------------------------

The build folder was lost with the machine, and run 80 is ``make tile-gds
tile-views-routed FLOW_THREADS=8`` from an empty folder on commit 2880795,
with the top's placement and diagnostic runs beside it. Placement, global
route, the ECO and finishing came out as in runs 50 and 53 to the last
figure: +12.1 ps of setup at SS, +6.0 ps of hold at FF, 58,790 cells,
7,944.4 um2 and 4.74% of the area in hold buffers. The detailed route went
through the same counts of violations as run 50 and ended clean in 2 h 32
min on a less loaded machine:

.. code-block:: text

   [INFO DRT-0267] cpu time = 14:47:49, elapsed time = 02:31:32, memory = 12705.80 (MB), peak = 15102.45 (MB)
   drc_markers 0
   antenna_nets 0

The stages from the detailed route on took 2 h 45 min.

Run 97 rebuilt the tile's global route by ``make`` after its database had
been removed by a broken rerun of the stage (see the top's record). Its
figures equal run 80's, and the later stages were kept. The whole sign-off
run on this build, ``signoff run signoff/rtu_tile.toml -j 6`` on the
working tree that became commit d88d3b5, passed in 40 min 42 s, and its record group matched the figures
that run 53 wrote into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 878 s
   PASS  drc          3 of 3 items passed, 2103 s
           note: the deck ran on 36 of the die's 130 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2428 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The bench of a0843f6 added box-test vectors and donation cases, which the
tile's sign-off bench shares, so the whole run was repeated on the same
build (``signoff run signoff/rtu_tile.toml -j 4`` on commit a124f70, beside
the top's placement, 61 min). It passed again, and the record group matched
``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1708 s
   PASS  coverage     3 of 3 items passed, 2688 s
   PASS  gatesim      24 of 24 items passed, 3398 s
   PASS  mutants      2 of 2 items passed, 3670 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its draw caught 27 of 30 mutants and 16 of 20 in control logic (26 and 16
before). Seven survived, each within the limits but each calling for a new
check or a reason:

===================================== ============================================================
survivor                              fault
===================================== ============================================================
4 (all)                               ``u_leaf_expander.cand_slot[2]`` stuck at 1 when ``send``
16 (all)                              ``u_regfile.ray_id[4]`` inverted on ``ray_id_read``
27 (all)                              ``!kills_pending`` stuck at 1 in ``u_kill_reclaim.start``
90 (control)                          ``u_kill_reclaim.kills_pending`` stuck at 0
97 (control)                          epoch compare stuck at 1 in ``u_node_buffer.back_fresh``
105 (control)                         ``nreq_depth != 0`` stuck at 1 in ``u_regfile.trail_write``
107 (control)                         ``trail_row_write[0]`` inverted in ``u_regfile.trail_next``
===================================== ============================================================

The verification plan (Mutants and coverage) gives each survivor's outcome
from a copy of the RTL with the fault switched on in one tile. ``boxes``
now catches 107, 4, 16 and 105 change nothing that the unit's outputs
show, and 27, 90 and 97 are open. The draw has not been repeated on that
bench.

Run 120: the tile from an empty folder again
--------------------------------------------

The build folder was lost with the machine once more. Run 120 is ``make
tile-gds tile-views-routed FLOW_THREADS=8`` from an empty folder on commit
910513b, beside the top's synthesis and placement (6 threads) and the
testbench work. Every stage came out as in runs 50, 53 and 80: placement at
-24.2 ps and -32.2 ps, the same violation counts in the detailed route down
to 0, and after the ECO +12.1 ps of setup at SS, +6.0 ps of hold at FF,
7,944.4 um2 of cells and 4.74% of it in hold buffers.

.. code-block:: text

   [INFO DRT-0267] cpu time = 15:35:29, elapsed time = 02:40:33, memory = 12069.86 (MB), peak = 15241.02 (MB)
   drc_markers 0
   antenna_nets 0

================================= ========
stage                             time (s)
================================= ========
synthesis                         166
floorplan and power grid          48
placement                         682
clock tree                        504
global route                      1,197
detailed route                    9,780
ECO                               206
fill, extraction and GDS          157
routed views, three corners       165
================================= ========

The tile's draw was run twice on this machine with ``signoff run
signoff/rtu_tile.toml --only lock,design,bench,coverage,mutants -j 4``. On
commit 910513b, whose bench catches survivor 107 in ``boxes``, it caught 27
of 30 and 17 of 20, with survivors 4, 16, 27, 90, 97 and 105. On commit
73e54c8, whose ``donation`` adds the case of a kill beside the second
install beat, it caught 28 of 30 and 18 of 20, so sign-off's own draw now
confirms 27 and 90 as caught. Survivors 4, 16, 97 and 105 remain (see the
verification plan, Mutants and coverage):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  mutants      2 of 2 items passed, 537 s
   figures: bench_node_visits_per_cycle=1.961 bench_kill_reclaim_cycles_max=6 bench_cycles=4285 bench_kill_reclaim_cycles_max_hit_stream=9

The tile's bench figure of 4,285 cycles lies 0.4% under the 4,301 that
``runs/signoff.csv`` holds, inside the record check's 2%. The whole tile
sign-off on run 120 comes with ``make signoff``.

Runs 122 and 123: the tile on the RTL of c3e181a
------------------------------------------------

Commit c3e181a changes the short stack, the leaf queue and the node buffer
(a dead flag on each queued entry), so the tile was built again with ``make
tile-gds tile-views-routed FLOW_THREADS=10`` beside the top's synthesis and
placement (4 threads) and the testbench work. Synthesis gave 6,668.7 um2
and placement -12.7 ps.

Run 122 stopped twice. First the legalization after the clock tree's hold
repair, which put in 4,286 and then 462 buffers, left six cells without a
site, all in the south-east corner where the ``nrsp_data`` pins end:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [INFO DPL-0035]  u_box_test.tag\[0\]\[14\]_reg
   [INFO DPL-0035]  hold10899
   [ERROR DPL-0036] Detailed placement failed.

A scratch legalization of the same database, saved before it, placed every
cell with at most 34.6 um of displacement, so the tile's legalization window
went from the default 27 um to 50 um, as at the top (6bedae3). The clock
tree stage then passed at +2.2 ps setup at SS and +3.3 ps hold at FF. The
global route then kept an overflow in the same corner through its 50 extra
iterations, 100 gcell edges after 5 and 87 after 50, all at x 101 to 119 um
and y 0 to 14 um:

.. code-block:: text

   Total          1613907        497224           30.81%             6 /  4 / 96
   [ERROR GRT-0116] Global routing finished with congestion.

Global placement filled that corner like the rest of the tile (0.53 of its
area), and the port buffers and hold buffers then took it to 0.80. Run 123
adds a partial blockage over x 98 um to the core's east edge and y up to
16 um with a maximum density of 70% (``flow/rtu_tile/place_corner.tcl``,
f2d5597). A scratch global placement with 50% there gave 0.27 in the
corner, so the placer honours it, while a scratch legalization with the
blockage in place emptied the corner, so ``place.tcl`` removes partial
blockages once global placement is done.

============================== ============ ============
figure                         run 122      run 123
============================== ============ ============
placement, setup at SS         -12.7 ps     -12.6 ps
clock tree, setup at SS        +2.2 ps      +1.1 ps
clock tree, hold at FF         +3.3 ps      +6.1 ps
global route overflow          96           0
global route, setup at SS      --           0.0 ps
global route, hold at FF       --           +8.0 ps
hold buffers, share of area    --           4.38%
============================== ============ ============

Run 123's detailed route ended clean after its fifth optimization pass,
in 1 h 29 min on ten threads. The violations after each pass were 19,958,
4,400, 3,836, 135, 8 and 0:

.. code-block:: text

   [INFO DRT-0267] cpu time = 13:05:50, elapsed time = 01:26:32, memory = 12583.46 (MB), peak = 14994.40 (MB)
   drc_markers 0
   antenna_nets 0

It left setup at -4.8 ps at SS on two endpoints, the path from
``kill_reclaim``'s live flag of slot 3 through the donor pick to
``msg_data[129]``, and a box-test plane sum. The ECO stage only swapped
flavours for slew and hold, so it now also swaps cells of a failing setup
path to the faster flavour where the path gains and the worst hold path
over both corners stays above the 6 ps margin (0416f7a). The first version
read hold with ``sta::worst_slack -min``, which sees one corner, took a
scan flop to SLVT and left 2.7 ps of hold at FF. The committed one swaps a
BUFx2 and an INVx1:

.. code-block:: text

   eco: setup msg_data\[129\]_reg/D, place4905 now BUFx2_ASAP7_75t_SL, -4.8 to 5.8 ps
   eco: setup u_box_test.g_axis\[0\].s2_lower_sum\[1\]_reg/D, _61212_ now INVx1_ASAP7_75t_L, -2.5 to 4.8 ps
   eco: 0 slew, 15 hold and 2 setup swaps

============================== ============ ============
after the ECO                  run 120      run 123
============================== ============ ============
setup at SS                    +12.1 ps     +4.8 ps
hold at FF                     +6.0 ps      +6.1 ps
DRC markers, antenna nets      0, 0         0, 0
cells                          58,790       59,040
cell area                      7,944.4 um2  7,971.0 um2
hold buffers, share of area    4.74%        4.38%
detailed route                 2 h 41 min   1 h 29 min
============================== ============ ============

Stage times of run 123 (s): synthesis 233, floorplan 23, placement 474,
clock tree 363, global route 836, detailed route 5,349, ECO 166, fill,
extraction and GDS 153, routed views 167. The picture
``rtu_tile_routed.png`` is run 123's.

Sign-off of run 123
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rtu_tile.toml -j 4`` on run 123, beside the top's
clock tree on ten threads, took 56 minutes. Every group that applies
passes except the record: slack (+4.8 ps setup at SS, +6.1 ps hold at FF),
routing, DRC, LVS, equivalence (7,428 of 7,428 registers proved), gate-level
simulation, electrical, IR drop (0.68% on VDD, 0.80% on VSS), power
(12.46 mW in the workload at TT), crossings and the mutants (28 of 30 and
19 of 20). The record compares the run with ``runs/signoff.csv``, written
from run 53 on the RTL before c3e181a, and the wire length has moved by
more than its 2%:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 2.7472e+05, recorded as 2.9038e+05 (within 5.81e+03)
   SIGNOFF FAIL rtu_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The row stands in ``signoff/pending`` until a whole run with ``--record``
on this build writes the file again. The tile's scan shift through its four
chains on the final netlist (``make check-scan SCAN_LEVELS=rtu_tile``) and
the four-state check of both levels' RTL (``make check-four-state``) pass.

``signoff run signoff/rtu_tile.toml --record -j 4`` on the same build
then wrote the tile's figures into ``runs/signoff.csv`` (61 minutes, beside
the top's global route). That run still failed its record, since the
pending row named a miss that was gone:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rtu_tile:record: remove the row

With the row removed (commit ae5e83c), a whole run without ``--record``
passes every group that applies, the record included, in 53 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3204 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures are those recorded: wire length 274,717 um, cell area
7,971.0 um2, setup +4.8 ps at SS, hold +6.1 ps at FF, 30,348 timed
endpoints and 12.46 mW. The mutant survivors are 4, 16 and 104, as in the
run on the bench of 1d69162.
