Rognac-RTU design review
========================

The plan was reviewed before any RTL was written, by working concrete cases
through it: pin and area counts against the floorplan, timing budgets, clock
and power plans, and the hazards of the ray-slot lifecycle. Each row below
gives a case that fails under the first plan, its severity, the fix now in
the specification and the floorplan, and the testbench run, model or flow
run that covers it. Rows D12 to D17 come from a second reading of the fixed
plan, and D18 and D19 from the Murphi models of the ray-slot lifecycle. The
table was
written before the RTL, so the runs it names are planned and the
verification plan says which of them exist.

Rows D20 to D27 come from a review of the changes made after the RTL was
written: the seven-stage box test, the third node buffer, the staging of
triangle candidates through the spine, and the top's pipelining, which
put every cross-die path between registers and added a cycle to the round
trip of groups 0 to 2. The review worked its cases on the built RTL and
bench, with the latency sweep and the five-slot run made on copies. Rows
marked open are the next work. Row D28 comes from the bench's reset checks
after the reset was pipelined along the spine.

A serious finding gives a wrong result, a hang or a missed target. A minor
one is a wrong estimate that the first synthesis or run would have shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Two opaque hits of one ray, on ``tri0`` and ``tri1`` in one cycle or
       in adjacent cycles on one port. The second hit reads the slot table
       before the first hit's free is written, passes the live check and
       pushes a second result and kill. The result queue overruns its
       reservations, and a reused ray ID can get the old ray's result.
     - serious
     - The kill stage tests and sets the ray's termination bit in one
       step. Same-cycle hits are taken ``tri0`` first, and the check stage
       compares its ray with the kill stage. Completions of one ray pass
       the same stage one per cycle.
     - ``double_hit`` (same cycle, adjacent cycles, two triangles of one
       leaf); Murphi model (two hits and two completions of one ray).
   * - D2
     - A kill frees a slot while box tests of the old ray's node are in
       the pipeline. The new ray is installed, and the old tests retire
       into it, push the old children onto its stack and issue a second
       node request for the slot.
     - serious
     - Every tile pipeline entry carries the slot's 2-bit epoch. The kill
       squashes the slot's entries, and a write-back, push, request or
       candidate with a stale epoch is dropped.
     - ``kill_reinstall`` (kills while the node is in the box test, all
       slots busy, rays waiting); Murphi model (stale node responses and
       candidates).
   * - D3
     - A candidate of a killed ray waits at a stalled ``tri0``. The slot
       runs three short rays and its epoch wraps to the old value, so the
       old candidate is accepted and its opaque hit kills the fourth ray.
     - serious
     - Queued requests and candidates of a killed slot are cancelled by
       slot at the arbiters, and a return entry whose slot and epoch are
       stale is marked cancelled.
     - ``backpressure`` (``tri0_cand_ready`` low for 200 cycles across
       kills and short rays); Murphi model (stalled triangle port).
   * - D4
     - ``rst_n`` pulses while the node cache holds a request. After reset
       the cache returns the old response first, and every later response
       on that port belongs to the previous request. The triangle ports
       shift the same way.
     - serious
     - The node cache and the intersection partition share ``rst_n``, so
       a core reset drops every outstanding transfer on both sides. Rays
       in flight get no result and their IDs are free again. Stated in the
       interface and integration documents.
     - ``core_reset`` (``rst_n`` alone in mid-traffic, with the bench's
       cache and partition reset too, and a ray and a register access in
       the first cycle after).
   * - D5
     - ``hresetn`` alone in mid-traffic leaves the core's copy of ENABLE
       at 1 while the register reads 0. A fabric reset during a crossing
       changes the data that the core may be capturing. After a core reset
       the core's copies are 0 while the registers read enabled.
     - serious
     - Each reset is also synchronized into the other domain. A fabric
       reset clears the core's copies, the fabric side resends CTRL after
       a core reset, data is held until acknowledged, and a transfer from
       a domain in reset is ignored.
     - ``fabric_reset`` (``hresetn`` alone in mid-traffic and during a
       CTRL write); ``core_reset``; ``registers``.
   * - D6
     - The top asks for an export while the input is briefly empty. By
       the time the export arrives a ray is waiting, so under sustained
       input the donation never starts and the donor ray's result waits
       until the input runs dry.
     - serious
     - A free slot is reserved when the export is asked for, and an
       arrived export takes the install bus ahead of the input.
     - ``donation`` (input briefly empty, then sustained, with every
       result inside the stated bound); Murphi model (donation
       configuration).
   * - D7
     - All 16 slots of a group have a request outstanding. A kill cancels
       one entry in place, the slot is reinstalled and its root request
       becomes the 17th entry of a 16-entry return FIFO, so a tag is
       overwritten and a ray is lost. At six slots a group has 24 slots.
     - serious
     - Return FIFOs of twice the group's slots, cancelled entries count
       toward full, and no grant while full. The same for the triangle
       return FIFOs.
     - ``slow_cache`` (every slot outstanding behind miss latency, with
       kills and reinstalls, where an overwritten tag shows as a wrong
       result or a hang); Murphi model (FIFO bound invariant).
   * - D8
     - Along the easternmost column about 2,000 wires (four node-cache
       buses, the install, export, triangle and kill paths and the last
       arbiter's links) share a 68 um spine that offers 1,487 usable M4
       and M6 tracks, before the supply via stacks take more.
     - serious
     - A 75 um spine with a 55 um routing band free of cell rows (M2, M4
       and M6 usable, supply on M7 and above) between two 10 um cell
       strips. The die is re-solved to about 830 x 237 um at 3.5:1.
     - First top-level global route: overflow and congestion map of the
       spine, in the run record.
   * - D9
     - In ``func`` the test ports got 50% of the core period, so
       ``scan_en`` and ``test_mode`` had to reach about 6,000 scan-enable
       pins in each tile up to 770 um away in about 1,003 ps. They arrive
       at 1,059 to 1,252 ps.
     - serious
     - ``scan_en`` and ``test_mode`` are constants by case analysis in each
       mode, and each chain ends in a register placed next to its
       ``scan_out`` pin. No limit is changed.
     - Sign-off timing of the top in ``func`` and ``shift``; the scan
       shift simulation and the floorplan check of chain ends.
   * - D10
     - The tile's own flops come to about 5,500 scan flops (about 2,000
       um2), so 30,000 cells need about 4,700 um2 and not 4,100. The
       planned outline would start at 69% to 76% utilization.
     - minor
     - Cell area planned at 4,700 um2 and the outline re-solved at 62%
       to about 96 x 79 um.
     - First tile synthesis: cell count and area, and the outline derived
       from them.
   * - D11
     - The round-trip terms add to 26 cycles plus up to 3 for a later
       first hit child, so 29 and not 28. A pop costs one more. The box
       tester's sharing and the slot turnover (about 30 cycles a ray) were
       left out, and with them two visits per cycle needs about ten visits
       a ray.
     - minor
     - Round trip stated as 29 cycles with three cycles of margin, and
       the workload's scenes average at least twenty visits a ray.
     - ``workload`` (``FIGURE node_visits_per_cycle`` over a steady
       window); the round-trip derivation in the floorplan document,
       including the three-slot case.
   * - D12
     - An axis-parallel ray has an infinite reciprocal direction on the
       other axes. A plane at zero distance gives zero times infinity in
       the box test, which is undefined, and a box that the ray touches
       could be missed.
     - serious
     - Zero times infinity gives minus infinity under RD and plus infinity
       under RU, so such an axis sets no limit on the interval.
     - ``axis`` (axis-parallel rays that touch box faces); the box-test
       vectors of the reference model.
   * - D13
     - A kill arrives while a donated ray is half installed (beat 0 sent,
       beat 1 not yet). The top frees the slot, but the tile completes the
       install and leaves a live slot that the top believes free.
     - serious
     - An install whose beat 0 carries the killed ray ID is completed but
       leaves the slot free. A donated install that has not sent beat 0
       is dropped by the kill.
     - ``donation`` (kills timed against the donated install); Murphi
       model (donation configuration).
   * - D14
     - A stale candidate waits at the triangle arbiter while its slot is
       reinstalled four times, so the 2-bit epoch matches again when it is
       granted.
     - serious
     - A request or candidate is checked against the slot table when it
       arrives at the arbiter, and every kill cancels the waiting work of
       its slots by slot, whatever the epoch.
     - ``backpressure``; Murphi model (kill configuration, epoch checked
       with a 3-bit install count).
   * - D15
     - Cancelling a request that is already in a port register would drop
       ``nc<k>_req_valid`` or ``tri<j>_cand_valid`` before ready, which the
       valid/ready rules forbid.
     - serious
     - A request in the port register is held unchanged until accepted,
       and only its return entry is marked cancelled. Its response is
       taken and dropped.
     - ``backpressure`` and ``slow_cache``, with the bench's check that
       valid and data are held until ready; Murphi model (cancelled entry
       in the triangle port register).
   * - D16
     - A return FIFO checks for space at grant but pushes the entry when
       the port accepts the request. Grants made while earlier requests
       wait in the port register overrun the FIFO.
     - serious
     - The entry is reserved at grant, so a request offered at the port
       always has its entry.
     - ``backpressure`` (``nc<k>_req_ready`` and ``tri<j>_cand_ready``
       stalled, so grants meet a held port register) and ``slow_cache``;
       Murphi model (FIFO bound invariant).
   * - D17
     - ``hresetn`` rises and the master starts an access in the next
       cycle, while the fabric side's synchronized reset is still active.
       The access is lost.
     - serious
     - The address phase is captured by a register that only the pin reset
       clears, and its data phase is held with ``hreadyout`` low until the
       reset ends.
     - ``fabric_reset`` (register access in the first cycle after
       ``hresetn`` rises).
   * - D18
     - A donor slot completes, and its completion waits at the top behind
       the kill stage. A hit on the donated slot kills the ray, which frees
       the donor slot in the table, and the slot is reinstalled four times
       while the completion still waits. The completion then matches the
       wrapped epoch and frees a live slot of a newer ray.
     - serious
     - The kill stage also cancels the completions and exports of the
       killed slots that wait at the top. A cancelled export frees its
       reserved slot.
     - Murphi model (donation configuration, which fails without the
       fix); ``donation`` case with the kill stage kept busy by hits.
   * - D19
     - A tile sends a candidate in the cycle in which the kill stage frees
       its slot. The arrival check reads the slot table before the free is
       written, and the cancel by slot has already passed, so the candidate
       waits uncancelled. Its slot completes three short rays, the epoch
       wraps, and the old candidate's opaque hit kills the fourth ray.
     - serious
     - The arrival check at the arbiters also compares the slot with the
       slots that the kill stage frees in the same cycle, as the check
       stage compares with the kill stage. The same holds for node
       requests.
     - Murphi kill-stage model (fails without the rule, trace of 29
       cycles); ``backpressure`` case with a candidate sent in the cycle of
       its ray's kill.
   * - D20
     - The round trip is now 31 cycles for groups 0 to 2 and 30 for group
       3, against 32 cycles of port demand with four slots, so the slots and
       not the ports set the rate. With the node-cache latency of the bench
       moved from 12 cycles to 10, 11, 13 and 14, the workload gives 1.991,
       1.985, 1.940 and 1.901 node visits a cycle: one more cycle of round
       trip anywhere falls below 1.95.
     - serious
     - Open. Five ray slots, which the specification allows, with the
       result queue at 128 entries (80 rays in flight): a copy with D21
       fixed gave 1.999, 1.998 and 2.000 at latencies of 12, 13 and 14
       cycles, kill and reclaim at most 6. About 510 um2 more a tile.
     - ``workload`` with the latency sweep; a bench run at five slots.
   * - D21
     - The node return FIFO's pointers wrap at a power of two, not at
       ``NODE_RETURN_ENTRIES``, which is a power of two only at four slots.
       At five slots (40 entries) the workload takes 80 rays and returns no
       result in 20,000 cycles.
     - serious
     - Fixed. The pointers wrap at ``NODE_RETURN_ENTRIES``, and the entry
       after the head is kept in its own register. No other FIFO, queue or
       counter of the top or the tile has a size that follows
       ``RAY_SLOTS``: the triangle return FIFOs (32), result queue (64),
       kill queue, group queues and leaf queue are fixed powers of two, and
       the tile's slot pointers wrap at ``RAY_SLOTS``.
     - ``workload`` on a copy with five slots: every result returns, 1.958
       node visits a cycle (the result queue holds 64 rays in flight, see
       D20), kill and reclaim at most 6. Every other run at five slots
       returns every result, and fails only on checks written for four
       slots (a ray or a node request in every slot, a latency bound). At
       three slots every run but ``core_reset`` passes, with 1.565 node
       visits a cycle.
   * - D22
     - The core reset leaves its synchronizer in the west column and
       reaches about 2,100 flops with a synchronous reset, as far as the
       node arbiters in the east column 990 um away, in one cycle. The
       tiles' reset is one register for all sixteen.
     - serious
     - Fixed. The reset runs from a release delay of ten registers in
       the west column through one register for each group, which resets
       that group's tiles and spine registers, and one for the east
       column's node arbiters. The chain starts four registers into the
       delay, so even a one-cycle reset puts every region in reset at once.
       The west column is released with the east column, at the 13th edge
       after ``rst_n`` rises, so no port takes a transfer before every
       region has left reset. The node-cache ports now go low at the ninth
       edge after ``rst_n`` falls instead of the third. The candidate and
       message queues beside the tiles, the group registers, the spine
       stages, their credits, the export requests and the export beat chain
       take the reset of their group too; the first stage of each path sits
       in the west column and takes the west column's reset. Timing of each
       region is in the specification.
     - ``core_reset``, which fails while the bench's in-reset check gives
       the node-cache ports four edges and passes on a copy that gives them
       nine; ``make check-four-state``; first top placement with the reset
       paths reported (not yet run).
   * - D23
     - The routing band takes rows across the whole width, so the west
       column holds about 4,400 um2 of rows. Its flops (about 5,450) and
       their logic need about 4,000 um2, 91% of it. The east column's four
       node arbiters need 86% of its 2,640 um2. The top's 15,099 flops
       alone exceed the 12,000 cells planned for it.
     - serious
     - Fixed. The columns were made 30 um and 17 um wide, and they keep
       their rows at the band's height, where the band's wires end, so the
       west column had about 8,540 um2 of rows and the east column
       4,840 um2. After the global route overflowed in and beside them
       (runs 57 and 60) they are 48 and 36 um wide. The
       registers of the column logic are fixed in them before global
       placement (``flow/rtu_top/place_anchors.tcl``). The top's size stays
       a listed miss.
     - Top floorplan and placement (``runs/top_place.rst``).
   * - D24
     - Group 0's single spine register leaves 872 um between the east
       column and the tiles of column 0, past the specification's own rule
       of 500 um between registers and 300 um into logic.
     - minor
     - Open. Time group 0 at the top's placement, and add a second register
       (two cycles for group 0) or state the exception with its budget.
     - Top placement timing of the group 0 links.
   * - D25
     - Each group's triangle path takes at most 0.57 candidates a cycle: its
       credit loop (group register, two spine registers, west queue, grant,
       two registers back) is 7 cycles long against 4 credits. The workload
       needs 0.38 a group.
     - minor
     - Open. Eight credits (880 more flops in the west column, against D23)
       or the cap stated in the specification.
     - ``workload`` (candidate rate per group).
   * - D26
     - Under opaque hits on both triangle ports in every cycle, the kill
       queue between the check and kill stages holds up to four hits, so a
       kill reaches the kill stage as late as seven cycles after its hit and
       the slots are free after eight. The bound of nine holds with one
       cycle of margin, not the six that the workload shows, and the
       documents describe the path without the queue.
     - minor
     - Fixed in the specification and the bench. The slots count as free
       at n+7 in the worst case, two cycles inside the bound, and the result
       and a waiting ray are taken at the ports at n+9, which is what the
       bench measures: its hit stream's worst figure is nine cycles.
     - ``double_hit``, whose hit stream offers opaque hits on both ports in
       every cycle for 288 rays (``kill_reclaim_cycles_max_hit_stream`` 9).
       It fails with 10 to 17 cycles when the kill queue is made 16 deep.
   * - D27
     - The physical plan still gives the kill path's length and margin and
       the round-trip margin from before the pipelining.
     - minor
     - Fixed. The physical plan derives the round trip cycle by cycle with
       the built stages (26 to 30 cycles for group 3, one more for groups 0
       to 2) against the 32 cycles of port demand, and the kill path from
       the hit to the tiles, kill queue included: slots free at n+3, or at
       n+7 behind four queued hits, which puts the reinstall and the result
       at n+9. It gives the built floorplan (30 um and 17 um columns, a die
       of 1,040.5 x 286.7 um, the fixed column registers, the group copies
       of the install and kill bus, the reset chain and the clock trunk),
       with the run of each figure.
     - Review of ``doc/physical.rst`` against the RTL and the run records.
   * - D28
     - The core reset reaches the node-cache ports in the east column at the
       ninth edge after ``rst_n`` falls (D22), while the group logic behind
       them enters reset from the fifth. With a core reset of three to six
       cycles, which the integration notes allowed, the bench's node caches
       left reset while the ports still offered requests from before it and
       took 8 to 12 of them, and later rays got wrong results (D4's
       failure). Pulses of 9 cycles and more passed.
     - serious
     - Fixed for resets of five cycles or more. The node-cache ports have a
       reset register of their own in the east column, fed with the
       synchronized core reset, the stretch point of the release delay and
       the last group register, so they go low at the fourth edge after
       ``rst_n`` falls and stay low to the release after a reset of any
       length. Shorter resets are open, and no change to the reset chain
       can close them. A synchronous reset acts two edges after the pin at
       the earliest, so after a pulse of one cycle a port still offers its
       last request when the node cache has already left reset. The fabric
       side's synchronizer of ``rst_n`` also misses a pulse shorter than an
       ``hclk`` period, and CTRL is then not sent again. The integration
       notes require ``rst_n`` low for at least five core cycles.
     - ``core_reset``, with resets of 5 and 6 cycles in mid-traffic, each
       followed by rays checked against the reference model, and the
       node-cache ports held low from the fourth edge. It fails on a copy
       of the RTL with the port register tied to the east column's reset.
       In copies of the run on the RTL of commit 0137c07 (three seeds
       each), resets of 1 and 2 cycles leave the core disabled and stop at
       the watchdog, a reset of 3 cycles fails on ``nc<k>_req_valid``
       falling after ``rst_n`` has risen, and resets of 4 and 5 cycles
       pass.
