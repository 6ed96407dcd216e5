Tile placement with the first RTL
=================================

These were the first runs of ``rtu_tile`` from its RTL draft (four ray slots)
with ``constraints/rtu_tile/func.sdc``, through ``tile-place``. The placement
stage ran timing-driven global placement, ``repair_design`` and detailed
placement at SS with 5% derates. ``repair_timing`` was left out, because a
first attempt with it was stopped after 12 minutes without finishing its first
pass (WNS -266 ps, 291 violating endpoints at its start).

Run A (run 4 in the table) used Yosys's default ABC script for delay. Its worst paths ran through the
box test's significand multiplier, from ``s5_near_factor`` to
``s6_near_product`` in ``u_box_test.g_axis[1]``. The Booth rows and the
carry-save tree are in the RTL, but the mapped netlist had a chain of about
fifteen ``MAJx2`` and ``OA`` cells in the final addition:

.. code-block:: text

   u_box_test.g_axis[1].s5_near_factor[1]_reg/QN (SDFHx2_ASAP7_75t_R)   109.6
   ... 6 XNOR levels, then MAJx2, OA21x2, OA211x2, OA31x2 in series ...
   u_box_test.g_axis[1].s6_near_product[18]_reg/D                       1312.6
   slack (VIOLATED)                                                     -263.4

Run B (run 5) maps with an ABC script of our own (``flow/scripts/abc_delay.script``),
which repeats SOP balancing (``&if -g``) and delay mapping three times and
then buffers and sizes. On the unplaced netlist the multiplier cone went from
-533 ps to -12 ps of slack. The cells rose by 17% and the area by 12%, and ABC
now uses all three Vt (16.8% LVT, 62.4% RVT, 20.7% SLVT of the cells, so
SLVT stays under 35%). Synthesis takes 200 s instead of 100 s.

=================================== ============ ============
figure                              run A        run B
=================================== ============ ============
cells after synthesis               43,416       50,672
cell area after synthesis (um2)     5,754.5      6,450.6
tile outline (um)                   112.9 x 93.4 118.4 x 98.8
WNS at SS after placement (ps)      -263.4       -87.6
TNS (ps)                            -21,370      -275.7
violating endpoints                 291          4
cells after placement               48,714       49,990
cell area after placement (um2)     6,692.8      6,930.9
utilization after placement         66%          62%
=================================== ============ ============

Run B misses the placement target (-56 ps) on four paths, all from the input
``nrsp_valid`` to ``u_leaf_expander.reserved[3:0]_reg``. The port carries an
outside delay of 555 ps, and 17 cells of logic follow it inside the tile
(from 585 ps at the pin to 1,137 ps at the register, against 1,049 ps
required). The constraints assume that every tile input goes straight into a
flip-flop. We suggest registering ``nrsp_valid`` (with the beat, slot and
epoch that go with it) at the tile's edge before the leaf expander's
reservation update, or computing the reservation from a registered copy. The
worst path inside the tile, in the box test
(``s5_far_factor[4]_reg`` to ``s6_far_product[18]_reg``), has +28.8 ps.

Three later runs used the same flow on newer RTL drafts (runs 7, 8 and 11
in the table). In run 7 the same four ``nrsp_valid`` paths were worst
(-145.8 ps) and a box-test path (``s2_lower_sum[3]_reg`` to
``s3_lower_distance_order[4]_reg`` in axis 0) missed by 29.8 ps. In run 8 (50,487 cells
after synthesis) the tile met the target: WNS +20.2 ps
and TNS 0, at 6,933.1 um2 and 62% utilization in a 118.4 x 98.8 um outline.
Its five worst paths all end in the multiplier stage of the box test,
``s5_near_factor[5]_reg`` to ``s6_near_product[18]_reg`` in axis 0 being the
worst.

=================================== ============ ============
figure                              run 7        run 8
=================================== ============ ============
cells after synthesis               50,332       50,487
WNS at SS after placement (ps)      -145.8       +20.2
TNS (ps)                            -618.1       0.0
cell area after placement (um2)     6,948.9      6,933.1
=================================== ============ ============

Run 11 took the pins of ``scan_en`` and ``test_mode`` off their nets during
global placement and repair (see ``top_place.rst``), on an RTL draft in which
the node-response inputs go into flops first (51,347 cells, 7,418 flops,
120.4 x 99.9 um). The ``nrsp_valid`` paths are gone, and WNS is -12.8 ps
(TNS -17.0 ps, two endpoints), within the -56 ps target. The two misses are
the multiplier stage again, ``s5_far_factor[9]_reg`` to
``s6_far_product[17:18]_reg`` in axis 2. Its placement stage took 621 s on
three threads, against 710 s on six in run 7.

Clocks are ideal at this stage, hold is only reported (-10.1 ps, the hold
uncertainty), and no clock tree, routing or sign-off run was made. The stage
took 647 s on three threads in run B, while three slot syntheses ran beside
it. Run 7, alone on six threads but on a machine busy with simulations, took
972 s from synthesis (223 s) through placement (710 s), which is over the
12 minutes planned for CI.
