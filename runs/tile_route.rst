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

Not done yet
------------

Run 27 has no detailed route, so the DRC and antenna counts, the extracted
timing, the GDS, the routed views and sign-off are not in this record. Hold
in the scan shift mode is not timed by the flow, because a clock gate whose
``SE`` is held at 1 passes no edge in OpenSTA. Sign-off times it.
