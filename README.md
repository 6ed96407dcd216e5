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

**Status: the tile is signed off, the top is not.** RTL, testbench,
constraints and the flow are in place for both levels. The tile, routed in
run 50 and mended by the flow's ECO stage on the routed database (run 53),
passes its whole sign-off run (SIGNOFF PASS), and passed it again on the
build rebuilt from an empty folder (run 80). The top has been taken to GDS
once, however dirty (runs 104 and 105): its global route has no overflow but
no timing repair after it, and its detailed route was ended after three
passes with 56,354 markers in the report, 93% of them in the two register
columns. Its first whole sign-off run on that database gave SIGNOFF FAIL,
with 13 groups passed and every miss listed in `signoff/pending`. RTL
freeze is not declared.

![Routed tile, run 50 (the ECO of run 53 changes no signal wire): M2, M3 and M4 (blue, green, orange) over the whole tile, M5 and M6 (red, purple) toward the pins on the spine edge at the bottom](runs/rtu_tile_routed.png)

![Routed top, run 105 (route ended after three passes): the sixteen tiles as grey outlines above and below the spine, M5 and M6 (red, purple) along it, M7 (teal) over the two register columns at the ends](runs/rtu_top_routed.png)

## Targets and measured results

Figures are from the runs listed in `runs/README.rst` (run numbers there)
and from the testbench and sign-off's function checks on the RTL of the commit
that carries this README. Timing figures are setup at SS with ideal clocks
after placement unless a row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, tile | 1,111 ps, placed WNS of -56 ps or better | placed WNS -24.2 ps, TNS -32.2 ps; routed +24.4 ps (run 50), +12.1 ps after the ECO, the same in sign-off | runs 50 and 53, sign-off `slack` |
| hold at FF, tile | met | +6.0 ps after the ECO, which took 20 scan flops to RVT (-0.2 ps on one scan path after routing) | run 53, sign-off `slack` |
| core clock at SS, top | 1,111 ps, placed WNS of -56 ps or better | placed WNS +1.7 ps, TNS 0.0 (run 95); after the clock tree -2.5 ps (TNS -17.5 ps) and hold -22.7 ps at FF (TNS -31,836.7 ps), with hold repaired to -20 ps (run 98); routed with three route passes and no repair after the global route, -552.9 ps (TNS -111,351.6 ps) and hold -53.8 ps at FF after the ECO's 376 hold swaps (run 105) | runs 95, 98 and 105 |
| node visits per cycle | 1.95 or more (two, the ports' limit) | 1.961 | bench, `workload` |
| kill and reclaim | 9 cycles or fewer | 6 in the workload; 9 with hits on both triangle ports every cycle | bench, `workload` and `double_hit` |
| testbench | every run passes | 12 of 12 | `make bench` |
| mutants | 85% of 30, 70% of 20 in control logic | top's draw 28 of 30, 16 of 20; tile's own draw 26 of 30, 16 of 20 | `signoff run --only lock,design,bench,coverage,mutants` on the top and the tile's whole run, RTL of 58f900d |
| coverage | 90% of lines and branches | lines 99.88%, branches 99.57% (four exclusions, each with its reason) | the top's run, RTL of 58f900d |
| tile size | about 30,000 cells | 51,347 cells, 6,622.7 um2 after synthesis; 58,790 cells, 7,944.4 um2 routed | run 50 |
| top size | about 12,000 cells (sign-off bar 36,000) | 65,126 cells, 9,253.7 um2 after synthesis (listed); 91,249 cells, 14,263.5 um2 placed | runs 54 and 95 |
| ray slots per tile | 3 to 6, nearest 30,000 cells | 4; a five-slot build gives 1.999 node visits a cycle (`make test-slots5`) | `runs/tile_slots.rst` |
| starting utilization in tiles | 62% | 61.97% | `make check-targets` on run 50's floorplan |
| tile outline | from the cell area at 62% | 120.4 x 99.9 um | run 50 |
| die outline | about 3.5:1 | 1,077.6 x 307.5 um (3.50:1), spine 105.5 um, columns 48 and 36 um | run 76 |
| channels between tiles | 10 um at most | 4.00 um | `make check-targets` on run 68 |
| SLVT share | 35% of cells at most | tile 15.9%, top 10.5% (synthesis) | runs 50 and 54 |
| hold buffers | under 8% of tile cell area | 4.74% | run 50 |
| tile clock tree | balanced, own script | 246.6 to 308.8 ps at SS (62.2 ps spread), 122.2 to 164.0 ps at FF, worst clock slew 37.6 ps | run 50, `flow/scripts/clock_report.tcl` |
| top clock trunk | to the tiles' insertion | element means within 53.2 ps at SS and 38.5 ps at FF; 668.3 to 1,001.8 ps at the core clock's flops and tile pins at SS (333.5 ps spread), worst clock slew at a flop 226.3 ps (run 98); the committed trunk (run 111, scratch, after runs 104 and 105): leaf-net means within 60.9 ps, flops 871.4 to 933.5 ps at SS, worst clock slew 75.0 ps | runs 98 and 111, `flow/scripts/clock_report.tcl` |
| top global route | no overflow (spine congestion map, D8) | overflow 0 after 23 extra iterations (run 104, the global-route stage by `make` in 81 minutes, with no timing repair after it; run 100 stopped at the stage's 3-hour limit in that repair); congestion map after the tree 309 after five iterations (run 101, picture in `runs/rtu_top_congestion.png`), 2,326 in run 94 before the node arbiters were spread and M4 to M7 held back less; 102,016 (run 57), 20,069 (run 60), 5,767 (run 66), 3,462 (run 70), 20,374 (run 75) and 14,239 (run 79) before | runs 57 to 104 |
| top detailed route | no DRC marker | 56,354 markers in the router's report after three passes, 68% in the west column and 25% in the east | run 105 |
| static IR drop | 1% tile, 2% top | tile 0.82% (5.7 mV), supplies ideal at its M6 pins; top not measured (sign-off's power could not read run 105's netlist) | sign-off on run 53 |
| scan | full scan, chains by location | every flop is an SDFH scan flop; the tile's four chains end within 20 um of their pins and shift correctly on the placed and on the routed netlist; at the top each tile chain ends in a register next to its pin, all 66 chains end within 20 um of their pins, hold all 135,256 flops and shift correctly on the placed netlists; on the final netlists (run 105) the tile's chains shift correctly, and Verilator could not build the top's (trunk names) | `make check-targets` on runs 50, 68, 76 and 84; `make check-scan-placed SCAN_PLACED_LEVELS="rtu_tile rtu_top"` on runs 54, 58, 68 and 84; `make check-scan SCAN_LEVELS=rtu_tile` on run 50 |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, 26 groups (27 on run 80's rebuild, record included), among them slack (+12.1 ps setup at SS, +6.0 ps hold at FF), DRC (no marker beyond the stock cells' own), LVS, equivalence, gate-level simulation, electrical, IR drop (0.82%), power (12.5 mW) and mutants (26 of 30, 16 of 20); `runs/signoff.csv` recorded from it. top, first whole run on run 105: SIGNOFF FAIL, 13 groups pass (among them lock, bench, coverage, mutants, grid, placement, corners, sdc, constrained, exceptions and levels); size open (listed); macros, parasitics, electrical, slack, clocks, routing (76,610 violations), DRC (16,216 markers in 22 rules on 670 sampled windows) and LVS (1,057 shorts) fail, and the record has no top row; rtl, structure, crossings, equiv, power, IR drop and the final netlist's gate-level runs could not read the netlist, in which 449 clock-trunk nets share their names with buffers (`runs/top_route.rst`) | `signoff run signoff/rtu_tile.toml --record` on run 53; `signoff run signoff/rtu_tile.toml` on runs 80 and 97; `signoff run signoff/rtu_top.toml` on run 105 |

## Open work

- The top's routed database (run 105) is a first pass, and four faults
  stand between it and a clean route (`runs/top_route.rst`):
  - No timing repair runs after the top's global route. On its parasitics
    setup misses by 625.7 ps, since the router takes M2 for long runs from
    weak flop outputs and detours beside the west column. `repair_design`
    on those parasitics legalized as it went and had not finished after
    1.5 hours (run 100), and in a fresh session it stopped on DPL-0036.
  - The two register columns hold 93% of the detailed route's markers. The
    global route saw no overflow there, but the abutting registers (the
    tree legalizes without padding) leave the router too little room.
  - The top's database keeps the tile's placed abstract, which it read at
    its floorplan (obstructions to 119.34 x 98.94 um). The routed tile's
    abstract, read from the clock tree on, adds a second master that no
    instance uses, while its shapes reach 120.32 x 98.95 um.
  - 449 clock-trunk nets shared their names with the trunk's buffers, so
    the final Verilog netlist could not be read by sign-off's netlist checks.
    The trunk now names its nets apart, which takes effect with the next
    clock tree.
- The committed trunk (run 111) brings the gated branches within 60.9 ps and
  cuts the hold buffers from 10,330 to 6,931, but the routed top was built on
  run 98's tree, and no global route has run on the new one. A full hold
  repair on it (run 112) still misses setup by 19.1 ps on `ray_in_data`
  paths, held between the 555 ps input budget and a minimum input delay of
  0, so hold stays repaired to -20 ps.
- The node-cache ports go low four edges into a core reset (D28), and the
  integration notes require `rst_n` low for five cycles or more, the
  shortest reset that the bench runs; resets of one to four cycles fail in
  copies of its `core_reset` run. D20 (slot-bound throughput) stays open at
  four slots.
- The top is over the size bar of sign-off (65,255 cells), listed in
  `signoff/pending`. `make signoff` has not run as one command. Its steps
  ran one by one on this build (runs 104 and 105), and the top's row of
  `runs/signoff.csv` waits for a top that passes.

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
