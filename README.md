# Rognac-RTU

Rognac-RTU is the shadow-ray traversal unit of a GPU ray-tracing core. Rays
come in on the west edge and are installed into the ray slots of sixteen
hardened traversal tiles (`rtu_tile`), which walk a four-wide compressed BVH
through four node-cache ports on the east edge and send leaf triangles to the
intersection partition through two triangle ports. The first opaque hit of a
ray stops its work in every tile. The top level (`rtu_top`) holds dispatch,
arbitration, the kill and reclaim path, donation of subtrees to idle tiles and
the AHB-Lite registers. It is built in ASAP7 for 900 MHz (1,111 ps at SS,
0.63 V, 100 C).

**Status: the tile is signed off on the current RTL, the top is not.** RTL,
testbench, constraints and the flow are in place for both levels. Commit
c3e181a changed the frozen RTL for three defects that failing tests showed
(see the specification, section RTL freeze), so both levels were laid out
again. On that RTL the testbench passes, and sign-off's bench, coverage and
mutant groups pass at both levels (tile 28 of 30 and 19 of 20 mutants
caught, top 30 of 30 and 19 of 20). The tile's new layout, run 123, is
routed clean (no DRC marker, no antenna net) and after its ECO holds +4.8 ps
of setup at SS and +6.1 ps of hold at FF, with 4.38% of its cell area in
hold buffers. Its whole sign-off run passes every group, the record
included (SIGNOFF PASS, 27 groups), after `runs/signoff.csv` was written
again from it.
The top on the current RTL has been taken to GDS, however dirty (runs 124
and 125). Its global route ends without overflow, but no timing repair
runs after it, and its detailed route was ended after one pass with
198,170 markers, most in the two register columns. After the ECO, setup
misses by 445.3 ps at SS and hold by 92.2 ps at FF in sign-off. `make
handoff` has written both levels' hand-off sets from their final
databases. The top's whole sign-off run on run 125 (`runs/top_route.rst`)
passes 21 groups, among them bench, coverage, mutants, equivalence, rtl,
gate-level simulation, crossings, sdc, exceptions and power, and is open,
each on a listed row, in size, slack, electrical, clocks, routing, DRC,
LVS, IR drop and record.
The RTL was frozen at 58f900d and last changed at c3e181a, so a change to
`rtl/` needs a reason from a report, a review finding or a failing test,
named in its commit.

![Routed tile, run 123 on the RTL of c3e181a (its ECO changes no signal wire): M2, M3 and M4 (blue, green, orange) over the whole tile, M5 and M6 (red, purple) toward the pins on the spine edge at the bottom](runs/rtu_tile_routed.png)

![Routed top, run 125 (route ended after one pass): the sixteen tiles as grey outlines above and below the spine, M5 and M6 (red, purple) along it, M7 (teal) over the two register columns at the ends](runs/rtu_top_routed.png)

## Targets and measured results

Figures are from the runs listed in `runs/README.rst` (run numbers there)
and from the testbench and sign-off's function checks on the RTL of the commit
that carries this README. Timing figures are setup at SS with ideal clocks
after placement unless a row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, tile | 1,111 ps, placed WNS of -56 ps or better | on the RTL of c3e181a: placed WNS -12.6 ps, TNS -36.3 ps; routed -4.8 ps, +4.8 ps after the ECO (run 123). On the RTL before it: +12.1 ps after the ECO, the same in sign-off (runs 50 and 53) | runs 53 and 123, sign-off `slack` on run 53 |
| hold at FF, tile | met | +6.1 ps after the ECO (run 123); +6.0 ps on the RTL before it (run 53) | runs 53 and 123 |
| core clock at SS, top | 1,111 ps, placed WNS of -56 ps or better | on the RTL of c3e181a: placed WNS +4.1 ps, TNS 0.0 (run 124); after the clock tree -25.9 ps and hold -23.9 ps at FF (run 124); routed with one route pass and no repair after the global route, -445.3 ps (TNS -61,242 ps) and hold -134.7 ps at FF after the ECO's setup swaps (run 125); sign-off -445.3 ps and hold -92.2 ps at FF, since the flow's sessions load both corners and take the port inputs' reference register 42.5 ps earlier at FF | runs 124 and 125 |
| node visits per cycle | 1.95 or more (two, the ports' limit) | 1.961 | bench, `workload` |
| kill and reclaim | 9 cycles or fewer | 6 in the workload; 9 with hits on both triangle ports every cycle | bench, `workload` and `double_hit` |
| testbench | every run passes | 12 of 12 sign-off runs; `core_reset_short` (resets of 1 to 4 cycles, below the integration notes' minimum of 5) fails and is listed (D28) | `make bench` |
| mutants | 85% of 30, 70% of 20 in control logic | on the RTL of c3e181a and the bench of 1d69162: top's draw 30 of 30, 19 of 20 (the survivor, the result queue's `load_idle`, changes nothing reachable); tile's draw 28 of 30, 19 of 20 (survivors 4 and 16 change the candidate register only in cycles without a candidate, 104 writes trail entry 15 on a restart root request, which no reachable restart reads) | `signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants` and the same for `signoff/rtu_tile.toml` |
| coverage | 90% of lines and branches | lines 99.88%, branches 99.57% (four exclusions, each with its reason) | the top's run, RTL of c3e181a, bench of 1d69162 |
| tile size | about 30,000 cells | 51,887 cells, 6,668.7 um2 after synthesis; 59,040 cells, 7,971.0 um2 routed | run 123 |
| top size | about 12,000 cells (sign-off bar 36,000) | 65,246 cells, 9,253.7 um2 after synthesis; 63,394 cells in sign-off's count, buffers and ties aside (listed); 91,547 cells, 14,276.1 um2 placed | runs 124 and 125 |
| ray slots per tile | 3 to 6, nearest 30,000 cells | 4; a five-slot build gives 1.999 node visits a cycle (`make test-slots5`) | `runs/tile_slots.rst` |
| starting utilization in tiles | 62% | 61.98% | `make check-targets-tile` on run 123 |
| tile outline | from the cell area at 62% | 120.5 x 100.4 um | run 123 |
| die outline | about 3.5:1 | 1,077.6 x 307.5 um (3.50:1), spine 105.5 um, columns 48 and 36 um | run 76 |
| channels between tiles | 10 um at most | 4.00 um | `make check-targets` on run 68 |
| SLVT share | 35% of cells at most | tile 15.9%, top 10.5% (synthesis); final tile 12.2%, top 8.9% | runs 50 and 54; `make check-targets-final` on runs 123 and 125 |
| hold buffers | under 8% of tile cell area | 4.38% | run 123 |
| tile clock tree | balanced, own script | 229.9 to 275.0 ps at SS (45.1 ps spread), 112.8 to 139.3 ps at FF, worst clock slew 40.9 ps | run 123, `flow/scripts/clock_report.tcl` |
| top clock trunk | to the tiles' insertion | leaf-net means within 60.9 ps, flops 871.4 to 933.5 ps at SS, worst clock slew at a flop 75.0 ps after the tree (runs 111 and 114); 245.0 ps at TT at 38 clock pins after the one-pass route (run 114, sign-off `clocks`), where port skew passes; on run 124's tree (run 125) port skew 84.6 ps against 55.6 ps at SS and clock slew 183.5 ps at TT at 28 pins (listed) | runs 111 and 114, `flow/scripts/clock_report.tcl` |
| top global route | no overflow (spine congestion map, D8) | overflow 0 (run 114, the global-route stage by `make` in 88 minutes, with no timing repair after it: setup -649.3 ps on its parasitics, -531.0 ps after `repair_timing` in a fresh session, run 119); run 116 with the columns padded did not converge (10,982 tracks over after 20 extra iterations); run 104 the same on run 98's tree; congestion map after the tree 309 after five iterations (run 101, picture in `runs/rtu_top_congestion.png`); 102,016 (run 57) to 3,462 (run 70) before the columns were widened | runs 57 to 119 |
| top detailed route | no DRC marker | 198,170 markers after one pass (67,180 in the report, 59% in the west column, 20% in the east, run 125); 56,354 in the report after three passes on the earlier RTL (run 105) | runs 105 and 125 |
| static IR drop | 1% tile, 2% top | tile 0.68% on VDD and 0.80% on VSS, supplies ideal at its M6 pins (run 123); top 3.05% on VDD (21.4 mV) and 2.79% on VSS, worst in the east column (run 125), listed; a grid with M7 every 5.4 um estimates at about 1.1% and 1.3% (run 118, scratch, not in the flow) | sign-off `ir` on runs 123 and 125 |
| scan | full scan, chains by location | every flop is an SDFH scan flop; the tile's four chains end within 20 um of their pins and shift correctly on the placed and on the routed netlist; at the top each tile chain ends in a register next to its pin, all 66 chains end within 20 um of their pins, hold all 135,256 flops and shift correctly on the placed netlists; on the final netlists the tile's chains (run 123) and the top's 66 chains (run 125) shift correctly | `make check-targets` on runs 50, 68, 76 and 84; `make check-scan-placed SCAN_PLACED_LEVELS="rtu_tile rtu_top"` on runs 54, 58, 68 and 84; `make check-scan` on runs 123 (tile) and 125 (top) |
| sign-off | SIGNOFF PASS at tile and top | tile on the RTL of c3e181a (run 123): SIGNOFF PASS, 27 groups, record included, among them slack (+4.8 ps setup at SS, +6.1 ps hold at FF), DRC, LVS, equivalence, gate-level simulation, IR drop (0.68% and 0.80%), power (12.46 mW) and mutants (28 of 30, 19 of 20); `runs/signoff.csv` recorded from it. top on the RTL of c3e181a (run 125): SIGNOFF OPEN, 21 groups pass, in a whole run on commit 2642ea5 after the tile's; pass: lock, design, goals, bench, coverage, mutants (30 of 30, 19 of 20), equivalence, rtl, gate-level simulation, structure, crossings, grid, placement, macros, levels, parasitics, corners, power, sdc, exceptions and constrained; open and listed: size (63,394 cells), electrical (3,315 slew pins at SS), slack (setup -445.3 ps at SS, hold -92.2 ps at FF), clocks (port skew 84.6 ps against 55.6 ps, clock slew 183.5 ps at TT), routing (99,352 violations), DRC (21,338 markers on 670 sampled windows), LVS (2,775 shorts), IR drop (3.05% on VDD, 2.79% on VSS) and record (`runs/top_route.rst`) | `signoff run signoff/rtu_tile.toml --record`, then without it, on run 123, and again in `make signoff-judge` on 2642ea5; `signoff run signoff/rtu_top.toml -j 10` on run 125 |

## Open work

- The top's routed database (run 125, on the current RTL) is a first pass
  (`runs/top_route.rst`): its detailed route was ended after one pass with
  198,170 markers, most in the two register columns, and setup misses by
  445.3 ps at SS and hold by 92.2 ps at FF in sign-off after the ECO.
  Before the next full run:
  - The register columns' rows stay packed (up to 95% of a 6 x 20 um bin
    after the tree). Padding their cells at placement (run 116) made the
    global route diverge in the west column, so it was taken out again.
  - No timing repair runs after the top's global route. On its parasitics
    setup misses by 618.2 ps (run 125). Run 119 (scratch) traced most of it to
    routes beside the columns that run about twice the pin distance (up to
    four times), mostly on M2 and M3. `repair_timing` without `repair_design` brings it to about
    -530 ps in 8 minutes, but has not run inside the stage, where the
    overflow after it would show.
  - The top's IR drop is 3.05% against its 2% share (run 125), mostly on the 18 nm M1
    rails of the east column's rows, which run 9.7 um to their first VDD
    tap. M7 straps every 5.4 um, placed to tap both columns' row ends, with
    three-cut stacks, estimate at about 1.1% on VDD and 1.3% on VSS (run
    118, scratch). The grid is not in the flow yet, since taking it in
    rebuilds the top from the grid stage.
  - Port skew passed on run 114's tree and misses on run 124's, which run
    125 kept (84.6 ps against 55.6 ps at SS, worst at node arbiter 0's
    request credit registers); not traced.
  - The flow's timing sessions load SS and FF together, and the SDC's
    `at_mean_arrival` then takes the port inputs' reference register
    nearest the mean at both corners, 42.5 ps earlier at FF than the one
    that sign-off takes with FF alone. The flow's hold repair at FF aims
    that much above sign-off on the port inputs.
- D28: a core reset of 1 to 4 cycles lets ports go before the logic behind
  them has been reset, and the integration notes require `rst_n` low for 5
  cycles or more. A synchronous design can't act before the second edge
  after the pin, and the fabric side's synchronizer can miss a pulse shorter
  than an `hclk` period, so no change to the reset chain closes it
  (`doc/design_review.rst`). `core_reset_short` stays in `make bench` as a
  listed miss.
- The top is over the size bar of sign-off (63,394 cells in run 125), listed in
  `signoff/pending`. The top's row of `runs/signoff.csv` waits for a top
  that passes.
- `make signoff` builds by content stamps, so on a current build it only
  judges. `make signoff-judge` ran once on commit 2642ea5 with the two
  levels' sign-off side by side, and the top's levels check failed there,
  since the tile's run had not finished; it now runs the tile's sign-off
  first and the top's after it, which has not yet run as one command. From an empty folder the chain takes about ten hours on
  this machine (tile 4 h, the top's tree and routes 4 h, sign-off and the
  own checks 3 h), so it runs over more than one working session and relies
  on the build folder being kept between them.
- Flat timing on run 125 (`runs/top_flat_timing.rst`, `make
  check-flat-timing FLAT_JOBS=1`) annotates every loaded net and finds the
  top's own worst paths: setup -445.3 ps at SS and hold -93.2 ps at FF in
  func mode, hold -91.3 ps at FF in shift mode (listed); shift setup
  passes.

## Building and testing

The test command is

    make test

It runs the reference model's tests (`check-model`), the box-test pipeline
against 20,001 model vectors (`check-box`) and every testbench run (`bench`).
A run that fails and stands in `signoff/pending` is printed as a listed miss.

| command | what it does |
|---|---|
| `make cases` | regenerates the scenes in `tests/cases/` from the reference model |
| `make model` | runs the Murphi models of the slot lifecycle and the kill stage (needs `rumur`; several minutes, outside CI) |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid and placement of each level in `build/` |
| `make tile-gds`, `make tile-views-routed` | clock tree, global and detailed route, the ECO on the routed database (`make tile-eco`), finishing, GDS, and the routed tile's views for the top (hours) |
| `make top-gds`, `make top-routed-picture` | the top's clock tree, global and detailed route, ECO, finishing and GDS on the routed tile's views, and its picture; `ROUTE_END_ITERATION_rtu_top=N` ends its detailed route after pass N + 1 and has to be given to every later `make` of the top (hours) |
| `make handoff` | gathers each level's hand-off set (GDS, abstract, Liberty at SS and FF, netlist, SPEF, constraints, scan chain table) into `build/<level>/handoff/`, writing the top's abstract and models from its final database (`doc/integration.rst`, Hand-off views); give it the same `ROUTE_END_ITERATION_rtu_top` as the build |
| `make signoff` | builds every level to GDS and its hand-off set where its inputs changed (`make signoff-build`), then runs `signoff` on the tile and then the top and every own check (`make signoff-judge`), and prints one summary; give it the same `ROUTE_END_ITERATION_rtu_top` as the build (hours, outside CI) |
| `make check-targets` | holds the placed databases and the flow settings to the floorplan and scan targets |
| `make check-scan-placed` | shifts a random stream through every scan chain of the placed tile's netlist; with `SCAN_PLACED_LEVELS="rtu_tile rtu_top"` also the placed top's (`make check-scan` does both levels' final netlists) |
| `make check-four-state` | simulates each level's RTL in Icarus with unknown data inputs and fails on an unknown control output after reset |
| `make check-flat-timing`, `make check-targets-final` | flat timing of the top with its sixteen tiles, and the Vt, hold-buffer, clock and IR-split targets, on the finished levels |
| `make test-slots5` | the workload at five ray slots and 128 result entries (outside CI) |
| `signoff run signoff/rtu_top.toml --only lock,design,bench` | sign-off's testbench checks |

The project needs these tools on the path: `signoff` (the project's sign-off
command; only its SIGNOFF PASS signs a level off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, Python 3.11 with pytest,
and `rumur` for the protocol models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. `.ci/run` installs what is missing and runs the
landing checks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `rtl/tile/` (tile), `rtl/top/` (top), `rtl/common/` (clock gate and synchronizer wrappers) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and scene generator, and the Murphi models |
| `tests/` | generated scenes and vectors (`tests/cases/`), the model's tests, the box-test check |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Yosys and OpenROAD flow, one script per stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, physical plan, design review, verification plan |
| `runs/` | the runs table, run records and layout pictures |
