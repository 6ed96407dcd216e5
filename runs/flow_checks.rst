Flow checks on bad inputs
=========================

The placement stage must stop on a constraint that matches nothing, on any
finding of ``check_setup``, on an open supply pin and, at the top, on a tile
placed off its grid. Each check was run once on a bad input and once on the
good one, in scratch sessions on the tile's ``2_floorplan.odb`` (RTL draft at
four ray slots) with ``constraints/rtu_tile/func.sdc``.

The first version read the constraints between ``log_begin`` and ``log_end``
and searched that file for warnings. The file stayed empty, so both the
unmatched name and 461 inputs without an input delay passed:

.. code-block:: text

   [WARNING STA-0366] port 'no_such_port' not found.
   [WARNING STA-0473] no valid objects specified for -to.
   check_setup: clean

The scripts now capture the logger's output with ``utl::teeStringBegin`` and
``utl::teeStringEnd`` (``captured`` in ``flow/scripts/load.tcl``), and the
runs below were repeated.

=================================================== ================================================ =======
input                                               result                                           verdict
=================================================== ================================================ =======
``set_false_path -to [get_ports no_such_port]``     ``constraints name objects that do not exist``   stops
func.sdc without ``set_input_delay``                ``There are 461 input ports missing ...``        stops
func.sdc as committed                               ``check_setup: clean``                           passes
VDD pin of one cell disconnected                    ``1 supply pins not on a supply net``            stops
tiles placed by ``place_macro`` snapping            ``u_tile_8: off the site grid`` and others       stops
=================================================== ================================================ =======

The last row came from a real run. ``place_macro`` moves a tile's origin to
a multiple of 0.144 um, the common pitch of M3 and M5, which is what keeps the
tile's pins on the top's tracks. The check first demanded the site grid and
stopped the floorplan. The floorplan now computes the origins on that 0.144 um
grid itself and the check asks for it, and for rows in y.

Not run on a bad input yet: ``check_placement`` (the tool's own check) and the
error scan of ``run_stage.sh``.

Chain-end registers
-------------------

``flow/scripts/scan_chains.tcl`` counts the registers that end a block's
chain at the top against the blocks' connected ``scan_out`` pins. Its first
version followed a register's ``D`` back through at most eight repeaters,
and the top's placement stopped, since the timing-driven global placement
had put longer repeater chains on the tiles' ``scan_out`` nets (run 54):

.. code-block:: text

   scan: 44 registers end the 64 chains of the blocks
   Error: place.tcl, 49 scan: 44 chain-end registers for 64 block chains

It now follows up to 100, and all 64 are found.

Hand-off checks
---------------

``make handoff`` fails when a level's scan chains cannot be traced, when a
clock port of the top's models has no clock tree path, and when the
abstract's supply pins miss a strap. No final database of the new RTL
existed yet, so each check ran in scratch sessions on copies of the placed
and clock-tree databases of the rebuild started on c3e181a (tile ``4_place.odb`` and
``5_cts.odb``, top ``3_pdn.odb`` and ``4_place.odb``), with the bad inputs
made from those copies.

=================================================== ================================================ =======
input                                               result                                           verdict
=================================================== ================================================ =======
tile netlist as placed                              4 chains of 1,857 flops, inverting               passes
the same, one flop's ``SI`` tied to ``1'b0``        ``scan_in[3] leads to 0 ways after 724 flops``   stops
the same, ``scan_in`` declared ``[2:0]``            ``5571 of 7428 scan flops are on the chains``    stops
tile netlist, 5 chains asked for                    ``Error: 4 chains traced, 5 expected``           stops
top netlist with the tile's, as placed              66 chains, 135,416 flops                         passes
tile clock-tree database                            paths of ``clk`` written, 19 M6 straps a supply  passes
the same with a clock on ``test_mode``              ``no min_clock_tree_path ... on pin test_mode``  stops
tile database, one M6 box of the VDD pin removed    ``VDD has 18 M6 shapes ... for 19 straps``       stops
top placed database                                 50 M9 straps a supply in the abstract            passes
=================================================== ================================================ =======

The top's clock tree paths needed a fix. ``write_timing_model`` picks the
register that a clock reaches last with a tile's own insertion counted, but
writes only the delay to that register's pin. We gave the top a copy of the
tile model whose ``max_clock_tree_path`` was raised to 5,000 ps, and the
top's model then said 0.0 ps, where it had said 820.6 ps with the real tile
model. ``report_clock_latency -include_internal_latency`` named the same
pin:

.. code-block:: text

   0.00         network latency complete_index[0]_reg/CLK
           0.00 network latency u_tile_0/clk
   0.00 5000.00 internal clock latency

``flow/scripts/handoff_views.tcl`` now sets both paths again from the
arrivals at every register, adding a tile model's own paths at its clock
pin, and the top's model then said 5,000.0 ps at ``u_tile_0/clk``. On the
tile's clock-tree database, which holds no block, it repeats the writer's
figures: 187.5 and 256.9 ps at SS, 116.1 and 169.7 ps at FF. The top's
placed database has no clock tree, so its figures there (820.6 ps at
``u_node_arbiter_0.port_beat_reg`` on estimated parasitics) say nothing
about the routed top. The models were also read back by ``sta`` and the
abstract by OpenROAD without error. Not run yet: the whole of ``make
handoff`` on final databases of both levels.
