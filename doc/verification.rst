Rognac-RTU verification plan
============================

The RTU is verified from its ports. A reference model written from the
specification generates scenes and their expected results, a self-checking
testbench drives ``rtu_top`` with them and models the node cache and the
intersection partition, and two Murphi models check the ray-slot lifecycle
that the RTL of the kill, donation and dispatch logic implements. The tile
is verified where it stands, inside the top, except for the box test, which
also has a unit bench of its own. ``make test`` runs the reference model's
tests, the box-test unit bench and every testbench run. ``make model`` runs
the Murphi models outside CI.

Reference model
---------------

The reference model (``model/``, Python) holds the 24-bit float with its
directed rounding, the box test, the BVH image in the node format and a
traversal that follows the specification's rules (index order, the short
stack, restarts). It writes each scene to ``tests/cases/<scene>/`` as hex
files: the node image, the rays, the opaque triangles and the expected
result of every ray. The testbench reads these files and never calls the
model. The model's own tests (``tests/model/``) check the float and the box
test against exact rational arithmetic, including the rounding direction of
every operation, check that quantized boxes are conservative, and check the
traversal with restarts and donated subtrees.

The box-test vectors (``tests/cases/box_vectors/``) hold inputs and the
bit-exact hit decision, with the special cases of the specification:
infinities, flushed denormals, zero times infinity, overflow to MAX and
underflow to the smallest normal. ``make check-box`` runs them against the
``box_test`` RTL.

Scenes
------

============ =================================================================
scene        purpose
============ =================================================================
workload     sustained traffic, rays averaging at least twenty node visits
small        short rays and frequent kills, for the protocol runs
overflow     deep trees whose rays overflow the eight-entry stack and restart
axis         axis-parallel rays that touch box faces, with infinite
             reciprocal directions
boxes        one root node a ray, whose four leaf children sit at the edges of
             the box test
============ =================================================================

In the boxes scene each ray and its root node come from one case of the
box-test vector groups (grazing rays, origins on faces, infinite reciprocal
directions, extreme exponents, special fields, touching t ranges), or from a
group of its own whose node origin almost cancels a plane and whose ray
starts almost on a face, so that the plane sums and distances lose many
leading bits. Child 0
keeps the case's planes, and in most rays ``t_max`` or ``t_min`` is moved
onto child 0's entry or exit, to the last FP32 value that still hits or the
first that misses. Children 1 to 3 each have one face moved to where their
hit bit flips, on one side or the other. A one-step error in a plane sum,
a distance, a product or the interval test then flips a hit bit, which
adds or removes candidates. No triangle is opaque, so every candidate
leaves the unit. Besides the usual files the scene has ``candidates.hex``,
one line a ray with the triangle addresses of its candidates in traversal
order, 40 bits each from the low end and zero where unused.

Every tile has its own box test, but a ray is tested in one tile only, so a
fault in one tile's adder sees few of the scene's cases. ``every_tile.hex``
lists four rays whose hit bits turn on steps that other cases seldom reach:
a carry in the far-path adder of a distance, the leading-zero count of a
plane sum that cancels four to seven bits, and the sticky bit of an exit
product that is exact. Two of them are rays of the scene, and two are
box-test vectors appended to it as rays 2000 and 2001. They were picked by
simulating the box-test pipeline with each of these steps altered, and the
testbench sends each of them to every slot of the unit.

The tile's own sign-off puts its mutants into one tile of the bench's unit,
``u_tile_0``, so that tile's box test needs the seldom reached cases itself.
After the two box-test vectors the generator appends 504 rays for tile 0
(rays 2002 to 2505), which ``tile_zero.hex`` lists and the testbench sends
to tile 0 alone. The first 480 are limit cases: one axis of each case holds
a value at a limit of the 24-bit float, and the ray starts inside the slabs
of the other two axes with an infinite reciprocal direction, so they set no
limit. The three axes get the same number of cases of each kind:

================ ==========================================================
kind             value on the axis under test
================ ==========================================================
infinite node    node origin +inf, -inf or a NaN of either sign
overflow         node origin and ray origin between 2^126.5 and 2^128 with
                 opposite signs, so that the distances overflow
scale            scale exponent 249 to 255, so that the plane offsets reach
                 2^128 and the plane sums overflow, or 0 to 8
origin           ray origin ±inf, near 2^127 or below 2^-100
reciprocal       reciprocal direction ±0, a denormal, ±inf, a NaN, the
                 largest FP32 value or the smallest normal, of either sign
cancel           a node origin that cancels 1 to 22 leading bits of one
                 plane, and a ray origin a few FP24 steps from that face
rounding         node origin, ray origin and reciprocal direction whose low
                 FP32 byte, which RD32 and RU32 drop, is 0x80, 0x01, 0x7f or
                 0xff, with the node origin's sign making its conversion
                 round away from zero on the face under test
================ ==========================================================

Where the limit value makes a distance infinite or overflow, the axis has a
reciprocal direction r between 2^-40 and 1 in magnitude, and the t range is
drawn around 2^128 r, the time that such a distance gives: ``t_min`` is
zero, minus infinity or within a factor of eight of plus or minus 2^128 r,
and ``t_max`` is infinite or within a factor of eight of 2^128 r. A time
that comes out wrongly infinite or wrongly finite then moves the hit bit.
The other cases get the tight t range of the scene's own rays, placed at the
crossing of the face under test. The children 1 to 3 of every root have a
face moved to where their hit bit flips, as in the rest of the scene. In the
last 24 rays the node origin and the ray origin of one axis are infinities
of the same sign, so that both distances are the undefined difference of two
infinities and the axis sets no limit. The model's tests check that every
ray of the list has at least two infinite reciprocal directions and that its
committed candidates are the model's. In a scene copy with one candidate of
ray 2200 changed, that test fails with ``AssertionError: ray 2200``.

Testbench
---------

The bench (``tb/``) instantiates ``rtu_top`` and models its neighbours: a
node cache with a 12-cycle hit latency, two beats per node, in-order
responses and optional misses with a longer latency, and an intersection
partition that answers each candidate in order after a random latency from
the scene's list of opaque triangles. Both models reset with ``rst_n``.

In every run ``scan_en`` and ``test_mode`` are held low, and each
``scan_in`` port takes a new random value on the falling edge of every core
cycle. This is the testbench's side of the false setup path on the
``scan_in`` ports in the functional constraints (``func.sdc``), because a
flop that captured one would corrupt results that are checked against the
reference model. Note that the RTL leaves ``scan_in`` unread, since the
chains are stitched after placement, so the drive only matters on a
netlist with its chains, which no bench run has used yet.

The bench does not check ``scan_out``. In the RTL the tiles tie their
``scan_out`` low, so the top's chain-end registers (``u_scan_end``) only
ever carry zeros, and on a scan-inserted netlist the value in the ``func``
mode is whatever the tile's last chain flop holds. The bench only sees the
ports, and sign-off does not let it reach inside the design, so a check of
``scan_out[4t + c]`` against the tile's ``scan_out[c]`` one cycle earlier
cannot be written there. The scan shift simulation (``make check-scan``)
covers the registers in the ``shift`` mode instead, and a mutant that
changes ``u_scan_end`` survives the bench.

The bench checks every transfer against the specification as it happens:

* valid and data are held until ready on every output, and no request,
  candidate or result leaves while the core is in reset or the unit is not
  enabled;
* every accepted ray gets exactly one result, with the expected occluded
  flag, only after an opaque hit if occluded, and no result comes for a ray
  ID that is not in flight;
* the candidates of each ray are counted against the reference traversal,
  and a result never leaves with a candidate unanswered;
* each candidate's triangle lies in a leaf of the tree below the root of
  the ray that holds its ID when the offer begins, whatever the box tests,
  so that a killed ray's work sent under another ray's ID fails at once;
* each result arrives within a latency bound derived from the round trip
  and the sharing of the ports;
* for each opaque hit, the cycles from the hit result entering the block
  to the slots of its ray being free again (``kill_reclaim_cycles``);
* AHB-Lite responses, read data and the effect of CTRL on ``ray_in_ready``.

A run passes when it prints ``BENCH PASS`` and no line reports a failure.
Each run is one ``+test=`` value of the same bench.

The bench judges no core output before the core reset has acted. Sign-off
also runs the bench on netlists that start from random state or all ones,
so results are only taken from the 14th core edge after ``rst_n`` rises,
once every region of the core has left reset. The AHB-Lite checks likewise
start at the fourth ``hclk`` edge after ``hresetn`` rises, and
``hreadyout`` must be high from the fourth ``hclk`` edge of a fabric reset.

================ ==============================================================
run              what it adds
================ ==============================================================
workload         320 rays of the workload scene under sustained input; prints
                 ``FIGURE node_visits_per_cycle`` over a steady window and
                 ``FIGURE kill_reclaim_cycles_max`` over every opaque hit, and
                 gives the activity for power
backpressure     random stalls on every port, ray IDs reused at once, and
                 ``tri0_cand_ready`` held low for 200 cycles across kills and
                 short rays (D3, D14, D15, D16)
double_hit       rays with two opaque triangles: hits of one leaf in adjacent
                 cycles on one port, and hits of one ray in the same cycle on
                 both ports (D1); then the hit stream, opaque hits of distinct
                 rays on both ports in every cycle (D26), which prints
                 ``FIGURE kill_reclaim_cycles_max_hit_stream``
kill_reinstall   kills while a node is in the box test, with every slot busy
                 and rays waiting, so the freed slot is reinstalled at once
                 (D2); then two bursts that put a flood ray (80 candidates,
                 the first opaque, 160-cycle triangle latency) into every
                 slot in turn beside chain rays, so that each kill lands on a
                 slot at its limit of 63 candidates out with leaves queued;
                 last, a killed slot's leaves queued behind another slot's
                 (see Killed leaves behind the head), and its node queued
                 behind another slot's node (see Killed node behind the
                 front)
overflow         rays that overflow the stack; the nodes fetched must exceed
                 the reference traversal, and the results must still match
donation         input briefly empty and then sustained, so that donations
                 start under load; every result within the stated latency
                 bound (D6, D13); then exports dropped after their ray's kill
                 (see Stale exports) and an export into tile 0 whose donor is
                 killed beside its second beat (see Kill beside the second
                 beat), and before these an export in the cycle of a push
                 onto the bottom of the stack (see Export beside a bottom
                 push); the node-visit round trip of a lone
                 chain ray in every tile (see Round trip in every tile), and
                 every tile declining export requests; then ``DONATE``
                 cleared and a burst of 64 combs of 14 levels, which must
                 all be accepted before the first result, so that no export
                 request leaves a slot reserved, and which fetch exactly 34
                 nodes each
slow_cache       a quarter of the node requests miss with 150 cycles of
                 latency, every slot outstanding, kills and reinstalls (D7,
                 D16), with the first 80 rays of at most 48 visits
core_reset       ``rst_n`` alone in mid-traffic, then a ray and an AHB-Lite
                 read in the first cycle after the reset ends; then resets
                 of 5 and 6 cycles in mid-traffic, each followed by rays
                 checked against the reference; every port held to the
                 edges of the reset table (D4, D5, D22, D28)
core_reset_short resets of 4, 3, 2 and 1 cycles, below the minimum of the
                 integration notes, each in mid-traffic and followed by a
                 ray and a read of CTRL in the first cycle after it and by
                 rays checked against the reference; every port held to the
                 edges of the reset table (D28, fails, see Short core resets)
fabric_reset     ``hresetn`` alone in mid-traffic and in the data phase of a
                 CTRL write, and a register access in the first cycle after
                 each (D5, D17); then ``hresetn`` on an idle, enabled unit,
                 where ``ray_in_ready`` must stay high for the two core edges
                 of the synchronizer
registers        reset values, ERROR responses, reserved bits, write then
                 read, ENABLE cleared with rays in flight, and ray ID reuse;
                 then twice 64 rays with ``res_ready`` held low until they
                 have all finished, so that the result queue fills, with
                 ``STATUS.IDLE`` read as 0 while the results wait; every
                 CTRL write is followed by STATUS reads back to back, last
                 in seven streams with idle cycles and ERROR wait states
                 around the writes (see SYNC_BUSY after a write)
axis             the axis scene, with every expected result (D12)
boxes            the boxes scene, each ray's candidates checked against its
                 list, first in bursts from an empty unit with ``DONATE`` set
                 (every export request is declined), then sustained without
                 donation; then three bursts of 64 long rays, which must all
                 be accepted before the first result, so that every slot takes
                 one, with node fetches counted exactly (16, 28 with one
                 restart, and 16 a ray), the second with node requests
                 stalled in 60% of cycles; a burst of fan rays, whose roots
                 push three children, so that every slot inserts below two
                 entries of its stack; one burst for each ray of
                 ``every_tile.hex``, with the node-cache ports holding every
                 request until the burst is in; last, the rays of
                 ``tile_zero.hex`` in
                 tile 0 alone (see Tile 0 phase), and a deep restart ray
                 beside a chain ray in tile 0 (see Mutants and coverage);
                 ``STATUS.SYNC_BUSY`` must stay low after each CTRL write
                 has crossed
================ ==============================================================

Every run that ends with the unit empty also reads ``STATUS.IDLE`` back to 1
within 40 reads, so a slot that never completes shows there.

``make bench`` runs the twelve runs of ``design.json`` and then
``core_reset_short``, which sign-off does not run. That run fails on this
RTL (D28), and sign-off's coverage and mutants stop on a run that fails,
while a row ``rtu_top:bench:run/test=core_reset_short`` for a run that
sign-off does not take fails its bench check as stale. The miss therefore
stands in ``signoff/pending`` under the project's own key
``bench/core_reset_short``, which ``make bench`` reads as a listed miss.
Once D28 is fixed and the run passes, it can take the place of a run in
``design.json``, where twelve runs is the limit.

The requirements' figures are taken from the workload run: two node visits
per cycle (sign-off goal 1.95 or more) and the kill and reclaim bound of
nine cycles on every opaque hit.

Core reset checks
~~~~~~~~~~~~~~~~~

The core reset reaches the ports in steps, as it travels east along the
spine, and the bench holds each group of ports to the edges of the reset
table in the interface document. Edges are rising edges of ``clk``, edge 1
being the first after ``rst_n`` changes, and the bench judges the value
that a port took at an edge. A port that is high at edge n can take a
transfer at edge n+1.

============================================= ================ ================
ports                                         low from edge    low up to edge
                                              after ``rst_n``  after ``rst_n``
                                              falls            rises
============================================= ================ ================
``ray_in_ready``, ``res_valid``               4                12
``tri<j>_cand_valid``, ``tri<j>_hit_ready``   4                12
``nc<k>_req_valid``, ``nc<k>_rsp_ready``      5                12
============================================= ================ ================

The specification puts the west ports low at edge 3 and the node-cache
ports at edge 4, and lets the reset synchronizer take ``rst_n`` one edge
late, so the bench allows one edge more on the way in. On the way out no
allowance is needed, since a late synchronizer only holds the ports low
longer, so no port may rise before edge 13 and the first transfer can come
at edge 14.

The check was seen to fail on ``core_reset`` in a copy of the bench that
read its bounds from plusargs, on the RTL of commit 9bfd4b2. With the
west ports due low at edge 2 it fails on ``ray_in_ready``, ``tri0`` and
``tri1``, and with the release moved to edge 14 it fails in the reset at
the start of the run and in the one in mid-traffic (``... taken at edge 13
after rst_n rose``). On the RTL of commit 55fa8bf the run still passes
without the one-edge allowance, so the west ports go low at exactly edge 3
and the node-cache ports at exactly edge 4. With the node-cache ports due
low at edge 3 it fails with ``nc0_req_valid or nc0_rsp_ready is high in
core reset (taken at edge 3 after rst_n fell)`` for ports 0 to 3. On a
copy of that RTL whose port reset register is tied to the east column's
reset, which brings back the ports of D28, the unchanged bench fails at
edges 5 to 8 of the first reset with the same message for ports 0 to 3.

Short core resets
~~~~~~~~~~~~~~~~~

After its first reset in mid-traffic, which lasts 38 cycles,
``core_reset`` gives two more of 5 and 6 cycles, five being the minimum of
the integration notes. They cover D28: the node caches leave reset with
``rst_n``, long before the unit does, and a node-cache port still high at
that point would hand them a request from before the reset. Each reset
falls at an edge at which a node-cache request is offered and a hit result
is taken, with at least eight rays in flight and node requests outstanding
in the cache models. The rays in flight are dropped, and the run waits for
16 results of rays sent after the reset, checked against the reference as
everywhere else, before it goes on. On the copy of the RTL with the port
reset register tied to the east column's reset, and with the node-cache
ports allowed up to edge 9 as before D28, the 5-cycle reset fails on its
results alone: rays sent after it return no candidates, or not occluded
where the reference is occluded.

Copies of the run with resets of one length below five cycles (RTL of
commit 0137c07, three seeds each) show why the minimum is five. The port
reset register now holds the node-cache ports low from edge 4 to the release
after a reset of any length, but a synchronous reset can't act before edge
2, and the node caches leave reset with ``rst_n``. The fabric side's own
synchronizer on ``hclk`` can also miss a pulse of one or two core cycles,
and CTRL is then not sent again.

======== =====================================================================
cycles   outcome
======== =====================================================================
1, 2     The core stays disabled (CTRL not sent again), and the run's
         watchdog stops it.
3        A request offered before the reset is withdrawn after ``rst_n`` has
         risen (``nc<k>_req_valid`` falls before the transfer).
4, 5     Pass. Four cycles has no margin for a synchronizer that takes the
         fall one edge late, which simulation does not show.
======== =====================================================================

``core_reset_short`` makes these resets a run of its own, which fails until
D28 is fixed and stands in ``signoff/pending`` meanwhile. From 20 results
into ``small`` it gives resets of 4, 3, 2 and 1 cycles, the longest first so
that each length is judged before a shorter one has failed, each falling as
in ``core_reset``. A ray is offered and CTRL is read in the first cycle
after each reset ends, and 16 results of rays sent after it must come
within 1,500 cycles, checked against the reference. The ports are held to
the reset table as after every core reset, and the checks that valid and
data hold until the transfer apply whenever ``rst_n`` is high. The run judges
what the specification states, so any fix that keeps every port off while
the logic behind it is in reset, and holds the table, passes it.
``+brief_reset=N`` gives the reset of N cycles alone. On the RTL of this
change (``make bench``, seed 1):

======== =====================================================================
cycles   outcome
======== =====================================================================
4        Passes, in the run and alone.
3        Fails in the run: ``nc1`` and ``nc3`` withdraw an offered request
         once ``rst_n`` is high again (``nc1_req_valid fell before the
         transfer``). Alone, from the first reset's traffic, it passes.
2        Fails in the run and alone: ``tri0`` and ``tri1`` withdraw an
         offered candidate the same way. In the run, rays sent after the
         reset then return no candidates or a wrong occluded flag, and the
         run stops at its limit of 20 errors.
1        Alone, the 16 results come, but one ray of the later traffic never
         gets its result (``1 rays in flight and no result for 4000
         cycles``).
======== =====================================================================

SYNC_BUSY after a write
~~~~~~~~~~~~~~~~~~~~~~~

In ``registers``, every CTRL write is followed by STATUS reads back to back,
and a monitor of the AHB-Lite port judges every OKAY transfer of the run.
The CTRL value reaches the core through two synchronizer flops, and the
acknowledge comes back through two more in the fabric domain. A STATUS read
whose address phase comes within three ``hclk`` edges of the write's
address phase therefore cannot follow the acknowledge, and must read
SYNC_BUSY set. Once SYNC_BUSY reads clear, it must stay clear until the
next CTRL write. From that read on the core must hold the written ENABLE:
``ray_in_ready`` stays low while ENABLE is clear, and rises within 8 core
cycles while it is set, since the run never fills the unit at a CTRL
write. DONATE cannot be seen at the ports in this way and is not checked.

The run's four writes in its first part each begin a stream, and seven
more streams follow at its end. Edge N is the address phase of the stream's
last write.

=============================================== ============ =============
stream                                          values       first STATUS
                                                             read
=============================================== ============ =============
write, then STATUS reads                        0x3          N+1
two IDLE cycles, write, one IDLE cycle          0x0          N+2
ERROR response, write held through its wait     0x1          N+1
write, then an ERROR response                   0x2          N+3
two writes back to back                         0x0, 0x1     N+1
write, three STATUS reads, write                0x3, 0x2     N+1
write, then STATUS reads                        0x1          N+1
=============================================== ============ =============

Each stream ends with 24 STATUS reads and a read of CTRL, which must return
the value written last. The run fails when SYNC_BUSY is still set after the
24 reads, and when the case is not reached: a STATUS read planned in the
transfer after a write that the monitor did not see, or a stream with no
read of SYNC_BUSY clear or no judgement of ENABLE. It prints a line with
these counts. On RTL that shows SYNC_BUSY only from the cycle after the
write's data phase has ended, reads in the first two transfers after every
write return SYNC_BUSY clear, and the run fails 12 times, twice with
``ray_in_ready`` high behind a write of ENABLE clear.

Hit stream
~~~~~~~~~~

The two triangle ports can deliver two hits a cycle, but the kill stage
takes one. When both ports return opaque hits in every cycle, the hits wait
in the kill queue between the check and kill stages, up to four of them
before the ports are held off, so the last hit of such a burst reaches the
kill stage late. The workload's worst result comes 6 cycles after its hit,
so the phase at the end of ``double_hit`` builds the queue on purpose.

Donation is off for the phase. Each of its three rounds starts from an
empty unit and fills all 64 slots with rays whose only candidate is opaque.
The intersection model holds every hit until all 64 candidates are out (32
on each port, the depth of each return FIFO) and then offers them on both
ports at once, in every cycle until they are taken. Another 32 rays of the
same kind wait at the input and take the slots as they are freed, and their
hits follow on behind the first ones. No two rays in flight share an ID,
so every hit is the first opaque hit of a live ray, and each one is measured from
the hit entering the block to its result at ``res_valid``. The result queue
gives a result two cycles after the kill stage has freed the slots at the
earliest, so this figure is an upper bound on the reclaim. While rays wait
at the input, the reinstall check of ``kill_reinstall`` also requires a ray
to be accepted within nine cycles of each opaque hit.

The phase fails when a result comes more than nine cycles after its hit,
when any of its 288 rays goes unmeasured, and when the case is not reached:
fewer than 32 cycles in a row with opaque hits offered on both ports, no hit
while a ray waits, or hits never taken three ahead of the kill stage's rate
of one a cycle. With ``KILL_QUEUE_ENTRIES`` raised from 8 to 16 in a copy of
the package, the phase fails with results 10 to 17 cycles after their hits,
and the bench stops at its limit of 20 errors.

These figures come from
``signoff run signoff/rtu_top.toml --only lock,design,bench`` on the RTL
and bench of this document's change (run ``test=double_hit``):

=================================================== ==========
measure                                             figure
=================================================== ==========
rays, each killed by its one hit                    288
cycles with opaque hits offered on both ports       180
longest run of such cycles                          60
cycles in which both ports' hits were taken         96
most hits taken ahead of one a cycle                4
hits taken while a ray waited at the input          183
``kill_reclaim_cycles_max_hit_stream``              9
=================================================== ==========

The 288 results came 5 cycles after their hits for 78 rays, 6 for 39, 7 for
72, 8 for 72 and 9 for 27. The bound of nine is met with no margin left in
this measure, where the workload shows 6. The same run gave 1.965 node
visits a cycle and ``kill_reclaim_cycles_max`` of 6 in ``workload``, and
23.7 s of simulation for the twelve runs together.

Stale exports
~~~~~~~~~~~~~

An export whose ray is killed after its beat 0 has made the reserved slot
live is dropped at the install bus: its slot is no longer live when the
donation unit's install state looks at it. The export never takes the
bus, so once the kill stage has freed the ray's slots, ``ray_in_ready``
has no reason to stay low beyond the one cycle in which the donation unit
finds the slot freed. The case in ``donation`` runs five rounds from an
empty unit, each with one donor ray whose root has an opaque leaf as child
0 and three chains of eight nodes, so that it can export as soon as its
root has been tested. Its hit is held and let go one cycle later in each
round, 44 to 48 cycles after the ray was accepted. From the fifth cycle
after the hit to the thirtieth, ``ray_in_ready`` may be low in one cycle at
most, and at least one round must show that one cycle, which only a
dropped export gives in an empty unit. On the RTL of this change the rounds
with the hit 45 and 46 cycles after the ray drop their export, the others
kill the ray before its beat 0 or let the export through.

Kill beside the second beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile interface lets an install complete but leave its slot free when the
kill of its ray ID arrives with beat 1. Only an export meets this, when its
donor is killed in the cycle after the top has sent beat 0, because the top
starts no export in the cycle of a kill. A slot that started anyway would
request the exported node, and the node arbiter drops that request, since
the slot table no longer holds the slot. The request only reaches the
outputs if it waits in the tile for a request credit until the slot is
installed again and is granted in the cycle of the new install's beat 1,
when the slot already carries its new epoch. The top then fetches the
exported node for the new ray.

The case in ``donation`` builds exactly that, in tile 0. Each attempt starts
from an empty unit with the node cache answering after one cycle:

================ ==========================================================
slots            rays
================ ==========================================================
groups 1 to 3    four parked rays each, whose ports accept no request
tile 0, slot 0/1 chain rays of six levels
tile 0, slot 2/3 parked rays, which finish once the setup is done
tile 1, slot 0   the donor: child 0 an opaque leaf, child 1 a chain, and
                 children 2 and 3 on its stack, child 3 holding four leaves
================ ==========================================================

Group 0 then has the most free slots, so the reservation for the export and
the new ray both take slot 2 of tile 0, its lowest free slot. Responses on
``nc0`` wait behind the donor's child 1 until ``nc0`` stops accepting
requests, so that the donor's next request holds the port register and the
two chain rays' requests fill tile 0's two-entry request queue. Tile 0 then
has no request credit. Before the other rays are sent, ``DONATE`` is set
and cleared again while a chain ray in tile 0 is the only ray in flight, so
that the donation unit's next request goes to tile 1.

``DONATE`` is then set again, and the donor's held hit is let go. The kill stage
takes a hit three cycles after the port (Kill and reclaim in the
specification), and ``ray_in_ready`` is low in the cycle in which the export
starts on the install bus and in the next. The attempt has reached the case
when the kill stage falls on the second of these two cycles, which the bench
checks from the cycle of the hit and the cycles of ``ray_in_ready`` alone.
The crossing of CTRL adds a cycle of jitter, so an attempt that misses moves
the hit by its error and the case tries again, six times at most, and the
run fails if no attempt reaches it. After a reached attempt a ray whose root
has no valid child is sent, and ``nc0`` opens two cycles after it is
accepted, so that tile 0's first credit returns in the cycle of its beat 1.
The ray's traversal has no candidate, so the intersection model fails the
run on any candidate of it.

Note that the ports show the kill's cycle, but not the credit's. The offset
of two cycles rests on the fixed latencies of the install and of the
credit's return. On the copy of the RTL with the fault (see Mutants and
coverage), one cycle less lets the request out in the cycle of beat 0, with
the old epoch, and the arbiter drops it, so a change to either latency would
leave the case reached but the fault unseen.

Export beside a bottom push
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An export removes its slot's oldest stack entry, so every entry must be
either sent or kept, exactly once, also when the export falls in a cycle in
which the slot pushes a child. The case in ``donation`` sends one ray at a
time into an idle unit with ``DONATE`` set. Its root has four inner
children. Child 0 heads a chain of 12 nodes, and children 1 to 3 each hold
two one-triangle leaves, which are opaque only under child 3. The slot
descends into child 0 and pushes children 1, 2 and 3, one a cycle, so its
stack holds two entries from the cycle in which child 3 is pushed, and
child 3 is its oldest entry from the next cycle on. The first export can
therefore carry child 2 only when it falls in the cycle of that push. The
donation unit asks the donor's tile again after each decline, so each
round moves the push by one cycle against the requests, by answering the
root one cycle later than in the round before, from the cache's 12 cycles
up to 40. The
rounds stop at the first one in which child 2 is fetched before child 3,
and the run fails if none does.

In every round each node may be fetched once at most, and child 3 must be
fetched, since its leaves hold the ray's only opaque triangles. The result
must be occluded, as everywhere. On the RTL before commit c3e181a, which
mends the stack, the 13-cycle round, the second, fails all three:

.. code-block:: text

   BENCH FAIL cycle 6886: ray 3006 (ID 248): occluded 0, expected 1
   BENCH FAIL cycle 6911: export insert case, root latency 13: node 0012ef80 fetched 2 times
   BENCH FAIL cycle 6911: export insert case, root latency 13: child 3 (0012efc0) never fetched
   export insert case, root latency 13: root fetched in cycle 6481, child 2 in cycle 6530, child 3 in cycle -1

In the 12-cycle round before it, child 3 is fetched at cycle 6406 and child
2 at 6439, once each, the oldest entry first as the specification orders
the exports. On commit c3e181a the 13-cycle round fetches child 2 at
cycle 6530 and child 3 at 6563, once each, and its ray is occluded.

Killed leaves behind the head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A kill clears a slot's queued candidates with the slot, and work of a
killed ray never reaches the slot's next ray. A tile that checks its leaf
queue only at the head keeps a killed slot's leaves that wait behind
another slot's leaf, and the 2-bit epoch comes back to theirs after four
installs. A case near the end of ``kill_reinstall`` builds that in tile 0.
Parked rays first fill every slot with all node-cache ports held, and port
0 then lets the sixteen of group 0 finish, as in the tile 0 phase, so every
later ray goes to tile 0's lowest free slot.

======== ===================================================================
ray      role
======== ===================================================================
A        slot 0: root with an opaque one-triangle leaf, whose hit is held,
         and an inner child with two leaves of eight triangles
P        slot 1: root with four leaves of eight triangles, which reach the
         leaf queue ahead of A's inner child
empty    three in turn through slot 0 after A's kill, each with a root
         without a valid child
B        slot 0 after them, back at A's epoch: a chain of eight levels
         without a leaf
======== ===================================================================

Both triangle ports stop taking candidates once A's first candidate has
been taken, so P's leaves hold the head of the queue with A's two leaves
behind them. Forty cycles after the answer to A's inner child is due, A's
hit is let go. The three empty rays and B then go through slot 0 with the
ports still held, and the ports reopen 20 cycles after B's root is
fetched. The
case is reached when A was occluded with only its first candidate taken, P
still had candidates to send at the reopening, the three empty rays
finished in between, and B was still in flight. B's traversal has no
candidate, and its tree holds none of A's triangles, so the intersection
model fails the run on any of A's leaves sent under B's ID. On the RTL
before commit c3e181a, which mends the leaf queue:

.. code-block:: text

   stale leaf case: ray A (ID 51) killed with 1 candidate taken, result in cycle 5429; P (ID 25) 0 of 32 candidates taken; B (ID 130) in flight 1 at reopening in cycle 5609
   BENCH FAIL cycle 5670: tri0 candidate 8200f0000500 offered for ray ID 130 (ray 3005), whose traversal has no candidate
   BENCH FAIL cycle 5670: tri0 candidate 8200f0000500 offered for ray ID 130 (ray 3005, root 0012c000), whose tree has no such triangle

On commit c3e181a the case is reached with the same figures, and no
candidate of A follows its kill.

Killed node behind the front
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile has a front node buffer, which feeds the box test, and two back
entries that take arriving nodes in order. A tile that checks only the
oldest back entry keeps a killed slot's node that waits behind another
slot's node. Such a node only waits there while the front node cannot move
on, and then no ray in that tile can fetch its root, so installs cannot
bring the epoch back as in the leaf case. The top also moves a slot's epoch
on at every donation reservation, declined ones included, which the tile
does not see. The last case of ``kill_reinstall`` uses these reservations.
It keeps every slot of the unit live except the killed one, so that each
reservation takes that slot and holds ``ray_in_ready`` low until its
decline, which the bench counts. Groups 1 to 3 hold parked rays and tile 0
fills first, as in the leaf case.

========= ==================================================================
ray       role
========= ==================================================================
A         slot 0: root with an opaque one-triangle leaf, whose hit is held,
          and an inner child that the cache answers after 40 cycles; below
          it, the stale node, with one leaf of two triangles
filler    slot 1: root with three leaves of eight triangles and an inner
          child with four more
front     slot 2: root with four leaves of eight triangles, sent once A's
          inner child and the filler's child have been fetched
queued    slot 3: root with a one-triangle leaf, sent after the front ray
held      tiles 1, 8 and 9: twelve rays, each with one candidate that
          waits at the held ports
B         slot 0 after A's kill: root without a valid child
========= ==================================================================

Both triangle ports stop taking candidates once A's candidate has been
taken, so the filler's leaves and the first leaves of the front root fill
the leaf queue. The front root then stays in the front buffer with the
queued root behind it, and the stale node, which A fetches only when its
inner child comes back, arrives last. A's hit is then let go, and ``DONATE`` is
set once A's result has left. Every tile declines the export requests,
and B is offered after the third reservation, so that its install brings
back A's epoch. B's root waits at ``nc0`` for a node buffer of tile 0, and
the ports reopen 20 cycles after it is fetched.

The case is reached when A was occluded with only its own candidate taken
up to the reopening, the stale node was taken at ``nc0`` after the front
and queued roots, exactly three falls of ``ray_in_ready`` with no ray
offered and no other result came between A's result and B's acceptance,
and B's root was the one request outstanding at ``nc0``. Tile 0 then has no
free node buffer, so it holds the front root, the queued root and the stale
node, the last in the second back entry. B's traversal has no candidate and
its tree holds none of A's triangles. On a copy of the RTL with
``rtl/tile/node_buffer.sv`` as it was before commit c3e181a (seed 1, as
``make bench``):

.. code-block:: text

   stale node case: ray A (ID 79) killed with 1 candidate taken, result in cycle 6240; stale node taken at nc0 in cycle 6226, after the front root (6201) and the queued root (6204); 3 reservations before B (ID 215) was accepted in cycle 6309; at reopening in cycle 6362, 1 request at nc0 and B's root taken 0
   BENCH FAIL cycle 6556: tri0 candidate d70000000000 offered for ray ID 215 (ray 3012), whose traversal has no candidate
   BENCH FAIL cycle 6556: tri0 candidate d70000000000 offered for ray ID 215 (ray 3012, root 0012d200), whose tree has no such triangle
   BENCH FAIL cycle 6559: tri0 candidate d70000000008 offered for ray ID 215 (ray 3012), whose traversal has no candidate
   BENCH FAIL cycle 6559: tri0 candidate d70000000008 offered for ray ID 215 (ray 3012, root 0012d200), whose tree has no such triangle

The two candidates are the stale node's two triangles. Their triangle base
reads zero, which is B's root's: by reading the RTL, B's root enters the
box test in the cycle after the stale node's only child and rewrites the
slot's node record before that child's result returns. The copy prints the
same lines from all-ones initial state (``+verilator+rand+reset+1``). On
commit c3e181a the case is reached with the same figures from zeros and
from all ones, and the run passes. In a copy of the bench that writes
``CTRL`` with ``DONATE`` clear in place of the case's write, B is offered
after the wait limit of 1,000 cycles and the run fails with ``stale node
case not reached: ... 0 reservations, 0 results since the kill, ...``.

Round trip in every tile
~~~~~~~~~~~~~~~~~~~~~~~~

With no other traffic on its port, a node visit whose first hit internal
child is child 0 takes 27 cycles from one request at the port to the next
(the physical plan's node-visit round trip), and D20 leaves no cycle to
spare at four slots. A slower visit in one tile hides in the workload's
average, so ``donation`` gives every tile a chain ray of four levels alone
on its port. The dispatcher fills the lowest tile of a group first, so in
round m the tiles of members 0 to m-1 hold rays whose only candidate waits
on a held triangle result, which keeps them live and off the node-cache
ports, and the four chain rays of the round go to member m of the four
groups. The dispatcher chooses the group from free-slot counts two cycles
old, so these rays are sent one at a time with four cycles between them.
Each of the 48 intervals between requests of a chain ray must be 27 cycles
or less, and all 48 must be seen.

Before its final burst the run sets ``DONATE`` for 320 cycles while every
tile holds such a ray, so that the donation unit asks every tile in turn
for an export and every tile must decline. A tile that does not answer
keeps its reservation, and the burst then fails.

We put four faults into a copy of the RTL, each switched on by plusarg in
the one instance where sign-off's mutant sits, and ``donation`` fails on
each: the node buffer of tile 1 that never marks an entry half full (round
trips of 28 cycles at ``nc0``), the restart trail of tile 13 with bit 1 of
the write depth stuck at 0 in the compare for depth 4 (combs with 14 of
their 15 candidates and 2,172 fetches for 2,176), the donation unit
keeping ``ray_in_ready`` low in the cycle of a dropped export (two low
cycles after the kill in the rounds that drop), and tile 9 never declining
(the stale export case is not reached, a late export from tile 9 adds a
visit to the round-trip case, and the final burst fetches 2,177 nodes for
2,176). The
same copy with the result queue's load while ``res_ready`` is low never
taken passes ``registers``, ``donation`` and ``workload``, as the argument
under Mutants and coverage expects.

Tile 0 phase
~~~~~~~~~~~~

The dispatcher puts each ray into the group with the most free slots and,
inside that group, into the lowest free tile and slot. The last phase of
``boxes`` uses this to send every ray of ``tile_zero.hex`` to tile 0. While
all four node-cache ports hold their requests, 64 parked rays, whose root
has no valid child, fill the slots of the empty unit. Port 0 then lets the
16 parked rays of group 0 finish, and the other 48 keep waiting for their
root. The list follows with at most four of its rays in flight, so group 0
is the only group with free slots and tile 0 always has one of them. The
node cache and the intersection partition answer after one cycle in this
phase, to keep each round trip short. Once the list is done, the deep
restart case runs in tile 0 (see Mutants and coverage), and then ports 1
to 3 let the parked rays finish.

The ports do not show which tile holds a ray, so the phase checks its
setting through the parked rays: all 64 in flight while the ports hold,
exactly 16 finished once port 0 is open, and still 16 finished and 48 in
flight after the list. A ray of the list that went to another group would
wait behind a held port, and the last check would fail. Every ray of the
list has its candidates checked against ``candidates.hex`` like the rest of
the scene. ``make bench`` on the bench of this document's change gives:

.. code-block:: text

   tile 0 phase: 504 rays of tile_zero.hex in 6462 cycles
   boxes            PASS  11.62 s
   bench: 38.6 s in all, 0 listed misses

The list takes 6,462 of the run's 20,567 cycles. The machine ran other
jobs at the time (a load average near 12 on 15 cores). Earlier the same
day, with a load near 5, the twelve runs took 29.5 s before this change,
``boxes`` 7.15 s of it. Sign-off's own measure of the twelve runs, against
its limit of 40 s, was 32.4 s in the tile's run and 33.9 s in the top's
(see Mutants and coverage).

The checks were seen to fail in a copy of the bench, on the RTL of commit
8c5bde4. With port 1 never held, the run fails with ``tile 0 phase: 39
parked rays in flight with every node-cache port held, expected 64`` and
both later checks. With port 0 never opened it fails with ``tile 0 phase: 0
parked rays finished through port 0, expected the 16 of group 0`` and then
the watchdog, and with port 1 opened as the list starts, with ``tile 0
phase: 48 rays in flight after the list and 32 parked rays finished,
expected 48 and 16``. Scene copies with one candidate of ray 2200 changed
in ``candidates.hex``, without ``tile_zero.hex`` and with a list that names
ray 8192 fail with ``tri0 candidate e60000626000 of ray 2200 is not among
the reference traversal's``, ``scene file ... is missing`` and ``...
names ray 8192 of a scene of 2506 rays``.

We also put hand-made faults into tile 0's box test, in a copy of the RTL
that switches them on by plusarg in that tile only, one for each box-test
mutant that survived the tile's first whole run. ``boxes`` fails on all
eight. The infinity test of the lower plane in the distance's operand
order, the overflow value of a distance rounded up, the infinity test of
the exit product's distance and the exponent of a plane offset of 2^129 or
more fail only in this phase (first at rays 2121, 2014, 2146 and 2088).
The rounding of a node origin, the operand order of a plane sum, the
normalization of a cancelling plane sum and a stuck bit of the reciprocal
direction already fail in the first half of the run, where tile 0 takes a
share of the scene's own rays. In the box-test unit bench, with each fault
moved to every axis in turn, each of the eight changes a hit bit in 1 to 18
of the 504 rays for every axis.

Run time
~~~~~~~~

Sign-off asks for all runs together to stay under 40 seconds, because gate
and mutant runs repeat them many times (``signoff help function``, and
``seconds`` in ``design.json``). A simulated core cycle costs about half a
millisecond on this machine whatever the traffic, since every clock edge
evaluates the triggers of the design's several hundred clock gates, so the
run time follows the cycles simulated. A build with ``OPT_FAST=-O2`` ran no
faster than the default ``-Os``, ``--threads 4`` took a fifth off the wall
time for four times the processor time, Verilator's own ``-O3`` had not
compiled after 15 minutes, and a fabric clock ten times slower saved 8%,
so the build options stay as they were. The bench now avoids waiting where
nothing is checked:

* bursts of one-visit rays hold the node-cache ports until the burst is in,
  in place of a 180-cycle cache;
* a burst waits only for the 40 quiet cycles that the drain before it has
  not already given, and a drain ends after 24 quiet cycles (a message
  reaches the result port within about 12 in an empty unit);
* the held-results rounds of ``registers`` wait for 100 quiet cycles, and
  the run sends the rest of its list at full rate once the ID reuse part
  is done;
* ``kill_reinstall``, the sustained part of ``donation`` and ``axis`` send
  their longest rays first, so that no run ends waiting for one ray;
* ``slow_cache`` takes rays of at most 32 visits, because a ray of 71
  visits behind its misses took 3,000 cycles after all the others.

============== ============ ===========
run            cycles       cycles
               before       after
============== ============ ===========
workload       4,301        4,285
backpressure   3,429        3,370
double_hit     5,812        5,747
kill_reinstall 6,295        5,052
overflow       4,699        4,683
donation       7,841        9,731
slow_cache     5,014        3,624
core_reset     1,486        1,471
fabric_reset   1,241        1,210
registers      6,084        3,953
axis           1,563        1,262
boxes          20,594       20,551
all twelve     68,359       64,939
============== ============ ===========

``donation`` grew by its stale export and round-trip cases and the longer
combs of its final burst, and ``boxes`` by one ``every_tile.hex`` burst.
``core_reset_short`` adds about 950 cycles to ``make bench`` while it stops
at its limit of 20 errors, and an estimated 2,000 once it passes. Run one
after the other, each run of the old bench beside the same run of the new,
with the machine at a load average near 15, the twelve runs took 43.3 s
before and 39.6 s after, and ``core_reset_short`` 0.5 s more. Sign-off's
own measure of the twelve was 33.8 s in its mutant run (see Mutants and
coverage) and 23.7 s in a later run of ``lock,design,bench,coverage`` on
the final bench, both at a load near 14. The cycles fell by 5% while the new checks were added, which is
not yet the wide margin under the limit that the gate and mutant runs want.

The deep restart case at the end of ``boxes`` (see Mutants and coverage)
adds 832 cycles with the node cache answering after one cycle, and brings
the twelve runs from 64,939 to 65,771 cycles (``boxes`` from 20,551 to
21,383). Its wall time could not be told apart from the machine's noise.
At a load average between 7 and 11, the same ``boxes`` program took 21.0 s
and 25.3 s in two runs a minute apart, and the bench before the change
20.8 s and 25.7 s. Sign-off's tile run on commit 910513b, which has the
deep restart case, measured the twelve runs at 34.3 s.

The case of a kill beside the second beat in ``donation`` adds 880 cycles
(``donation`` from 9,731 to 10,611, with two attempts of about 420 cycles
each), and brings the twelve runs to 66,651 cycles. At sign-off's rate on
commit 910513b (34.3 s for 65,771 cycles) that is about 0.5 s, or 34.8 s in
all, which has not been measured by sign-off itself. Each further attempt
costs about 420 cycles, so the six that the case allows at most would add
about 1,700 cycles, or 0.9 s, beyond these two. ``make bench`` took 44.2 s
at a load average near 2.

The export insert case adds two rounds, 283 cycles, to ``donation`` and the
stale leaf case 789 cycles to ``kill_reinstall``. With 22 cycles more in
``double_hit`` from the RTL of commit c3e181a, the twelve runs go from
66,651 to 67,745 cycles on that RTL (``donation`` 10,894, its recipient case
again in two attempts, and ``kill_reinstall`` 5,841). ``make bench`` took
36.0 s before the cases on the RTL before that commit, at a load average
near 4, and 34.4 s with them on that commit, at a load average near 2.

The stale node case adds 765 cycles to ``kill_reinstall`` (5,841 to
6,606), and brings the twelve runs from 67,068 to 67,833 cycles in ``make
bench`` on the RTL of c3e181a, with the bench of commit 7f249fa and of
this change (``registers`` now takes 3,276 cycles, where the sum above
counts 3,953). At sign-off's rate on commit 910513b that is about 0.4 s.
Four runs of ``make bench`` with each bench, taken in turn at a load
average near 10, gave 25.3 s to 40.5 s before and 24.7 s to 38.2 s after,
so the machine's noise hides the change.

Five-slot build
~~~~~~~~~~~~~~~

The specification allows three to six ray slots a tile, and the RTL and
the bench take the slot count and the sizes derived from it from
``RAY_SLOTS`` in ``rtl/rtu_pkg.sv``.
``make test-slots5`` builds the RTL and the bench in ``build/bench_slots5``
(``SLOTS5_BUILD``) from a copy of the package with ``RAY_SLOTS`` at 5 and
``RESULT_ENTRIES`` at 128, since each ray in flight holds a result entry and
five slots give 80 rays. The slot table then has 80 entries and each node
return FIFO 40. The target runs ``workload`` and prints its verdict and
figures like ``make bench``. It is not part of ``make test``, CI or the
sign-off runs, which take the package as it stands.

The node return FIFO pointers wrap at the 40 entries (D21), and ``make
test-slots5`` passes its workload at five slots:

.. code-block:: text

   window cycles 389 to 2741, 4702 node responses
   FIGURE node_visits_per_cycle 1.999
   FIGURE kill_reclaim_cycles_max 6
   rays sent 320, results 320, kills measured 156 (max 6 cycles), ...
   workload         PASS   2.67 s

The same workload gave 1.964 node visits a cycle at four slots. Both
figures come from the RTL of commit 9bfd4b2 (``make test-slots5`` and
``make bench``). Since group 3's arbiter took its spine register (commit
55fa8bf), the four-slot workload gives 1.961.

Murphi models
-------------

The ray-slot lifecycle is model-checked with Rumur in two models under
``model/murphi/``. ``make model`` installs Rumur if it is missing, compiles
each verifier with ``-O2 -mcx16`` and runs it with three threads and a limit
of five minutes. A run fails on an error, a time-out or an empty state
space. Three further runs each remove one rule of the design and must
fail, which shows that the checks can fail.

``slot_lifecycle.m`` models the messages between the top and the tiles: the
two-beat install and the kill on one pipeline to each tile, node requests
checked on arrival and granted into an in-order return FIFO with the entry
reserved at grant, a triangle port that can stall with its port register
held, cancellation by slot, candidates and misses, kills, completions and
exports on one in-order channel, donation with a reserved slot, the 2-bit
epochs, and the outside, which offers a ray ID again only after taking its
result. A message that a state does not expect is an error. It checks:

* ownership: a live tile slot is live in the slot table for the same ray
  and epoch unless its kill is on the way, and a live table entry has its
  tile slot, its install or its completion on the way;
* data: no node, miss, hit, completion or export is applied to a slot
  whose install count differs from its own (the model counts installs to
  eight, so a 2-bit epoch that has wrapped is caught);
* order and results: each ray gets one result, occluded exactly when an
  opaque hit of it was returned before its last completion, and no return
  FIFO overflows;
* deadlock: no reachable state without a move, and in the kill
  configuration, a state with no ray in flight is reachable from every
  state.

``kill_stage.m`` models the kill path cycle by cycle, one rule for each
clock edge: the two triangle port registers, the check stage, which reads
the slot table and the return FIFOs as they stood at the start of the cycle
and compares with the kill stage, the kill stage with its test and set of
the termination bit, ``tri0`` ahead of ``tri1`` (a ``tri1`` hit that lost
goes first in the next cycle), completions through the same stage one per
cycle, candidates checked on arrival, and the install and kill pipeline of
two cycles to the tiles. Results are taken at once and the lowest free ray
ID is offered again at once, so slots and IDs are reused as early as the
design allows. It checks one result per ray, the occluded flag against the
opaque hits, and the agreement of the tiles with the slot table.

The full model does not finish within five minutes, so ``make model`` runs
cut-down configurations:

============== ============================================ =============================
run            size                                         leaves out
============== ============================================ =============================
kill           2 tiles of 1 slot, 2 ray IDs, no donation,   donation, stack entries
               no stack, install counted to 8
donation       2 tiles of 1 slot, 1 ray ID reused, one      a second ray ID, the data
               export a ray, stack of 1, 2-entry return     check at eight installs (the
               FIFOs, triangle FIFO of 1                    epochs wrap, and the
                                                            ownership invariants catch
                                                            a stale message), the drain
                                                            check
kill_stage     2 slots, 2 ray IDs, 2 triangle ports with    node requests, donation,
               return FIFOs of 2 (``tri0``) and 1           outside waits on results
               (``tri1``), 2 candidates a slot              and rays, the drain check
============== ============================================ =============================

Every run also leaves out: two slots in one tile (so a donor and its
recipient are always in different tiles, and a ray waiting at the input
never competes with an export for the install bus in the message model),
the two beats of a node response (one message), the node buffer credits,
the restart flag and trail (exports are allowed from any slot with enough
stack entries), the AHB-Lite registers and resets. The message model lets
any component wait for any time, which covers every latency of the RTL but
not the bounds on them, and it takes each check and its action in one step,
so the same-cycle cases are left to the kill-stage model. ``make model``
prints the states, rules fired and time of each run.

===================== ============ ============= ======
run                   result       states        time
===================== ============ ============= ======
lifecycle_kill        no error     3,265,088     83 s
lifecycle_donation    no error     18,725,760    231 s
kill_stage            no error     3,543,986     95 s
lifecycle_no_cancel   error        168,434       2 s
kill_stage_no_test    error        945           0 s
kill_stage_no_arrival error        1,711,004     40 s
===================== ============ ============= ======

The times were taken with three threads on a machine shared with other
jobs and vary with its load. The donation run is the closest to the
five-minute limit (between 202 s and 231 s so far).

The models found two faults in the specification, now rows D18 and D19 of
the design review. A completion that waits at the top while its slot is
killed and reinstalled four times frees a live slot of a newer ray once the
2-bit epoch matches again, so a kill now also cancels the waiting
completions and exports of its slots. A candidate that arrives at the
arbiter in the cycle of its slot's kill escapes both the arrival check and
the cancel by slot, so the arrival check now also compares with the kill
stage. Three runs remove one rule each and must fail:
``lifecycle_no_cancel`` (the cancel of waiting completions),
``kill_stage_no_arrival`` (the arrival compare) and ``kill_stage_no_test``
(the test and set and the compare with the kill stage, which gives two
results for one ray).

Mutants and coverage
--------------------

Sign-off runs the testbench against mutants of the RTL, so every run must
fail on some mutant that changes its part of the design, and surviving
mutants call for new bench checks. The figures below come from
``signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit 0137c07 with the bench of the change that added the
cases of survivors 7, 9, 90, 98 and 99 (with ``slow_cache`` still at 48
visits). The run took the twelve runs of ``design.json``, without
``core_reset_short``.

============================== ===================== =====================
measure                        required              measured
============================== ===================== =====================
lines, all runs together       90%                   99.88% (1,646 of 1,648)
branches, all runs together    90%                   99.57% (692 of 695)
mutants over all modules       26 of 30 (85%)        30 of 30
mutants in control logic       14 of 20 (70%)        19 of 20
simulation time of all runs    under 40 s            33.8 s
============================== ===================== =====================

The simulation time was taken with the machine at a load average near 15
on 15 cores, against 32.2 s for the bench of commit b8380da at an unknown
load, so the two do not compare (see Run time). Coverage was the same in a
later run on the final bench, with ``slow_cache`` at 32 visits.

The uncovered lines and branches are the ``test_mode`` bypass of the reset
synchronizers, which no run selects, and the result queue's load of its
output register while ``res_ready`` is low. That load needs a stored result
behind an empty output register, and the queue never leaves one there,
because a result is stored only while the output register is full, and the
output register is refilled whenever it is emptied. The sum of two
infinities of opposite sign in the box test, which no run reached before,
now comes with the last rays of ``tile_zero.hex``. Four pieces of code that
no input reaches are left out with their reasons in
``signoff/rtu_top.toml``: the bottom entry of the short stack, which is only
filled by shifting, and the range guards on slot numbers from the tiles in
the two arbiters and the kill stage.

Several mutants sit in one instance only, such as one adder of one tile's
box test or one slot of one tile, so the bench reaches every instance on
purpose. The ``every_tile.hex`` rays and the fan and flood bursts put the
same case into every slot, the fabric reset case of ``fabric_reset``
times ``ray_in_ready`` against the synchronizer, and the held results of
``registers`` write every entry of the result queue. The last was added for
a mutant that never writes entry 29, which the earlier runs did not reach,
because a result is stored in the queue only while the output register is
full. The one surviving mutant is the result queue's load while
``res_ready`` is low stuck at 0 (control), which is the unreachable case
above: ``res_valid`` or an empty count holds in every state reached from
reset, since a result is stored only while ``res_valid`` is set and
``res_valid`` falls only with the count at zero, so ``load_idle`` is always
0 and the mutant changes nothing.

The draw before this change left five more, each now caught:

* the sticky bit of tile 6's x exit distance with bit 1 of its shift
  amount stuck, which leaves the two highest of the dropped bits out of the
  sticky bit when the exponents differ by 5, 6, 9, 10, 13 or 14. It changes
  a hit only when the sticky bit alone rounds an exit distance up onto the
  ray's ``t_min``. The box-test vectors now end with 300 such exits
  (``sticky_cases`` in ``model/box_vectors.py``), nine of which the fault
  changes in the box-test unit bench, and vector 20005, whose sticky bit
  only the middle one of its three dropped bits sets, goes to every tile
  in ``boxes`` (ray 2506);
* the restart trail of tile 13 with bit 1 of the write depth stuck in the
  compare for depth 4, so that a write at depth 6 also writes depth 4. A
  restart reads that entry only from trail depth 6 on, which the combs of
  12 levels in ``boxes`` never reach. The final burst of ``donation`` now
  takes combs of 14 levels, which restart at depth 6;
* the node buffer of tile 1 that never marks entry 0 half full, so a node
  landing there moves to the front one cycle late. Only timing changes,
  which the round trip of every tile now bounds;
* the donation unit holding ``ray_in_ready`` low in the cycle of a dropped
  export, now bounded by the stale export case;
* tile 9 never declining an export request, which kept its reservation
  until a later donor came. Every tile now declines requests before a
  burst that needs all 64 slots.

The tile's own draw takes its 50 mutants from the tile's RTL and puts each
into ``u_tile_0`` of the same bench (``instance`` in
``designs/rtu_tile.json``). Its runs were the top's first eleven until
``boxes`` joined them, so both levels now run the same twelve. The figures
come from ``signoff run signoff/rtu_tile.toml --only
lock,design,bench,mutants`` on the RTL and bench of commit b8380da, which
adds the short core resets, against the tile's first whole run (run 32).
The same draw on the bench before the short resets gave the same figures
and survivors:

============================== =============== ============ ============
measure                        required        run 32       now
============================== =============== ============ ============
mutants over all modules       26 of 30 (85%)  18 of 30     26 of 30
mutants in control logic       14 of 20 (70%)  16 of 20     16 of 20
simulation time of all runs    under 40 s      21.2 s       26.8 s
============================== =============== ============ ============

The eight mutants gained all sit in tile 0's box test, and ``boxes``
catches each of them: the infinity test of the lower plane of the z axis
and of the exit distance of the x axis, the overflow value of the x axis's
upper distance, the rounding of the y node origin, the operand order and a
reciprocal direction bit of the x axis, the exponent of a z plane offset
and the normalization of a cancelling z plane sum.

The tile's whole run was repeated on the bench of commit a0843f6, with
the same draw (``runs/tile_route.rst``). It caught 27 of 30 mutants and 16
of 20 in control logic, and seven survived. The message credit register
reset to 1, a survivor of the earlier draw, was caught by ``axis``. We put
each of the seven into a copy of the RTL outside the repository, switched
on by a plusarg in ``u_tile_0`` alone, and ran the twelve runs of this
bench on it (seed 1, as ``make bench``):

======== ================================== ===================================
survivor fault                              outcome
======== ================================== ===================================
4        bit 2 of the candidate's slot      no port shows it
         register set while ``send`` is low
16       bit 4 of the candidate's ray ID    no port shows it
         register inverted while
         ``ray_id_read`` is low
27       ``!kills_pending`` stuck at 1 in   caught by ``donation``
         ``start``
90       ``kills_pending`` stuck at 0       caught by ``donation``
         (control)
97       epoch compare stuck at 1 in        open, only timing shows it
         ``back_fresh`` (control)
105      the trail written on a request at  no port shows it
         depth 0 (control)
107      slot 0's write of trail entry 14   caught by ``boxes``
         inverted (control)
======== ================================== ===================================

Survivors 4 and 16 change the candidate register only in cycles without a
candidate, since both registers load on every send and ``cand_valid``
follows ``send`` a cycle later. The tile's ports do show the changed bits,
but the triangle arbiter's tile queues load slot, epoch and data only with
``cand_valid``, so no output of the unit depends on them. The bench cannot
reach the tile's ports.

Survivor 105 writes trail entry 15 on every request for a restart root.
That entry is read only as the trail of a node at depth 15 visited in
restart mode. Restart mode ends at the node above the trail depth, and the
trail depth is the depth of a node, at most 15 by the specification, so it
never visits depth 15 and entry 15 is never used.

Survivor 107 never writes trail entry 14 of slot 0, which then keeps its
initial value. The entry is read only by a restart whose trail depth is
15, at the node of depth 14, where it selects the children pushed again.
That node's children after ``trail[14]`` were all visited before the
restart, so the correct read pushes none of them. Sign-off's mutant runs
start from all ones (``+verilator+rand+reset+1`` in the command file of
each mutant run), so the stale entry holds 3 and pushes none either, and
no ray can show the fault through the stored entry. The trail read also
sees a write of the same cycle, though, and with the fault that bypass is
on for slot 0 whenever slot 0 is not writing and the tile's request
register holds a request at depth 15, whatever its slot. The read then
returns that request's child index.

The check comes at the end of the tile 0 phase of ``boxes``, while groups
1 to 3 still hold their parked rays, so that two rays sent one after the
other take slots 0 and 1 of tile 0. The first is a deep restart ray. Its
spine of ten levels pushes one side node a level, so the ninth push drops
the oldest entry, and the side node of level 1 heads a chain down to a
node of depth 14 whose inner children 0 and 2 lie at depth 15. The stack
empties at the second of them, and the restart walks the trail down to
depth 14, where ``trail[14]`` is 2. The model's tile traversal gives 48
visits and 12 candidates (``test_deep_restart_tree``). The second is a
chain ray of 16 levels, which ends with a request for child 0 at depth 15.
The node cache holds three responses, so that this request comes after
the deep ray's second request for its node of depth 14 and before that
node starts, with no request between. The deep ray's last node before its
restart waits until the chain ray's root is requested, its restart root
waits until the chain ray's first child is requested, and its node of
depth 14 waits on its second fetch until the chain ray's request for depth
15. The run fails if the chain ray's request does not come after the deep
ray's, and prints both cycles
(``deep restart case: depth 14 requested again at cycle 21163, the chain's
depth 15 at 21165``).

With the fault switched on, ``boxes`` fails with ``ray 2512 (ID 186): 13
candidates, reference 12``, from all ones as sign-off starts and from
zeros. The RTL passes from zeros, from all ones and from random state
(``+verilator+rand+reset+2``, seed 7), and so does the copy with no fault.
An earlier form of the case, the deep restart ray alone in ``overflow``,
caught the fault from zeros only, since it relied on the stored entry.

Survivors 27 and 90 let a slot start although a kill of its ray ID arrives
with the second install beat. Only an export can meet this, when its donor
is killed in the cycle after the top has sent beat 0. The slot then runs
for a ray that the top has freed, and its request for the exported node is
dropped at the node arbiter, so it shows only when the request waits for a
credit until the slot's next install and leaves in the cycle of that
install's beat 1, with the new epoch. The case of ``donation`` described
under Kill beside the second beat builds this in tile 0. With either fault
switched on in ``u_tile_0``, ``donation`` fails from all ones, as sign-off
starts, and from zeros, with four candidates of the exported node for the
new ray (``tri0 candidate 0600f0000a00 offered for ray ID 6 (ray 3009), whose
traversal has no candidate``, and three more). The other eleven runs pass
on the copy with survivor 27 from all ones. The RTL passes ``donation``
and the other runs from zeros, from all ones and from random state
(``+verilator+rand+reset+2`` with seeds 7 and 11), and so does the copy
with no fault. The case took two attempts from zeros and from all ones and
one with each random seed. The copies with a fault also fail ``donation``
with seeds 3 and 5 from all ones and 7 and 11 from random state. In a copy of the bench whose attempts never set
``DONATE``, so that no export is made, ``donation`` fails with ``recipient
case not reached: no donor's hit in the cycle after its export's beat 0 in
6 attempts``.

Survivor 97 let a node of a killed slot leave the back entries of the node
buffer as if it were fresh, once the slot was live again with a new epoch.
On that RTL only the head of the back entries was compared, so the fault
changed only when the node's buffer was freed. Since commit c3e181a every
back entry and every leaf-queue entry dies in the first cycle in which its
slot is not live at its epoch, as the tile interface's one-cycle clear of a
killed slot's buffered node requires, and the head's compare no longer
carries the check alone.

The ``fault`` copies of survivors 4, 16, 97 and 105 passed all twelve runs
of the bench before the case of survivors 27 and 90, as these readings
expect, and the copy of survivor 97 passes all twelve runs of this bench
from all ones. Sign-off's tile run of ``lock,design,bench,coverage,mutants``
on commit 910513b, the bench before this case, caught 27 of 30 mutants and
17 of 20 in control logic, with 107 caught by ``boxes`` and 4, 16, 27, 90,
97 and 105 surviving. The same run on commit 73e54c8, which adds this
case, caught 28 of 30 and 18 of 20, so sign-off's own draw confirms 27 and
90 as caught, and 4, 16, 97 and 105 survive (``runs/tile_route.rst``, run
120).

The RTL of c3e181a gives a new draw. The same tile run on the bench of
commit 1d69162 caught 28 of 30 and 19 of 20. Its survivors are 4 and 16,
the candidate register faults above, and 104, the trail written on a
request at depth 0, which is survivor 105 of the earlier draw. The top's run
of ``lock,design,bench,coverage,mutants`` on the same commit caught 30 of
30 and 19 of 20, with the result queue's ``load_idle`` surviving as
before, and coverage of 99.88% of lines and 99.57% of branches. We also saw the deep restart case's
order check fail once, in a copy of the bench that sends the chain ray
together with the deep ray, where the chain ray finishes first (``deep
restart case not reached: depth 14 requested again at cycle -1, the chain's
depth 15 at 20650``).

The bench was also run from all-ones and random initial state
(``+verilator+rand+reset+1`` with seed 3, and ``+verilator+rand+reset+2``
with seeds 7 and 11) on the RTL of commit 9bfd4b2, where every run passes.
No run was made on a netlist.

Not yet verified
----------------

* Gate-level runs of the bench on the synthesized and routed netlists come
  with the sign-off runs. The bench has only been run on the RTL, from zero,
  all-ones and random initial state.
* Core resets shorter than the five cycles of the integration notes are in
  ``core_reset_short``, which fails on this RTL (D28) and is not among
  sign-off's runs. The 1-cycle reset inside that run is not reached, since
  the run stops at the 2-cycle one.
* The scan shift simulation through every chain, and the four-state
  simulation in which no control output is unknown after reset, are the
  project's own scripts and run with ``make signoff``.
* The cases of rows D18 and D19 have directed phases (at the start of the
  ``donation`` and ``backpressure`` runs), but the ports cannot show that a
  completion really waited through four reinstalls, or that a candidate was
  really sent in its ray's kill cycle; the phases check the outcome and that
  the case was reached. The node-request form of D19 has no directed phase.
* The triangle staging rules (one candidate a row a cycle, a lone row taking
  ``tri0`` first) are not checked by the bench. Of the newest CTRL value,
  sent after a write during SYNC_BUSY, only ENABLE is checked, at
  ``ray_in_ready``.
* The hit stream phase sees the kill stage only through the results and
  the reinstall of waiting rays. It does not show when the slot table frees
  each slot.
* The models do not cover two slots in one tile, a second ray ID in the
  donation configuration, or the same-cycle cases of node requests, which
  follow the rules checked for candidates.
* The stale node case sees tile 0's node buffers only through the order of
  the answers at ``nc0`` and the held answer to B's root, and it brings the
  slot's epoch back by reservations alone. By reading the RTL, four
  installs cannot do it, since the front node that holds the stale node
  also keeps every later ray of that tile from fetching its root, so none
  of them can finish and free the slot.
* A second opaque hit of a ray that waits in the kill queue is dropped by
  the ray's termination bit. By reading the RTL, the earliest reuse of the
  ray's ID clears that bit in the cycle after the last hit that can wait
  behind the first has reached the kill stage, so the margin is one cycle. No case holds
  the kill queue full behind a ray whose ID is offered again at once.
* The tree check of candidates is strong only for the bench's own rays.
  The rays of a scene file share one or a few roots, so a candidate of one
  of them sent under another's ID passes it.
* The case in ``donation`` that catches survivors 27 and 90 reaches the
  kill beside beat 1 by a check at the ports, but the return of tile 0's
  credit in the cycle of the new ray's beat 1 is not seen there, so a
  change of the install or credit latency could leave the case reached
  without the catch.
