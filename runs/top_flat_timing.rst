Flat timing of run 105
======================

``make check-flat-timing`` times the top's final netlist with the sixteen
tiles' final netlists linked under it, the top's SPEF on the top's nets and
the tile's SPEF under each ``u_tile_*`` instance. It runs four sessions: setup
at SS and hold at FF, in the func and shift modes. Every session must find
parasitics on every net that has a load, and it stops before timing when it
does not.

On run 105 all four sessions stopped with the same count:

.. code-block:: text

   FLAT TIMING FAIL: func SS: 11911 drivers without parasitics (listed in build/checks/flat/func_SS_unannotated.txt)

Drivers without parasitics
--------------------------

We looked up every driver of that listing in the netlists, together with the
nets that it drives. Each of the 11,911 drives a net with no load pin
anywhere in the hierarchy, or no net at all. The extraction wrote no
section for these nets, and no timed path goes through them.

============================================================== ======
driver                                                         count
============================================================== ======
dummy clock loads of the tree builder in the tiles (644 each)  10,304
dummy clock loads of the tree builder at the top               1,347
inverters on spine copy flops, open since synthesis            213
buffers on ``inst_slot_copy`` bits, open since synthesis       3
placement buffers (``place*``) left without a load             4
tie-low cells without a load                                   2
unused AHB-Lite inputs                                         38
total                                                          11,911
============================================================== ======

The inverters drive the ``live_q``, ``killed_q`` and ``epoch_q`` names of
spine pipeline copies that no logic reads. The unused inputs are ``hburst``,
``hprot``, ``htrans[0]`` and ``hwdata[31:2]``.

No driver with a load lacked parasitics. The escaped names of the spine
pipeline (``u_spine_pipe\.g_tile\[9\]\.g_copy\[0\]\.killed_q\[3\]``), the bus
bits and the nets inside the tiles all resolve. The earlier estimate of 749
trunk pins and of the ``place*`` and ``wire*`` buffers came from the second
half of the same listing, which holds the partly annotated drivers. That
half was not counted by the check.

Partly annotated drivers
------------------------

The listing's second half held 7,999 drivers whose parasitic networks missed
some of their loads:

================================================================ =====
driver                                                           count
================================================================ =====
tile outputs to the top (``u_tile_*/output*`` and others)         4,096
top drivers into the tiles (``place*``, ``wire*`` and others)     3,460
clock-trunk buffers (``clock_trunk_*/Y``)                         443
total                                                            7,999
================================================================ =====

OpenSTA joins a tile's networks to the top's at the tile pins when the tile's
SPEF is read after the top's. The check then read the top's SPEF a second
time, after the constraints, for the port loads. That read replaced every
joined network, so the nets of the 7,556 drivers across a tile edge kept
only the top's half. On such a net the driver saw the top's wire alone, and
the loads on the far side got no wire delay. A small two-level netlist shows this:

======================================== ============ ===================
SPEF reads                               driver load  wire delay to load
======================================== ============ ===================
flat SPEF of the same wires              30.5 fF      21.4 ps
top, then block                          30.5 fF      21.4 ps
top, block, then top again               10.0 fF      0.0
top, block, then block again             50.5 fF      38.7 ps
======================================== ============ ===================

The second read is not needed for the port loads. The constraints set
``set_load`` before their first timing query (``at_mean_arrival``), and the
small netlist gave the same output load with the loads set before or after
the SPEF, as long as no timing ran in between.

The 443 trunk drivers are the nets that share their names with trunk
buffers. The SPEF names their internal nodes ``*N:k``, and the reader takes
``clock_trunk_57960:58`` for pin ``58`` of the buffer ``clock_trunk_57960``.
It warned 17,293 times per read, and the check did not look at these
warnings:

.. code-block:: text

   Warning 1652: build/rtu_top/6_final.spef line 420572, pin clock_trunk_57960:58 not found.

The trunk names its nets ``clock_trunk_net_`` since run 113, so the next
clock tree removes the cause. Six of the 449 shared names have nets without
internal nodes (one resistor from driver to load) and kept their
parasitics.

Changes to the check
--------------------

``tools/flat_timing.tcl`` now reads each SPEF once, the top's first, and
checks the annotation before it reads the constraints. Any message from
``read_spef`` fails the session, because it marks a name of the SPEF that the
netlists do not hold. The check parses the whole annotation report, and any
line it does not parse fails the session, as does a count that differs from
the names listed. A driver without parasitics is left out only when no pin
connected to its net is a load (a cell input or a top output port), which
holds for every one of the 11,911 above. Every other driver without
parasitics and every partly annotated driver fails the session. The listing
``build/checks/flat/MODE_CORNER_unannotated.txt`` gives the three groups
apart.

Runs
----

Every session ran on 2 threads. A session that stops at the annotation takes
about 8 minutes and 7.5 GB. A session that times takes about 16 minutes and
peaked at 17.5 GB, most of it in the timing that the constraints start
(``at_mean_arrival``).

===================================== ======== ================== ===================== ====================
inputs                                session  drivers: loaded,   parasitics            timing
                                               partial, open
===================================== ======== ================== ===================== ====================
run 105 as written                    all four 0, 443, 11,911     fail: 17,293 SPEF     not timed
                                                                  messages, 443 partial
run 105, trunk nets renamed           func SS  0, 0, 11,911       pass                  setup -659.1 ps,
                                                                                        TNS -151,936.8 ps
run 105, trunk nets renamed           func FF  0, 0, 11,911       pass                  hold -93.7 ps,
                                                                                        TNS -96,661.3 ps
run 105, trunk nets renamed           shift SS 0, 0, 11,911       pass                  setup +3,565.6 ps
run 105, trunk nets renamed           shift FF 0, 0, 11,911       pass                  hold -93.6 ps,
                                                                                        TNS -5,103.0 ps
renamed, one net's section removed    func SS  1, 0, 11,911       fail: ``_065265_/Y``  not timed
===================================== ======== ================== ===================== ====================

The renamed copies of the top's netlist and SPEF give every net named
``clock_trunk_N`` the name ``clock_trunk_net_N``, which is how the trunk names
it now. They were made in the scratch folder and are not the flow's output,
so their figures only show what the check gives once the names are apart.
The removed section in the last row is that of
``u_spine_pipe.g_tile[9].g_copy[0].killed_q[3]``, a top net with four loads,
and the session named its driver alone.

The worst setup path is the top's own, from ``u_node_arbiter_0.port_data``
to ``group_nrsp_data[120]_reg``, on the long wires that run 105 left without
repair after its global route. Sign-off on the top alone gave -552.9 ps. The
worst hold path in both modes runs from ``nc1_rsp_valid`` to
``u_node_arbiter_1.port_valid_reg``, whose clock arrives at 820.4 ps at FF
while the input delay follows the mean clock arrival of the whole flat
design, tile flops included. Sign-off on the top alone gave -53.8 ps.

The four timed sessions ran before the check moved its annotation ahead of
the constraints. The timing part of the script did not change.

Run 125
-------

``make check-flat-timing FLAT_JOBS=1`` ran on commit 2642ea5 on run 123's
tile and run 125's top, one session at a time beside the top's sign-off
run, in the check's committed order (annotation checked before the
constraints). Every session timed the design, and every loaded net was
annotated in each (11,389 drivers of no load not counted):

========== ========================== ============ ============ ==========
session    worst path                 WNS (ps)     TNS (ps)     result
========== ========================== ============ ============ ==========
func_SS    ``u_node_arbiter_0``       -445.3       -72,061.8    listed
           ``port_data[53]`` to
           ``group_nrsp_data[53]``
func_FF    ``nc3_req_ready`` to       -93.2        -98,713.7    listed
           ``u_node_arbiter_3``
           ``.push_q_reg``
shift_SS   setup                      +3,632.2     0.0          pass
shift_FF   the same as func_FF        -91.3        -5,169.6     listed
========== ========================== ============ ============ ==========

The worst paths are the top's own, as sign-off on the top alone finds them
(setup -445.3 ps at SS, hold -92.2 ps at FF), so the tiles' views hide no
worse path across their edges. The check ended ``check-flat-timing: 0
failed, 3 listed``, and the row of ``shift_SS``, which passes, was removed
from ``signoff/pending``.

Not run
-------

- Slew, capacitance and fanout in the flat design. The check times setup
  and hold only.
