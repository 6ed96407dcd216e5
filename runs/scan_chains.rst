Scan chains after global placement
==================================

The flops become ``SDFHx1`` at the floorplan with ``SI`` tied to their own
``QN``. The placement stage now stitches the chains right after global
placement (``flow/scripts/scan_chains.tcl``), before ``repair_design`` and
detailed placement, so the scan wires are repaired and legalized with the rest.

The flops are grouped by the clock port behind their clock pin (through the
clock gates), and each level's settings give the chains of each clock: four
chains on ``clk`` in the tile, and at the top chain 64 on ``clk`` and chain 65
on ``hclk``. Within a clock the flops are sorted along a Hilbert curve over
their bounding box, which keeps neighbours on a chain close on the die even in
the top's strips and end columns, and the curve is cut into stretches of equal
length. The last flop of each chain is the one nearest its ``scan_out`` pin,
skipping the first stage of any synchronizer and any flop whose ``QN`` drives a
buffer or inverter. Each stretch runs towards that flop. ``scan_in[c]`` drives
the first ``SI``, each ``QN`` the next ``SI``, and the buffer through which the
RTL ties ``scan_out[c]`` low takes the last ``QN``. ``SDFH`` has only ``QN``,
so the data inverts at every flop.

Runs
----

Run 12 (clean build of the tile, four threads) stopped after global
placement, because the second ``check_setup`` ran while the pins of
``scan_en`` were still held off their net:

.. code-block:: text

   Error: check_setup:
   ...
     u_work_export.xreq_valid_reg/SE

The check now runs after the pins are put back. Run 13 crashed in the
stitching of chain 1 (``Segmentation fault``) right after timing-driven
global placement. The first version destroyed the tie buffer of
``scan_out`` with ``odb::dbInst_destroy``, which had passed in a scratch
session without a timing graph. The buffer is now kept and rewired, and no
instance is destroyed.

The stitching was checked in scratch sessions with ``tools/check_targets.tcl``
(``CHECK_LEVELS=tile``). On the placed tile of run 11 every chain check
passed:

.. code-block:: text

   scan chain 0 on clk: 1854 flops, last u_leaf_expander.entry_tri_base\[196\]_reg at 2.2 um from scan_out
   PASS  tile chains stitched     4 chains from scan_in ports hold 7418 of 7418 scan flops
   PASS  tile chain clocks        0 of 4 chains cross clock domains
   PASS  tile chain ends          0 of 4 chains end more than 20 um from their scan_out pin

Run 14 (clean build from synthesis, five threads, on a machine shared with
other jobs) took 673 s: synthesis 206 s, floorplan 19 s, power grid 17 s and
placement 431 s. ``make check-targets-tile`` passed all 13 checks on it,
the three chain checks included. Its worst paths were not examined yet.

On the unplaced ``3_pdn.odb``, where every cell sits at the origin, the chain
ends check failed as it must (last flops 69.4 to 69.9 um from their pins).

================================== ============ ============
figure                             run 11       run 14
================================== ============ ============
chains                             none         4
flops on the chains                0            7,418
flops per chain                    --           1,854 or 1,855
last flop to its ``scan_out`` pin  --           2.5 to 3.3 um
WNS at SS after placement (ps)     -12.8        -24.2
TNS (ps)                           -17.0        -32.2
cell area after placement (um2)    7,174.1      7,174.1
================================== ============ ============

Not done: the top's chains 64 and 65 have not been stitched in a real run,
because the top's placement stage still stops at ``check_setup`` on
``u_tri_arbiter.g_queue[*].data_1[2:0]``. The scan shift simulation through
the chains, hold in shift mode, and the stitching of the tiles' chains into
the top's ports (done in the RTL) have not been checked against a placed top.

Chain check after the top's setup repair (run 49)
-------------------------------------------------

On run 49's placed top, ``make check-targets`` first failed both top chain
checks:

.. code-block:: text

   FAIL  top chains stitched      2 chains from scan_in ports hold 7063 of 16504 scan flops
   FAIL  top chain ends           1 of 2 chains end more than 20 um from their scan_out pin {scan_in[64] ends at block}

The chain was whole. The setup repair after legalization removes buffers,
and one register's ``QN`` net then fed a tile's functional input as well as
the next ``SI``. The check's trace returned at the first block pin it met
on a net, before it reached the ``SI`` on the same net. It now ends a chain
at a block only on a ``scan_in`` pin of the block, and all 32 checks pass
on run 49. On a copy of run 49's database with the ``SI`` of
``u_result_queue.count[0]_reg`` disconnected, both checks fail as they
must:

.. code-block:: text

   FAIL  top chains stitched      2 chains from scan_in ports hold 11396 of 16504 scan flops
   FAIL  top chain ends           1 of 2 chains end more than 20 um from their scan_out pin {scan_in[64] ends at none}
