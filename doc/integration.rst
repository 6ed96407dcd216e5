Rognac-RTU integration notes
============================

The RTU is one hardened block, ``rtu_top``, that holds sixteen instances of
the hardened tile ``rtu_tile``. The GPU carries one RTU for each ray-tracing
core. It connects to the core's ray dispatch and result logic on the west
edge, to the intersection partition on the west edge, to four node-cache
ports on the east edge and to the fabric's AHB-Lite bus. The ports and
registers are specified in the interface document, and this document lists
what the chip must provide around them.

Clocks
------

``clk`` is the core clock at 900 MHz. The node cache, the intersection
partition and the core's ray dispatch run on the same clock, and the RTU
expects their ports to be synchronous to it with the budgets of the
interface document (node cache 445 ps, triangle 500 ps, ray and result 555
ps, each counted from the mean clock arrival at the RTU's registers). The
RTU's clock tree is balanced to its own pin, so the chip's tree must bring
``clk`` to the RTU with the latency that the chip assumes for its
neighbours. The top's Liberty models give the insertion delay as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
``hclk``: the earliest and latest arrival at any register of the RTU, the
tiles' registers included.

``hclk`` is the fabric clock at 400 MHz and is asynchronous to ``clk``. It
reaches only the AHB-Lite block in the west column. Every crossing is made
inside the RTU through synchronizer cells, so the chip needs no timing
relation between the two clocks.

Resets
------

Both resets are active low and may be asserted asynchronously. Each is
synchronized inside the RTU, so the pins need no synchronizer. ``hresetn``
must be held low for at least three fabric cycles and ``rst_n`` for at least
five core cycles, that is across five rising edges of ``clk``.

The core's minimum comes from its synchronizers rather than from the reset
chain along the spine, which holds every port low to the release after a
reset of any length. The node-cache ports go low at the fourth edge after
``rst_n`` falls, or the fifth when the synchronizer takes the fall one edge
late, and the node cache, which shares ``rst_n``, must still be in reset at
that edge. After a shorter pulse the cache leaves reset while a port still
offers a request from before it, takes the request, and later returns a
response that the core no longer expects. The fabric side sees a core reset
through its own synchronizer on ``hclk``. A pulse shorter than one fabric
period (2.5 ns) can pass between two ``hclk`` edges unseen, and then CTRL is
not sent to the core again, so the core stays disabled until software writes
CTRL. Five core cycles cover both.

In copies of the testbench's ``core_reset`` run, a reset of one or two cycles
left the core disabled, with no result after it, and a reset of three cycles
let the node caches see requests offered after they had left reset. Resets
of four and five cycles passed. Four cycles has no margin for the late
synchronizer, which simulation does not show.

``rst_n`` must be shared with the node cache and the intersection
partition. A core reset drops every transfer outstanding on both sides of
the node-cache and triangle ports. If the cache kept a request across a
reset of the RTU alone, it would return the old response first and every
later response on that port would be applied to the wrong request. The same
holds for the triangle ports. Rays in flight at a core reset get no result,
and the core's ray dispatch must treat their IDs as free again once the
reset ends.

``hresetn`` may be asserted without ``rst_n``. A fabric reset alone sets
CTRL to its reset value (0x2) and sends that value to the core, so the RTU
stops accepting rays until software writes CTRL.ENABLE again. Rays in flight
finish normally.

Software must write CTRL.ENABLE after every fabric reset. After a core reset
alone the RTU resends CTRL to the core by itself.

Ray IDs
-------

The ray ID is 8 bits and names a ray while it is in flight. The core's ray
dispatch must not offer a ray ID again until it has taken that ID's result
from ``res_data``. The termination mask, the kill and the slot table all
work by ray ID, so two rays with one ID in flight at once would kill each
other's work. Up to ``RESULT_ENTRIES`` rays can be in flight, one for each
result-queue entry (see the specification, Results), so a dispatch that
keeps more than that many of the 256 IDs in rotation never waits for an
ID.

Scan
----

Full scan uses ``SDFHx*`` flops, whose only output is inverted, so each
chain inverts its data an odd or even number of times depending on its
length. The length and inversions of each chain are in ``scan_chains.txt``
of each level's hand-off set, traced from its final netlist (the top's
through the tiles' netlists). There are 66 chains: four in each tile (chains
4t to 4t+3 for tile t) and two in the top level (chain 64 on ``clk`` and
chain 65 on ``hclk``). Each tile chain leaves its tile and ends in one more
register at the top level, next to its ``scan_out`` pin, which adds one
stage to the chain's length. Chains are kept within one clock domain. In the
``shift`` mode both clocks run at 10 ns with ``scan_en`` and ``test_mode``
high. In the ``func`` mode ``scan_en`` and ``test_mode`` must be tied low
(they are constants for timing). ``test_mode`` bypasses the reset
synchronizers, so the resets follow their pins during test.

Port budgets
------------

============================= ========== ============================
interface                     clock      input and output delay
============================= ========== ============================
ray in, result                ``clk``    555 ps (50% of the period)
triangle ports                ``clk``    500 ps (45%)
node-cache ports              ``clk``    445 ps (40%)
AHB-Lite                      ``hclk``   1,000 ps (40%)
test ports in ``func``        ``clk``    50% of the period
every port in ``shift``       10 ns      50% of the period
============================= ========== ============================

The budget is the part of the period left to the logic outside the RTU, on
both edges of the data. The RTU registers every port within the budget that
it keeps. Each port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF
load, so a longer route or a higher load outside must be buffered by the
chip.

Placement
---------

Ray, result, triangle and AHB-Lite pins are on the west edge and the
node-cache pins on the east edge. The block routes up to M7 and carries its
power on M7 to M9. M8 and M9 are fed by the chip's bump grid, so the chip's
grid must line up with the block's M9 straps (the hand-off LEF gives their
positions). The static IR drop allowed inside the block is 3% of the supply
per rail, of which 1% is spent in the tiles and 2% in the top level. The
chip's own drop down to the block's M9 straps comes on top of that.

Hand-off views
--------------

``make handoff`` collects each level's views from one clean build into
``build/rtu_tile/handoff/`` and ``build/rtu_top/handoff/``, and ``make
signoff`` builds them after the top's GDS. The tile's abstract and models
are the ones that the top is built and timed with. The top's are written
from its final database and SPEF, one corner a session.

=================================== ==========================================
file                                contents
=================================== ==========================================
``<level>.gds``                     layout, with the tile as a cell of the top
``<level>.lef``                     abstract: pins, each used layer as one
                                    obstruction, and at the top the M9 straps
                                    as the shapes of the ``VDD`` and ``VSS``
                                    pins
``<level>_SS.lib``, ``_FF.lib``     timing model of the ``func`` mode on the
                                    extracted parasitics, with the clock
                                    insertion delay
``<level>.v``                       netlist, with the scan chains stitched
``<level>.spef``                    extracted parasitics
``func.sdc``, ``shift.sdc``         constraints by mode
``scan_chains.txt``                 flops and inversions of each chain
=================================== ==========================================

The constraints source ``sdc.tcl`` of the sign-off installation for the port
budgets, which count from the mean clock arrival at the registers.

Both sets were first built from final databases in run 125 (the tile of
run 123 and the top of run 125). The top's abstract holds all 50 M9 straps
of each supply. Its model gives ``clk`` an insertion delay of 938.0 to
1,104.4 ps at SS and 660.1 to 809.2 ps at FF, counting the tiles' own trees,
and ``hclk`` 48.5 to 52.5 ps at SS.

The run record under ``runs/`` says which checks passed on the handed-off
build, and the README says whether the block is signed off.
