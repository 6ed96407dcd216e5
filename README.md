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

**Status: not signed off.** RTL, testbench, constraints and the flow are in
place for both levels. Both levels place within 5% of the period at SS: the
tile at -24.2 ps and the top at -0.0 ps (run 49). The tile has been taken
through clock tree, routing, finishing and GDS from a clean build (run 50),
with no DRC marker or antenna violation from the router, and through a
whole sign-off run. The top's clock trunk has been built and balanced in a
scratch run (run 52); the top has not been routed. RTL freeze is not
declared.

![Routed tile, run 50: M2, M3 and M4 (blue, green, orange) over the whole tile, M5 and M6 (red, purple) toward the pins on the spine edge at the bottom](runs/rtu_tile_routed.png)

## Targets and measured results

Figures are from the runs listed in `runs/README.rst` (run numbers there)
and from the testbench and sign-off's function checks on the RTL of the commit
that carries this README. Timing figures are setup at SS with ideal clocks
after placement unless a row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, tile | 1,111 ps, placed WNS of -56 ps or better | placed WNS -24.2 ps, TNS -32.2 ps; routed and extracted +24.4 ps | run 50 (placement as run 14) |
| hold at FF, tile | met | missed by 0.2 ps on one scan path between registers after routing, in the flow's extraction and in sign-off (listed); the input ports of run 32's miss now hold | run 50, sign-off `slack` |
| core clock at SS, top | 1,111 ps, placed WNS of -56 ps or better | placed WNS -0.0 ps, TNS -0.0 ps, after a setup repair on the legal placement | run 49 |
| node visits per cycle | 1.95 or more (two, the ports' limit) | 1.961 | bench, `workload` |
| kill and reclaim | 9 cycles or fewer | 6 in the workload; 9 with hits on both triangle ports every cycle | bench, `workload` and `double_hit` |
| testbench | every run passes | 12 of 12 | `make bench` |
| mutants | 85% of 30, 70% of 20 in control logic | top's draw 28 of 30, 16 of 20; tile's own draw 26 of 30, 16 of 20 (18 of 30 in its first whole run) | `signoff run --only lock,design,bench,coverage,mutants` at each level, RTL of b8380da |
| coverage | 90% of lines and branches | lines 99.88%, branches 99.56% (four exclusions, each with its reason) | the top's run |
| tile size | about 30,000 cells | 51,347 cells, 6,622.7 um2 after synthesis; 58,790 cells, 7,944.4 um2 routed | run 50 |
| top size | about 12,000 cells (sign-off bar 36,000) | 65,255 cells, 9,240.7 um2 after synthesis (listed); 89,431 cells, 14,183.0 um2 placed | run 49 |
| ray slots per tile | 3 to 6, nearest 30,000 cells | 4; a five-slot build gives 1.999 node visits a cycle (`make test-slots5`) | `runs/tile_slots.rst` |
| starting utilization in tiles | 62% | 61.97% | `make check-targets` on run 50's floorplan |
| tile outline | from the cell area at 62% | 120.4 x 99.9 um | run 50 |
| die outline | about 3.5:1 | 1,040.5 x 286.7 um (3.63:1), spine 84.5 um, columns 30 and 17 um | run 49 |
| channels between tiles | 10 um at most | 4.00 um | `make check-targets` on run 49 |
| SLVT share | 35% of cells at most | tile 15.9%, top 10.2% (synthesis) | runs 50 and 49 |
| hold buffers | under 8% of tile cell area | 4.74% | run 50 |
| tile clock tree | balanced, own script | 246.6 to 308.8 ps at SS (62.2 ps spread), 122.2 to 164.0 ps at FF, worst clock slew 37.6 ps | run 50, `flow/scripts/clock_report.tcl` |
| top clock trunk | to the tiles' insertion | element means within 27.1 ps at SS and 43.2 ps at FF; 651 to 967 ps at the core clock's flops at SS, on run 49's placement with views of the tile's clock tree; setup -625.7 ps and hold -167.4 ps before repair | run 52 (scratch) |
| static IR drop | 1% tile, 2% top | tile 0.82% (5.7 mV), supplies ideal at its M6 pins; top not measured | sign-off on run 50 |
| scan | full scan, chains by location | every flop is an SDFH scan flop; the tile's four chains end within 20 um of their pins and shift correctly on the placed and on the routed netlist; the top's two chains hold all its flops and end within 20 um of their pins | `make check-targets` on runs 49 and 50; `make check-scan-placed` and `make check-scan SCAN_LEVELS=rtu_tile` on run 50 |
| sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF FAIL in its whole run on run 50, with 23 groups passing (mutants 26 of 30 and 16 of 20, gate-level simulation, equivalence, LVS, IR drop, power 12.5 mW) and these items failing: hold at FF (-0.2 ps, one scan path), V1.S.3 (15, from 50), slew at SS (32 loads of one net), and the stale pending row of the record, now removed with `runs/signoff.csv` recorded; hold, V1.S.3 and slew stand in `signoff/pending`. top: lock, design, bench, coverage and mutants pass, and it has had no whole run | `signoff run --record` on run 50 |

## Open work

- The tile misses hold at FF by 0.2 ps on one scan path between registers,
  and 32 loads of one net exceed the slew limit at SS (349.7 ps against
  320 ps) after routing (run 50). Both need a repair on the routed
  database, which the flow does not have yet. The router's V1 keep-outs
  took the V1.S.3 spacings beside the grid's via stacks from 50 to 15. All
  three stand in `signoff/pending`.
- The top has no clock tree, route or GDS in the flow. Its clock stage now
  reads the routed tile's views. In a scratch run on views of the tile's
  clock tree (run 52) the trunk balanced, but the core clock's flops spread
  over 316 ps at SS and the stage read -625.7 ps of setup and -167.4 ps of
  hold before its repair, whose paths have not been read.
- The node-cache ports go low four edges into a core reset (D28), and the
  integration notes require `rst_n` low for five cycles or more, the
  shortest reset that the bench runs; resets of one to four cycles fail in
  copies of its `core_reset` run. D20 (slot-bound throughput) stays open at
  four slots.
- The top is over the size bar of sign-off (65,255 cells), listed in
  `signoff/pending`. `make signoff`, flat timing and the top's row of
  `runs/signoff.csv` wait for the routed top.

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
| `make check-targets` | holds the placed databases and the flow settings to the floorplan and scan targets |
| `make check-scan-placed` | shifts a random stream through every scan chain of the placed tile's netlist (`make check-scan` does both levels' final netlists) |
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
