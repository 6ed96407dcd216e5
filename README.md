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

**Status: not signed off.** RTL, testbench, constraints and the flow through
placement are in place for both levels, and the back end (clock tree, routing,
finishing) is being brought up on the tile. The tile meets its placement
target; the top places but misses the core clock by about a period, and the
review of the post-RTL changes (D20 to D27 in `doc/design_review.rst`) left
RTL work open. No whole sign-off run has been made.

![Placed tile at SS, run 14: rows of cells at 62%, the M5 and M6 straps, and the pins on the spine edge at the bottom](runs/rtu_tile_placed.png)

## Targets and measured results

Figures are from the runs listed in `runs/README.rst` (run numbers there)
and from the testbench and sign-off's function checks on the RTL of the commit
that carries this README. Timing figures are setup at SS with ideal clocks
after placement unless a row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, tile | 1,111 ps, placed WNS of -56 ps or better | WNS -24.2 ps, TNS -32.2 ps | run 14 |
| core clock at SS, top | 1,111 ps, placed WNS of -56 ps or better | WNS -1,166.1 ps, TNS -669,228 ps (missed: the dispatcher's cells spread along the spine, and its kill-stage compare takes about 700 ps of logic) | run 30 |
| node visits per cycle | 1.95 or more (two, the ports' limit) | 1.966 | bench, `workload` |
| kill and reclaim | 9 cycles or fewer | 6 | bench, `workload` |
| testbench | every run passes | 12 of 12 | `make bench` |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 17 of 20 | `signoff run --only lock,design,bench,coverage,mutants` on this commit's RTL and bench |
| coverage | 90% of lines and branches | lines 99.87%, branches 99.69% (four exclusions, each with its reason) | the same run |
| tile size | about 30,000 cells | 51,347 cells, 6,622.7 um2 after synthesis | run 14 |
| top size | about 12,000 cells (sign-off bar 36,000) | 63,269 cells, 8,706.0 um2 after synthesis (listed); 85,870 cells, 13,692.5 um2 placed | `make top-synth`, run 30 |
| ray slots per tile | 3 to 6, nearest 30,000 cells | 4 (3 slots would be nearest, but its 24 cycles of demand fall below the round trip) | `runs/tile_slots.rst` |
| starting utilization in tiles | 62% | 61.98% | `make check-targets` |
| tile outline | from the cell area at 62% | 120.4 x 99.9 um | run 14 |
| die outline | about 3.5:1 | 1,025.6 x 286.7 um (3.58:1), spine 84.5 um | run 25, `make check-targets` |
| channels between tiles | 10 um at most | 4.14 um | `make check-targets`, run 25 |
| SLVT share | 35% of cells at most | tile 15.9%, top 12.3% (synthesis) | runs 14 and `make top-synth` |
| hold buffers | under 8% of tile cell area | not measured: no clock tree yet | |
| static IR drop | 1% tile, 2% top | not measured: no workload power yet | |
| scan | full scan, chains by location | every flop is an SDFH scan flop; the tile's four chains (1,854 or 1,855 flops) end within 20 um of their pins and shift correctly in `make check-scan-placed`; the top's two chains hold all 14,860 top flops and end within 10.8 um of their pins (run 30); the placed top of run 25 with its sixteen tiles shifts through all 66 chains (133,548 flops) | `make check-targets`, `tools/scan_shift/run.sh`, runs 14, 25 and 30 |
| sign-off | SIGNOFF PASS at tile and top | lock, design, bench, coverage and mutants pass; no whole run yet | `signoff run --only lock,design,bench,coverage,mutants` |

## Open work

- The top misses the core clock by about a period after placement (run 30).
  Its dispatcher spreads along the spine, and the kill stage's ray-ID compare
  and the dispatch decision share a cycle. Both call for RTL work, together
  with the review's open rows D20 to D27 (slot count and margin, the node
  return FIFO at other slot counts, the core reset's fan-out across the die,
  the end columns' widths).
- The top's clock needs its own trunk along the spine: the stock tree builder
  gave 3.7 to 5.4 ns of insertion (run 28).
- The tile's detailed route reached 12 markers after six passes and was
  stopped by the stage's time limit (run 27), so neither level has a GDS, a
  whole sign-off run or flat timing yet. `make signoff` is written but has
  not run.
- The top is over the size bar of sign-off (63,269 cells), listed in
  `signoff/pending`.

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
