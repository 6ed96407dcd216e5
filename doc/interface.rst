Rognac-RTU interface
====================

``rtu_top`` takes rays on one port and returns one result for each of
them on another. In between it fetches nodes through four node-cache ports
and sends triangle candidates through two triangle ports, and software
controls it through a small AHB-Lite register block on its own clock. The
data formats (ray, node, candidate, hit result and ray result) are given in
the specification under "Data formats", and this document gives the rest of
what is seen at the ports and in the registers.

Conventions
-----------

Every data interface is a valid/ready pair. A transfer takes place at a
rising edge of its clock when valid and ready are both high. Once a sender
raises valid, it holds valid and the data unchanged until the transfer takes
place. A sender never waits for ready before raising valid, and ready may
depend on valid. The RTU follows these rules on every output, and it expects
them on every input.

Bit 0 is the least significant bit. Every core port is timed on ``clk``, and
every AHB-Lite port on ``hclk``. The budget column gives the part of the
clock period that belongs to the other end (the input or output delay). It
applies to both edges of the data and is counted from the mean clock arrival
at our registers. Each port is driven by ``BUFx2_ASAP7_75t_L`` and loaded
with 5 fF.

Clocks, resets and test
-----------------------

==================== ===== ===== =========================================
port                 dir   width meaning
==================== ===== ===== =========================================
``clk``              in    1     core clock, 900 MHz (1,111 ps)
``rst_n``            in    1     core reset, active low, asynchronous
                                 assertion
``hclk``             in    1     fabric clock, 400 MHz (2,500 ps),
                                 asynchronous to ``clk``
``hresetn``          in    1     fabric reset, active low, asynchronous
                                 assertion
``scan_en``          in    1     scan shift enable
``test_mode``        in    1     test mode: reset synchronizers bypassed,
                                 clock gates enabled by ``scan_en``
``scan_in[65:0]``    in    66    scan chain inputs
``scan_out[65:0]``   out   66    scan chain outputs
==================== ===== ===== =========================================

In the ``func`` mode the test ports are held constant (``scan_en`` = 0,
``test_mode`` = 0) and get 50% of the core period as budget. In the
``shift`` mode both clocks run at 10 ns with ``scan_en`` = 1, and every port
gets 50% of that period. Chains 0 to 63 belong to the tiles (four for each
tile) and chains 64 and 65 to the top level, one for each clock domain. The
order of the chains is set by the scan insertion and is given in the
integration notes.

Each tile chain ends in a register of the top level next to its pin
(``u_scan_end``, clocked by ``clk``): ``scan_out[4t + c]`` is the value that
chain ``c`` of tile ``t`` gave at its tile's ``scan_out[c]`` one ``clk``
cycle earlier, in every mode. That register has no reset. In the ``shift``
mode it is one more stage of the chain, and in the ``func`` mode nothing
reads the port.

Ray in
------

======================= ===== ===== =================================== ======
port                    dir   width meaning                             budget
======================= ===== ===== =================================== ======
``ray_in_valid``        in    1     a ray is offered                    555 ps
``ray_in_ready``        out   1     the RTU can accept a ray            555 ps
``ray_in_data[319:0]``  in    320   ray, with the BVH root as node      555 ps
                                    pointer and zero flags
======================= ===== ===== =================================== ======

``ray_in_ready`` is high only when all of these hold: ``CTRL.ENABLE`` is set
as seen by the core, the core is out of reset, a ray slot is free, a
result-queue entry is free, and the install bus is idle. It can be low for
long stretches under load. After a ray is accepted in cycle a,
``ray_in_ready`` is low in cycles a+1 and a+2, so the next ray can be
accepted in cycle a+3 at the earliest, or a+4 when the install waits for a
slot (see the specification, Dispatch). The sender must not offer a ray ID
whose result it has not yet taken from the result port.

Result
------

=================== ===== ===== ========================================== ======
port                dir   width meaning                                    budget
=================== ===== ===== ========================================== ======
``res_valid``       out   1     a ray result is offered                    555 ps
``res_ready``       in    1     the receiver takes it                      555 ps
``res_data[15:0]``  out   16    {ray ID [15:8], zero [7:1], occluded [0]}  555 ps
=================== ===== ===== ========================================== ======

Every accepted ray gives exactly one result. The result is occluded (1) when
an opaque hit of the ray was accepted before its last slot completed, and
not occluded (0) otherwise. Results leave in the order in which they were
decided, which is not the order in which rays arrived. The result queue has
an entry reserved for every ray in flight (``RESULT_ENTRIES``, given in the
specification under Results), so ``res_ready`` low never stops traversal.
It does stop new rays once every entry is taken.

Node-cache ports
----------------

There are four ports, k = 0 to 3. Port k serves the tiles of columns 2k and
2k+1 (tiles 2k, 2k+1, 2k+8 and 2k+9).

========================== ===== ===== =============================== ======
port                       dir   width meaning                         budget
========================== ===== ===== =============================== ======
``nc<k>_req_valid``        out   1     a node is requested             445 ps
``nc<k>_req_ready``        in    1     the cache takes the request     445 ps
``nc<k>_req_addr[31:0]``   out   32    node byte address, bits 5:0     445 ps
                                       zero
``nc<k>_rsp_valid``        in    1     a response beat is offered      445 ps
``nc<k>_rsp_ready``        out   1     the RTU takes the beat          445 ps
``nc<k>_rsp_data[255:0]``  in    256   node beat                       445 ps
========================== ===== ===== =============================== ======

Each request is answered by exactly two response beats, beat 0 first, and
responses return in request order. The two beats of one node need not be in
consecutive cycles. The RTU can hold ``nc<k>_rsp_ready`` low, for example
while a tile has no free node buffer. A request stays on the port unchanged
until it is accepted, even after the ray that made it has been killed. Its
response is then taken and dropped, so the cache sees no difference. A new
request of a killed ray is first offered in cycle n+7 at the latest, where n
is the cycle in which a triangle port accepted the opaque hit that killed
it. Each opaque hit that the kill stage takes ahead of that one adds a
cycle, up to n+11 (see the specification, Kill and reclaim). The RTU
never has more than ``2 x 4 x RAY_SLOTS`` requests outstanding on one port
(32 at four slots per tile).

Triangle ports
--------------

There are two ports, j = 0 and 1.

========================== ===== ===== =============================== ======
port                       dir   width meaning                         budget
========================== ===== ===== =============================== ======
``tri<j>_cand_valid``      out   1     a triangle candidate is offered 500 ps
``tri<j>_cand_ready``      in    1     the partition takes it          500 ps
``tri<j>_cand_data[47:0]`` out   48    {ray ID [47:40], triangle       500 ps
                                       address [39:0]}
``tri<j>_hit_valid``       in    1     a hit result is offered         500 ps
``tri<j>_hit_ready``       out   1     the RTU takes it                500 ps
``tri<j>_hit_data[8:0]``   in    9     {ray ID [8:1], opaque hit [0]}  500 ps
========================== ===== ===== =============================== ======

Every candidate is answered by exactly one hit result on the same port, and
hit results return in candidate order on each port. A non-opaque hit is
returned as a miss (bit 0 clear). The ray ID in a hit result must be the one
of its candidate. As on the node-cache ports, a candidate stays on the port
until it is accepted even after its ray was killed, and its hit result is
then taken and ignored. The two ports' ``tri<j>_hit_ready`` are always
equal. Outside a core reset they are low for at most two cycles in a row,
while opaque hits wait for the kill stage, which takes one a cycle.

Any tile's candidate can be given to either port, and once offered it waits
on that port. Both ports must therefore accept every candidate in bounded
time: a port whose ready is held low forever can hold back a ray that has a
candidate waiting on it.

AHB-Lite port
-------------

================= ===== ===== ============================================ =======
port              dir   width meaning                                      budget
================= ===== ===== ============================================ =======
``hsel``          in    1     slave select                                 1,000 ps
``haddr[11:0]``   in    12    byte address                                 1,000 ps
``htrans[1:0]``   in    2     transfer type (IDLE, BUSY, NONSEQ, SEQ)      1,000 ps
``hwrite``        in    1     write when high                              1,000 ps
``hsize[2:0]``    in    3     transfer size, only 2 (32 bits) is accepted  1,000 ps
``hburst[2:0]``   in    3     ignored                                      1,000 ps
``hprot[3:0]``    in    4     ignored                                      1,000 ps
``hwdata[31:0]``  in    32    write data                                   1,000 ps
``hready``        in    1     the previous transfer has completed          1,000 ps
``hreadyout``     out   1     this slave completes the data phase          1,000 ps
``hrdata[31:0]``  out   32    read data                                    1,000 ps
``hresp``         out   1     0 OKAY, 1 ERROR                              1,000 ps
================= ===== ===== ============================================ =======

The port follows AMBA 3 AHB-Lite. An address phase is taken when ``hsel``,
``hready`` and ``htrans[1]`` are high. A transfer normally has no wait state.
A 32-bit access to an unused offset, a transfer with another size or an
unaligned address, and a write to STATUS get the two-cycle ERROR response
(``hreadyout`` low with ``hresp`` high, then both high) and change nothing.
IDLE and BUSY transfers get a zero-wait OKAY response.

Registers
~~~~~~~~~

======= ======== ==== ===== ==================================================
offset  name     type reset bits
======= ======== ==== ===== ==================================================
0x000   CTRL     RW   0x2   [0] ENABLE: the core accepts rays.
                            [1] DONATE: idle tiles receive donated subtrees.
                            [31:2] reserved, read as zero, writes ignored.
0x004   STATUS   RO   --    [0] CORE_RESET: the core is in reset.
                            [1] SYNC_BUSY: a CTRL value is on its way to the
                            core. [2] IDLE: no ray is in flight.
                            [31:3] reserved, read as zero.
======= ======== ==== ===== ==================================================

A write to CTRL takes effect in the register at the end of its data phase,
so a read in the next transfer returns the new value. The value then crosses
to the core with a request and acknowledge handshake, and SYNC_BUSY is high
from the cycle after the write until the core has acknowledged it and the
handshake has returned to idle. Software
that needs the core to have seen a change polls STATUS until SYNC_BUSY is
clear. A CTRL write while SYNC_BUSY is set is accepted without a wait state,
and the newest value is sent once the transfer in progress is acknowledged.
A read of STATUS returns the bits as they stand at the ``hclk`` edge that
ends its address phase. CORE_RESET and IDLE come from the core through
two-flop synchronizers. Counting ``hclk`` edges from the event, edge 1 being
the first after it, a read whose address phase ends at edge 3 or later
returns the new value when the event is a change of ``rst_n`` or a transfer
at ``ray_in`` that clears IDLE. After a transfer at ``res`` that sets IDLE
it is edge 4, because IDLE changes one ``clk`` cycle after the transfer.
Each figure is one edge more when a synchronizer takes the change late. A
ray is in flight from its acceptance at ``ray_in`` until its result has
been taken at ``res``, so IDLE is set only when the result queue is empty
as well.

Clearing ENABLE stops new rays only. Rays in flight finish and their results
are delivered. Clearing DONATE stops new export requests, and a donation in
progress completes.

Where requests meet
-------------------

The table lists every case where two requests can meet on one slot, ray ID
or port, and what is seen. "Free order" means that the outcome does not
depend on which request is handled first, so the testbench must accept
either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Install and traversal update on one register-file slot in one cycle
     - Cannot occur. Install writes only a free slot and the update only a
       live slot whose epoch matches, and a slot being installed is not
       live until beat 1 has been written. A read of a slot in the cycle of
       a write to it returns the new data, from either write port.
   * - Kill of a ray and a complete install of the same ray ID
     - A tile sees a kill before any install that the top sent after it, so
       a ray installed after its ID was killed is not affected. A slot live
       when the kill arrives is freed.
   * - Kill of a ray during a half-sent install (beat 0 delivered, beat 1
       not yet, or in the same cycle as the kill)
     - Beat 1 is still written, and the slot is left free. No node request
       is issued for it and no completion is sent.
   * - Kill of a ray whose donated install has been granted but has not
       sent beat 0
     - The install is dropped and the reserved slot is freed.
   * - Two opaque hits of one ray, on ``tri0`` and ``tri1`` in one cycle
     - The ``tri0`` hit kills the ray. The ``tri1`` hit finds the ray's
       termination bit set and is dropped. One occluded result is given.
   * - Two opaque hits of one ray in adjacent cycles on one port, or two
       triangles of one leaf both hit
     - The first hit kills the ray, and the second is found stale in the
       check stage or finds the termination bit set. One occluded result.
   * - Opaque hit of a ray and the completion of another slot of that ray
     - Free order as seen at the ports: the result is occluded. If the
       completion reaches the kill stage first, the ray still has a live
       slot, so no result is pushed for it. A completion that reaches the
       stage after the kill is stale and is dropped.
   * - Last completion of a ray and a kill of it
     - Cannot occur. A slot completes only when every candidate it sent has
       returned a miss, so no opaque hit of the ray is outstanding.
   * - Export of a subtree and a kill of its ray
     - If the kill is decided first, the export is stale and its reserved
       slot is freed. If the export was taken first, the donated slot is
       freed by the kill like every other slot of the ray. One occluded
       result either way.
   * - Export of a slot and a later completion of the same slot
     - The export is always handled first, because both use one channel
       from the tile in order. The donated slot is live before the
       completion arrives, so the ray is not finished early.
   * - Completion or export still waiting at the top when its slot is
       killed
     - It is cancelled with the slot's other queued work. A cancelled
       export frees its reserved slot.
   * - A ray offered while an export has arrived
     - The export takes the install bus first, and ``ray_in_ready`` stays
       low until its two beats have been sent.
   * - Two tiles with requests for one node-cache port, or sixteen tiles
       with candidates for the triangle ports
     - Round-robin grant. The order between tiles is free.
   * - Ray ID reuse
     - A ray ID may be offered again once its result has been taken. Work
       of the old ray still queued in the RTU carries the old slot epochs
       and is cancelled or dropped, and never affects the new ray.
   * - AHB-Lite access while ``rst_n`` is low (core reset)
     - The access is served normally. STATUS reads CORE_RESET = 1 (after
       the synchronizer lag). A CTRL write is stored, and SYNC_BUSY stays
       set until the core is out of reset and has taken the value.
   * - AHB-Lite access in the first cycle after the core reset ends
     - Served normally. STATUS can still read CORE_RESET = 1 for up to
       four ``hclk`` cycles. The fabric side sends CTRL to the core again,
       so SYNC_BUSY is set until the core has acknowledged it.
   * - Ray offered in the first cycle after the core reset ends
     - Not accepted. ``ray_in_ready`` stays low until every part of the
       core has left reset (see Resets) and the core has received CTRL with
       ENABLE set. The ray waits on the port.
   * - AHB-Lite access while ``hresetn`` is low (fabric reset)
     - No transfer takes place. ``hreadyout`` is high and ``hresp`` OKAY,
       as AHB-Lite requires during reset, and the address phase is
       ignored.
   * - AHB-Lite access in the first cycles after the fabric reset ends
     - An address phase in the two ``hclk`` cycles after ``hresetn`` rises
       is captured, and its data phase is held with ``hreadyout`` low until
       the synchronized reset has ended. It is then served with the reset
       values (a read of CTRL returns 0x2), and STATUS reads SYNC_BUSY = 1
       until the core has acknowledged 0x2 (see Resets).
   * - Ray offered during or after a fabric reset alone
     - The core's copy of CTRL is cleared and then set to 0x2 (see Resets),
       so ``ray_in_ready`` is low until ENABLE is written again and has
       reached the core. Rays in flight finish and their results are
       delivered.

Resets
------

A core reset (``rst_n`` low) alone clears every ray slot, the slot table, the
termination mask, the result queue and every FIFO, and clears the core's
copy of CTRL. Rays in flight get no result, and their IDs are free again. The
node cache and the intersection partition share ``rst_n`` and drop their
outstanding transfers too, so no response or hit result of a request made
before the reset may arrive after it.

The reset reaches the core ports at different times, because it travels
from the west column to the east column through the spine (see the
specification's section on resets). The table counts rising edges of
``clk``, where edge 1 is the first edge after ``rst_n`` changes. Each port is
low from the edge in the first column on, and can first rise at the edge in
the second column. The synchronizer may take ``rst_n`` one edge later, which
moves both figures by one. The table holds for a core reset of the minimum
low time in the integration notes or longer.

============================================= ================ ==============
ports                                         low from edge    can rise at
                                              after ``rst_n``  edge after
                                              falls            ``rst_n`` rises
============================================= ================ ==============
``ray_in_ready``, ``res_valid``               3                13
``tri<j>_cand_valid``, ``tri<j>_hit_ready``   3                13
``nc<k>_req_valid``, ``nc<k>_rsp_ready``      4                13
============================================= ================ ==============

So the RTU takes no ray, node-cache response or hit result before the 14th
edge after ``rst_n`` rises. With CTRL.ENABLE set and nothing else holding it
low, ``ray_in_ready`` rises at edge 13 too, because CTRL has reached the core
again by edge 10. Two other synchronizers lie on CTRL's way back, ``rst_n``
into the fabric domain and the request into the core, and when both take
their inputs one edge late, ``ray_in_ready`` can rise as late as edge 15. A
port can still take a transfer at any edge up to the one in the first
column, and the reset then drops it. The node cache and the intersection
partition share ``rst_n`` and drop their side of it too.

A fabric reset (``hresetn`` low) alone sets CTRL to 0x2 and clears the
core's copy of CTRL. Traversal goes on, and no core port changes except
``ray_in_ready``, which is low from the fourth ``clk`` edge after
``hresetn`` falls, or the fifth when the synchronizer takes the fall late.
When the reset ends, the fabric side sends 0x2 to the core, so
STATUS.SYNC_BUSY reads 1 until the core has acknowledged it, and the core
is left with DONATE set and ENABLE clear.
