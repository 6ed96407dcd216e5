Rognac-RTU specification
========================

The Rognac-RTU answers shadow-ray occlusion queries for one ray-tracing core.
Rays arrive on the west edge and are installed into ray slots of sixteen
identical traversal tiles (``rtu_tile``, instances ``u_tile_0`` to
``u_tile_15``). Each tile walks a four-wide compressed bounding volume
hierarchy (BVH) by fetching nodes through four node-cache ports on the east
edge. Leaf hits become triangle candidates, which leave through two triangle
ports on the west edge to the intersection partition. The first opaque hit of
a ray stops its work in every tile, and its result (occluded or not) leaves
through the result port. The unit runs at 900 MHz (1,111 ps) at the slow
corner (SS, 0.63 V, 100 C) in ASAP7.

This document fixes the data formats, the arithmetic of the box test, the
traversal rules and the interface between the tiles and the top level.
``interface.rst`` specifies the top-level ports and the AHB-Lite registers,
and ``integration.rst`` covers resets and ray ID reuse at the chip level.

Data formats
------------

Ray
~~~

A ray is 320 bits, on ``ray_in_data`` and in every ray slot.

========= ===================================================================
bits      field
========= ===================================================================
31:0      origin x (FP32)
63:32     origin y (FP32)
95:64     origin z (FP32)
127:96    reciprocal direction x (FP32)
159:128   reciprocal direction y (FP32)
191:160   reciprocal direction z (FP32)
223:192   t_min (FP32)
255:224   t_max (FP32)
263:256   ray ID
295:264   node pointer: the BVH root on input, 64-byte aligned
319:296   flags: zero on ``ray_in_data``; inside a tile they hold traversal
          state (see `Ray slots`_)
========= ===================================================================

Node
~~~~

A node is 64 bytes, delivered as two 256-bit beats, beat 0 first. Node
addresses are byte addresses and 64-byte aligned.

Beat 0:

========= ===================================================================
bits      field
========= ===================================================================
31:0      node origin x (FP32)
63:32     node origin y (FP32)
95:64     node origin z (FP32)
103:96    scale exponent x (8 bits, scale is 2^(e-127))
111:104   scale exponent y
119:112   scale exponent z
151:120   child base pointer, 256-byte aligned
183:152   triangle base pointer
191:184   child 0 metadata
199:192   child 1 metadata
207:200   child 2 metadata
215:208   child 3 metadata
255:216   reserved, ignored
========= ===================================================================

Child metadata: bit 7 valid, bit 6 leaf, bits 5:3 reserved (ignored),
bits 2:0 triangle count minus one (a leaf holds 1 to 8 triangles).

Beat 1: child k (0 to 3) occupies bits 48k+47:48k, holding six unsigned
8-bit quantized planes in this order from the low byte: lo_x, lo_y, lo_z,
hi_x, hi_y, hi_z. Bits 255:192 are reserved and ignored.

An internal child k has node address ``{child_base[31:8], k[1:0], 6'b0}``.
Triangle i (0 to count-1) of leaf child k has the 40-bit triangle address
``{tri_base[31:0], k[1:0], i[2:0], 3'b000}``, so triangle records are
8-byte aligned.

Triangle candidate, hit result and ray result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is ``{ray ID [47:40], triangle address [39:0]}``. A hit result
is ``{ray ID [8:1], opaque hit [0]}``; a 0 in bit 0 is a miss (a non-opaque
hit counts as a miss for a shadow ray). Results return in candidate order on
each triangle port.

A ray result ``res_data`` is ``{ray ID [15:8], reserved zero [7:1],
occluded [0]}``.

The 24-bit float
----------------

The box test computes in a 24-bit float (FP24): sign in bit 23, an 8-bit
exponent with bias 127 in bits 22:15, and a 15-bit fraction in bits 14:0.

* Exponent 0 is zero. Results never have a nonzero fraction with exponent 0,
  and a zero result is always +0 (all bits zero).
* Exponent 255 is infinity. A result infinity has a zero fraction. There is no
  NaN.
* Denormals are flushed. An FP32 input with exponent 0 reads as +0, and an
  FP32 input with exponent 255 reads as infinity of its sign (NaN included).

Every operation computes the exact real result of its operands and rounds it
once, either down (RD, toward minus infinity) or up (RU, toward plus
infinity):

* Zero: an exact zero gives +0.
* Normal range: the significand is rounded to 16 bits (implicit one and 15
  fraction bits) in the given direction. A carry out of the significand
  raises the exponent.
* Overflow (the rounded magnitude is 2^128 or more): RU gives +inf for a
  positive value and -MAX for a negative one; RD gives +MAX for a positive
  value and -inf for a negative one. MAX has exponent 254 and fraction all
  ones.
* Underflow (a nonzero magnitude below 2^-126): a result rounded away from
  zero (RU of a positive value, RD of a negative one) becomes the smallest
  normal of that sign (exponent 1, fraction 0). A result rounded toward zero
  becomes +0. This keeps the test conservative.
* Undefined cases: an addition of infinities of opposite effective sign gives
  -inf under RD and +inf under RU. A product of zero and infinity gives -inf
  under RD and +inf under RU. So such an axis sets no limit on the interval.

* Infinite operands: where the result is an infinity by the rules of real
  arithmetic (an infinity plus a finite value, for example), it is exact in
  either direction. The overflow rule applies only to finite results.

Conversions from FP32 are written RD32(x) and RU32(x). The product of two
infinities, or of an infinity and a nonzero finite value, is an infinity
with the product's sign.

Box test
--------

The box test checks one child box against the ray per cycle. All child boxes
are expanded conservatively, so that the test never misses a box that exact
arithmetic would hit.

For each axis a of x, y and z, with node origin ``n_a``, scale exponent
``e_a``, ray origin ``o_a`` and reciprocal direction ``r_a`` (all FP32), and
the child's quantized planes ``lo_a`` and ``hi_a``:

1. The ray's sign decides which plane is near: if the sign bit of ``r_a`` is
   0, the near plane is ``lo_a`` and the far plane ``hi_a``; otherwise the
   near plane is ``hi_a`` and the far plane ``lo_a``.
2. Plane expansion. A lower plane is ``RD(RD32(n_a) + lo_a * 2^(e_a-127))``,
   and an upper plane is ``RU(RU32(n_a) + hi_a * 2^(e_a-127))``. The product
   ``q * 2^(e-127)`` is exact, even outside the FP24 range (from 2^-127 up
   to 255 x 2^128), and only the sum is rounded.
3. Distance to the plane. If ``r_a`` has sign 0, the near distance is
   ``dn = RD(near - RU32(o_a))`` and the far distance
   ``df = RU(far - RD32(o_a))``. If ``r_a`` has sign 1, the near distance is
   ``dn = RU(near - RD32(o_a))`` and the far distance
   ``df = RD(far - RU32(o_a))``.
4. Plane crossing. ``tn_a = RD(dn * R)``, where R is ``RD32(r_a)`` if ``dn``
   has sign 0 and ``RU32(r_a)`` otherwise. ``tf_a = RU(df * R)``, where R is
   ``RU32(r_a)`` if ``df`` has sign 0 and ``RD32(r_a)`` otherwise.
5. Interval. ``near = max(RD32(t_min), tn_x, tn_y, tn_z)`` and
   ``far = min(RU32(t_max), tf_x, tf_y, tf_z)``. The child is hit when it is
   valid and ``near <= far``.

The pipeline has seven stages, one child a cycle: each directed-rounding
addition takes two (operand ordering, then alignment, sum and
normalization), the plane sum and the distance take two each, and the
product and the interval test take the last three.

Comparisons are on values, so +0 equals the other zero of an input that was
flushed (the arithmetic only ever produces +0). As an example, a ray with
origin (1, 0.5, 0) and reciprocal direction (+inf, +inf, 1) against the box
x 0..1, y 0..1, z 5..6 gives ``df = 0`` on x, so ``tf_x = +inf``; the x and y
axes set no limit and the box is hit on [5, 6].

Traversal
---------

Ray slots
~~~~~~~~~

Each tile holds ``RAY_SLOTS`` ray slots (3 to 6, planned 4). A slot is free or
live. A live slot holds the ray (320 bits), its 2-bit epoch, its current node
pointer and depth, its restart root, its short stack, its restart trail, the
number of its outstanding candidates, and whether it has a node request
outstanding. The epoch is given by the top at each install. Every entry of a
tile pipeline (box test, leaf expansion, request and candidate queues)
carries its slot's epoch, and an entry whose epoch no longer matches its
slot's is dropped.

The register file keeps 296 of the ray's 320 bits in each slot: the flags
are zero on input and are not stored, and an export sends them as zero. In a
live slot the node pointer field holds the restart trail, and the restart
root and current node are kept in the traversal control.

Order of children
~~~~~~~~~~~~~~~~~

A node's four children are tested in index order, one per cycle. Every leaf
child that is hit is expanded into triangle candidates at once, one
candidate per cycle, in index order. Of the internal children that are hit,
the first in index order is visited next, and the others are pushed onto the
short stack so that the lowest index pops first. A node with no internal hit
child pops the stack. Index order rather than distance order is used because
a shadow ray needs any hit, not the nearest.

Testing stops after the last valid child, and a node with no valid child
tests child 0 once. A slot's next node enters the box test only when its
previous node has left it. Leaf children reserve an entry of the tile's
eight-entry leaf queue when they enter the box test, and a slot holds at
most 63 candidates without a returned result; beyond that its candidates
wait.

Short stack
~~~~~~~~~~~

Each slot has eight stack entries of {node pointer [31:6], depth [3:0]}. A
push onto a full stack drops the oldest entry and sets the slot's restart
flag. Depth is counted from the restart root (depth 0), and a BVH is at most
16 levels deep below any restart root: nodes lie at depths 0 to 15.

Restart trail
~~~~~~~~~~~~~

Each slot keeps the path to its current node: ``trail[d]`` (2 bits, d = 0 to
15) is the index of the child taken at depth d, so the current node at depth
D has the path ``trail[0..D-1]``. Descending into child k from depth d sets
``trail[d] = k``. Popping an entry of depth d sets ``trail[d-1]`` to the
entry's child index (node pointer bits 7:6) and the depth to d.

A restart is decided only when the slot must pop (after a node with no
internal hit child, or at the end of restart mode) and finds its stack empty.
Popping the last entry does not itself start one. If the restart flag is then
set, the slot restarts; otherwise it completes. Let D be the depth of the
node it has just visited. Every node before that node
in depth-first index order is finished, and every node after it is not. The
slot clears the restart flag, records D as its trail depth, and fetches the
restart root again. While its depth d is below D, a node is visited in
restart mode: no candidates are emitted (its leaves were expanded at the
first visit), internal hit children with an index above ``trail[d]`` are
pushed (highest index first, so the lowest pops first, as in normal mode),
children at or below it are not, and the slot descends into child
``trail[d]`` if d < D-1. At d = D-1 the finished node is not fetched again:
the slot pops its stack instead, and leaves restart mode. With D = 0 there is
nothing left and the slot completes. Each restart begins from a later node in
the fixed order, so a ray cannot loop. The stack can overflow again during
or after a restart, which starts another.

Completion
~~~~~~~~~~

A slot completes when its stack is empty, no restart is pending, no node
request is outstanding, and every candidate that it sent has returned a miss.
It then sends a completion to the top and becomes free.

Donation
~~~~~~~~

On an export request from the top, a tile picks a live slot with two or more
stack entries and no restart flag, removes that slot's oldest stack entry and
sends it with the ray as an export: the ray's node pointer is the entry's
node pointer, which becomes the restart root of the new slot at depth 0. If
no slot qualifies, the tile declines. A donor that overflows its stack later
may traverse the donated subtree again on its restart; this only repeats
work.

Tile interface
--------------

The tile's ports face the spine. Top-to-tile messages need no flow control:
the top only sends what the tile can take. Tile-to-top channels use credits:
the tile may send when its credit count for the channel is above zero; the
count starts at 2 after reset, falls by one at each send and rises by one at
each credit pulse from the top. A node response is credited the other way:
the top starts with 3 credits for each tile (``NODE_BUFFERS``), one for
each of the tile's node buffers, and the tile pulses ``nrsp_credit`` in the
cycle a node's last child enters the box test, one cycle before its buffer
is free, or when a dropped node leaves.

============================ ===== ==========================================
port                         dir   meaning
============================ ===== ==========================================
``clk``                      in    core clock
``rst_n``                    in    core reset, synchronous, active low,
                                   already synchronized by the top
``scan_en``, ``test_mode``   in    scan shift enable, test mode
``scan_in[3:0]``             in    scan chain inputs
``scan_out[3:0]``            out   scan chain outputs
``inst_valid``               in    install beat
``inst_beat``                in    0: ray bits 319:160, 1: ray bits 159:0
``inst_slot[2:0]``           in    slot
``inst_epoch[1:0]``          in    the slot's new epoch
``inst_data[159:0]``         in    ray beat
``kill_valid``               in    kill a ray ID
``kill_ray_id[7:0]``         in    ray ID to kill
``nrsp_valid``               in    node response beat
``nrsp_beat``                in    0 or 1
``nrsp_slot[2:0]``           in    slot
``nrsp_epoch[1:0]``          in    epoch of the request
``nrsp_data[255:0]``         in    node beat
``nrsp_credit``              out   a node buffer was freed
``nreq_valid``               out   node request
``nreq_slot[2:0]``           out   slot
``nreq_epoch[1:0]``          out   slot's epoch
``nreq_addr[25:0]``          out   node address bits 31:6
``nreq_credit``              in    credit for ``nreq``
``cand_valid``               out   triangle candidate
``cand_slot[2:0]``           out   slot
``cand_epoch[1:0]``          out   slot's epoch
``cand_data[47:0]``          out   candidate
``cand_credit``              in    credit for ``cand``
``tret_valid[1:0]``          in    a candidate of triangle port j returned
                                   a miss
``tret_slot[5:0]``           in    slot, three bits for each port
``tret_epoch[3:0]``          in    epoch, two bits for each port
``xreq_valid``               in    export request
``msg_valid``                out   completion or export message
``msg_kind[1:0]``            out   0 completion, 1 export beat 0, 2 export
                                   beat 1, 3 export declined
``msg_slot[2:0]``            out   slot (the donor's for an export)
``msg_epoch[1:0]``           out   slot's epoch
``msg_data[159:0]``          out   export beat in install beat format, zero
                                   otherwise
``msg_credit``               in    credit for ``msg``
============================ ===== ==========================================

Install. The top installs a ray into a free slot with two beats in
consecutive cycles, beat 0 first, so the ray ID arrives with beat 0. The slot
becomes live after beat 1 and issues its first node request for the node
pointer.

Kill. ``kill_valid`` clears every slot whose ray ID equals ``kill_ray_id``
within one cycle, with its stack, buffered node, queued candidates and
outstanding count, and makes it free. An install whose beat 0 carries the
killed ray ID and whose beat 1 has not yet arrived, or arrives in the same
cycle as the kill, is completed but leaves the slot free. A kill never
produces a completion message. A kill at the tile pins in cycle n frees the
slots from cycle n+2, so a request, candidate or completion of the killed
ray can still leave the tile in cycle n+1; the top drops it by its slot-table
check.

Node requests and responses. A slot has at most one node request
outstanding. A response beat whose slot is free or whose epoch differs from
the slot's is dropped; a dropped node frees its buffer and is credited.

Candidates. Each candidate raises the slot's outstanding count, and each
``tret_valid`` bit with a matching slot and epoch lowers it. Opaque hits do
not come back to the tile: the top kills the ray instead.

Export. ``xreq_valid`` asks for one export. The tile answers with exactly one
message sequence: either an export (kind 1 then kind 2, in consecutive
messages) or a decline (kind 3). Completions and exports share the ``msg``
channel in order, so a completion never overtakes an export of the same slot.

Top level
---------

Tiles and groups
~~~~~~~~~~~~~~~~

Tiles 0 to 7 form the upper row from west to east, and tiles 8 to 15 the
lower row, mirrored, so tile t+8 sits below tile t. Node-cache port g serves
group g, the tiles of columns 2g and 2g+1 in both rows: tiles 2g, 2g+1, 2g+8
and 2g+9. Slots are named by (tile, slot), and the top keeps a slot table
with the state (free, reserved, live), ray ID and 2-bit epoch of each of the
``16 x RAY_SLOTS`` slots.

Dispatch
~~~~~~~~

``ray_in_ready`` is high when the unit is enabled (the ``CTRL.ENABLE``
register bit as seen by the core), the core is out of reset, a slot is free,
a result-queue entry is free to reserve, and the install bus is idle. A ray
accepted at the port reserves a result entry, clears its ray ID's bit in the
termination mask, and is installed into a free slot of the group with the
most free slots, as counted three cycles before the install starts (the
lowest group number on a tie, then the lowest tile and slot). The slot's
epoch is incremented at each install. The install bus carries one beat per
cycle to every tile, with the tile number alongside, and each install takes
two consecutive beats. It reaches the tiles through two registers, one in
the west column and then a copy for each group in the cell strip beside the
group's four tiles, so that no register drives the bus along the whole
spine.

A ray accepted in cycle a starts its install in cycle a+1, and its two
beats reach the tile in cycles a+4 and a+5. The slot is picked in cycle a.
When the chosen group has no free slot left by then, for example because
the install before took its last one, the install waits one cycle, and its
beats and the next acceptance (see the interface, Ray in) come one cycle
later. A donation can delay it further. An export that waits for the bus
goes first (see Donation), and a slot reserved for a donation in cycle a
holds up the pick.

Node-cache arbitration
~~~~~~~~~~~~~~~~~~~~~~

Each group has one arbiter, placed in the east column beside its port. It
takes node requests from the four tiles' request queues in round-robin order
and holds the granted request in the port register until the port accepts
it. Each grant reserves an entry in the group's return FIFO of
``2 x 4 x RAY_SLOTS`` entries of (tile, slot, epoch, cancelled); a grant is
only made while an unreserved entry exists, so a request that is offered at
the port always has its entry. Once ``nc<k>_req_valid`` is high, the request
is held unchanged until it is accepted, even if its slot is killed; its
entry is then marked cancelled. Response beats return in request order: the
head entry of the FIFO names the tile and slot, a cancelled entry's two
beats are taken and dropped, and the entry is freed after the second beat.
The arbiter sends a node to a tile only while it holds a node-buffer credit
for that tile; otherwise it holds ``nc<k>_rsp_ready`` low.

The requests and the credits of each group cross the spine between the
tile and the arbiter through one register. No logic sits between these
registers. The groups lie from about 850 um (group 0) to about 130 um
(group 3) from their port. Group 3 needs the register for the slot table
view, which travels with the requests and comes from the west column, a
die width away.

Each register adds one cycle to the round trip of a node visit. Responses
keep their single spine register, which sits midway between the port and
the group, with the tile decoded at the port, so they add no cycle.

The slot table is a die width away, so the arbiter works from the spine's
view of the table: its live flags, epochs and kill pulses, delayed by
``SPINE_STAGES`` (2) registers, and then by the same registers as the
requests, so that a request is checked against the view as it stood when
the request left its group. Requests of a killed slot that are still in the
request queues are cancelled when the delayed kill pulse arrives, and a
request is checked against the view when it enters its queue. A request of
the killed ray that is granted before the delayed pulse arrives has its
return FIFO entry marked cancelled by that pulse, and a tile drops any
response for a slot that is free or has a new epoch.

Triangle arbitration
~~~~~~~~~~~~~~~~~~~~

Every tile can reach both triangle ports. Candidates wait in a two-entry
queue per tile, placed in the spine beside the tile. Each group of four tiles
picks one candidate a cycle from its tiles' queues in round-robin order into
a group register, and the candidate then crosses the spine to the west
column through ``SPINE_STAGES`` (2) pipeline registers into a four-entry
queue for the group. These registers never stall: a group picks only while
it holds a credit for its west queue, and each credit returns through the
same number of registers. In the west column the first ready group from the
round-robin pointer takes ``tri0`` if it is open and ``tri1`` otherwise, and
the second ready group takes ``tri1`` when ``tri0`` took the first. The
pointer then moves past the last group served. A port is open when its port
register is empty or being accepted and its return FIFO has an unreserved
entry. A candidate that meets no wait is offered on its port six cycles
after the tile sends it, and each group offers at most one candidate a
cycle.

The tile queues check arrivals and kills against the spine's view of the
slot table (see Node-cache arbitration). A candidate is checked again
against the slot table itself when it enters its west queue, and the slot
pulses of the kill register, one cycle after the kill stage, cancel queued
candidates there by slot. A candidate of a killed slot therefore reaches a
port only when its grant falls in the kill cycle or the cycle after it. Its
return FIFO entry is then pushed already cancelled. The other rules of node
requests apply: a return FIFO for each port with entries reserved at the
port grant, and stability once ``tri<j>_cand_valid`` is high. Each return
FIFO has 32 entries, which carry the candidate's tile, slot, epoch and ray
ID. An entry is checked against the slot table when it is written and is
cancelled in place when its ray is killed or its slot completes, so the
check stage reads the entry alone. A hit result pops its port's FIFO. A miss for a live entry is returned
to its tile on ``tret`` through three registers, the last of them beside
the tile's group. An opaque hit for a live entry is a kill. Triangle
addresses are 8-byte aligned, so bits 2:0 of ``tri<j>_cand_data`` are
driven as zero and the top does not store them.

Kill and reclaim
~~~~~~~~~~~~~~~~

A hit result that is accepted at a triangle port in cycle n is in the port
register in cycle n+1. In cycle n+2 it pops its return FIFO entry and is
checked: the entry must not be cancelled and its slot and epoch must still be
live, and a kill of the same ray ID in the next stage in that cycle makes it
stale too. In cycle n+3 the kill stage tests and sets the ray's bit in the
256-bit termination mask in one step. If the bit was clear, the stage frees
every slot of that ray ID in the slot table, cancels the queued requests and
candidates of those slots and marks their return FIFO entries cancelled,
pushes the occluded result into the result queue, and sends the kill to the
tiles, which see it three cycles later through the same pipeline as the
install bus. If the bit was set, the hit is dropped. From cycle n+3 the slots
count as free at the dispatcher, six cycles within the bound of nine. Hits
on both triangle ports in one cycle are taken by the kill stage one per
cycle, ``tri0`` first, and a ``tri1`` hit that lost to ``tri0`` goes first
in the next cycle, so a stream of ``tri0`` hits cannot starve ``tri1``.
They wait in a kill queue between the check and kill stages. With opaque
hits on both ports in every cycle the queue holds up to four of them, so the
kill stage takes the last one at cycle n+7, when its slots count as free, and
its result reaches ``res_valid`` and a waiting ray is taken at n+9. Rays
waiting for the slots of several kills in a row are taken at the dispatch
rate, three or four cycles apart (see Dispatch). The bench measures at those
ports, so its hit stream gives nine, the bound. The port readies hold the
hits off before the queue can grow past four. Hits go ahead of messages.

Messages cross the spine like candidates: a two-entry queue per tile beside
the tile, a group pick into a group register, two pipeline registers and a
four-entry queue for each group in the west column, from which the kill
stage takes one message at a time, round robin over the groups. A tile's
messages stay in order on this path. The kill cancels completions and
exports of the killed slots wherever they wait, in the tile queues through
the delayed kill pulse and in the west queues by the kill register's slot
pulses, one cycle after the kill stage. A message is checked
against the spine's view when it enters its tile queue and against the slot
table itself when it enters its west queue, so one sent in or after the
kill cycle is cancelled too. A cancelled export frees its reservation like
a decline. Export beats travel west on a chain of one register per group,
which brings them to the west column before their messages reach the kill
stage, and export requests reach the tiles through two spine registers.
Without this, a completion that waits while its slot is reinstalled four
times would match the wrapped epoch and free a live slot of a new ray.

Completions go through the same stage, one per cycle. A completion with a
live slot and epoch frees the slot; if no other slot of that ray ID is then
live, the stage sets the ray's termination bit and pushes the not-occluded
result. A donation in flight needs no reservation here: the export travels
ahead of the donor's completion on the donor's ``msg`` channel, so the
donated slot is live before the donor's slot is freed. A stale completion is dropped.

Donation
~~~~~~~~

While no ray was offered at ``ray_in`` in the cycle before and
``CTRL.DONATE`` is set, the
donation unit reserves a free slot and sends an export request to the next
tile in round-robin order that holds a live slot, one request at a time. A
decline frees the reservation. An export whose donor slot and epoch are
still live and whose ray has no termination bit set is installed into the
reserved slot with the donor's ray ID, ahead of any ray waiting at the
input; the reserved slot becomes live for that ray when the export's beat 0
is processed, before the donor's later completion. A stale export frees the
reservation.

Results
~~~~~~~

Each accepted ray has one reserved entry in the result queue, and its
result is pushed exactly once. Results leave in the order they are pushed.
The queue has ``RESULT_ENTRIES`` entries, which the package sets by hand
beside ``RAY_SLOTS``. Its pointers wrap at a power of two, so it is the
smallest power of two that holds one ray for each of the ``16 x RAY_SLOTS``
slots, which is 64 at three or four slots a tile and 128 at five or six.

AHB-Lite registers
~~~~~~~~~~~~~~~~~~

The AHB-Lite port runs on ``hclk`` and decodes ``haddr[11:0]``. Only 32-bit
(``hsize`` = 2), word-aligned transfers are accepted; any other size, an
unaligned address, an undefined address or a write to a read-only register
gets the two-cycle ERROR response. ``hburst`` and ``hprot`` are ignored.
Writes take effect at the end of their data phase. A transfer takes no wait
state, except as stated under resets.

======= ======== ==== ======= ===============================================
offset  name     type reset   bits
======= ======== ==== ======= ===============================================
0x000   CTRL     RW   0x2     [0] ENABLE: the core accepts rays;
                              [1] DONATE: idle tiles receive donated subtrees
0x004   STATUS   RO   --      [0] CORE_RESET: the core is in reset;
                              [1] SYNC_BUSY: a CTRL value is on its way to
                              the core; [2] IDLE: no ray is in flight
======= ======== ==== ======= ===============================================

CTRL is sent to the core over a request and acknowledge handshake that holds
the value until it is acknowledged. The core's copy of CTRL only changes
through it. STATUS bits are synchronized into the fabric domain, and the
interface gives how many ``hclk`` edges a read lags the core by.

Resets
~~~~~~

``rst_n`` and ``hresetn`` are asynchronous, active low at the pin. Each is
synchronized into its own domain by two flip-flops and used synchronously, and
each is also synchronized into the other domain. In ``test_mode`` the
synchronizers are bypassed, so the resets follow their pins.

* A core reset alone clears every ray slot, the slot table, the termination
  mask, the result queue and every FIFO, drops the transfers outstanding on
  the node-cache and triangle ports (which share ``rst_n``), holds
  ``ray_in_ready``, ``res_valid``, every ``*_req_valid``, ``*_cand_valid``,
  ``*_rsp_ready`` and ``*_hit_ready`` low, and clears the core's copy of
  CTRL. The fabric side sees STATUS.CORE_RESET. When the core reset ends, the
  fabric side sends CTRL to the core again.
* A fabric reset alone sets CTRL to its reset value (0x2) and clears the
  core's copy of CTRL. When the reset ends, the fabric side sends 0x2 to the
  core, so SYNC_BUSY reads 1 until the core has acknowledged it, and the
  core is left with DONATE set and ENABLE clear. The core accepts no ray
  until ENABLE is written again. Rays in flight finish normally.
* A crossing transfer holds its request and data until acknowledged, and the
  receiving side ignores a request while the sending domain is in reset.
* An AHB-Lite address phase that arrives while the fabric side's synchronized
  reset is still active (in the two ``hclk`` cycles after ``hresetn`` rises)
  is captured by a register that only the pin reset clears; its data phase is
  held with ``hreadyout`` low until the reset ends, and is then served.

The core reset leaves its synchronizer in the west column and is carried east
along the spine by a chain of registers, one for each group and one for the
east column, so that it crosses the die in steps of about a group's width
(250 um) rather than in one cycle. Each group's register resets that group's
four tiles and its spine registers: the install and kill valid registers of
its tiles, their part of the slot table view, and the spine registers of its
node requests, credits and responses. The east column's register resets the
four node arbiters. The chain starts four cycles into a release delay in the
west column, which stretches even a one-cycle reset so that every region is in
reset at once for at least one cycle. The west column's own logic stays in
reset until the end of the release delay, which is the cycle in which the east
column leaves reset, so no port takes a transfer while any logic behind it is
still in reset.

The node cache shares ``rst_n``, so the node-cache ports must go low early in
a core reset, well before the reset has travelled along the spine. Their
valid and ready registers (``nc<k>_req_valid``, ``nc<k>_rsp_ready``) take a
reset register of their own in the east column. It is fed with the
synchronized core reset, the stretch point of the release delay and the last
group register, so it falls one edge after the synchronizer, stays low
through the stretch and rises with the east column's register. The port
registers therefore hold their reset values from edge 4 to the release after
a core reset of any length, one cycle included.

Edge 4 is as early as the ports can follow the pin, because the synchronizer
takes two edges and the reset then needs one register to cross the die. A
node cache that leaves reset with ``rst_n`` before edge 4 still sees the
ports offer requests from before the reset, and it takes them. The fabric
side learns of a core reset through its own synchronizer on ``hclk``, which
can miss a pulse shorter than one fabric period, and then CTRL is not sent
to the core again. These two limits set the minimum low time of ``rst_n``
(see the integration notes).

The table gives, for each region, the core clock edge at which its registers
first take their reset values, counted from the fall of ``rst_n``, and the
first edge at which they leave them, counted from the rise of ``rst_n``. Edge
1 is the first rising edge of ``clk`` after the pin changes, and the
synchronizer can take the change one edge later, which moves every figure by
one.

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - region
     - reset from
     - in reset at edge
     - released at edge
   * - CTRL crossing, core side
     - synchronizer
     - 3
     - 3
   * - west column: dispatch, slot table, kill stage, donation, result
       queue, triangle arbitration, candidate and message queues
     - synchronizer and release delay
     - 3
     - 13
   * - spine registers of group g, and the valid input registers of its
       tiles
     - group register g
     - 5 + g
     - 9 + g
   * - the rest of each tile of group g
     - the tile's own register
     - 6 + g
     - 10 + g
   * - east column: node arbiters
     - east register
     - 9
     - 13
   * - east column: node-cache port registers
     - port register
     - 4
     - 13

The candidate and message queues of each tile, and the group picks behind
them, sit in the spine beside their tiles but still take the west column's
reset. STATUS.CORE_RESET follows ``rst_n`` through its own synchronizer into
the fabric domain, so it can clear up to ten core cycles before the west and
east columns leave reset.

RTL freeze
----------

The RTL was frozen at commit 58f900d. Its one change since, commit c3e181a,
mends three defects that failing tests showed: an export in the cycle of an
insert at the bottom of the short stack lost a subtree, queued leaf work and
buffered nodes of a killed slot could pass for the work of the slot's next
ray, and STATUS.SYNC_BUSY read clear in the two transfers right behind a
CTRL write. The sign-off runs on the routed tile (runs 50 and 53) and on the
routed top (run 114), made on the RTL before it, call for no further change:

- equivalence, gate-level simulation of the final netlists, the scan shift
  of every chain and the four-state check after reset pass at both levels
  (at the top, 5 of 57,488 compare points of equivalence rest on random
  simulation rather than a proof);
- the top's setup misses come from wires after the global route (placed
  with ideal clocks at +1.7 ps, and -649.3 ps on the global route's
  parasitics from the same netlist), not from logic depth;
- resets shorter than the integration notes' minimum of five cycles fail
  (D28), and no change to the synchronous reset chain can close that, so
  the minimum stands as an integration constraint.

The top stays over the cell-count bar of sign-off (about 12,000 cells
specified; 65,126 after synthesis), listed in ``signoff/pending``.

From the freeze on, a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, and its commit message names it.
