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
