![Whole die of birzai_rde, cells shaded by kind, supply mesh hidden](runs/top-die.png)

*The whole top die from the final database of the kept top of `runs/top-route-11.rst` (flow of `5421100`), drawn by `make top-die-picture`.*

# Birzai-RDE

Birzai-RDE is the row-distribution engine of a six-core HEVC Main 10
decoder. It keeps the bottom border of each CTU row (four luma and two chroma
lines of 10-bit samples, and the side data of every 4x4 unit) and the
row-start entropy contexts until the core that decodes the row below has
read them, hands CTU rows to the six cores in wavefront order, and returns
their completion tokens in row order for display. Six hardened tiles
(`rde_tile`, one core port and one bank of six SRAMs each) stand under a top
(`birzai_rde`) that holds the crossbar, the row dispatcher, the reorder
buffer and the AHB-Lite registers. The target is ASAP7 on a restricted cell
list at 1.15 GHz.

**Status: the tile is signed off (SIGNOFF PASS); the top ends its whole
run in SIGNOFF OPEN, with every check passed but one that stays open on a
fault of the sign-off tool.** Both levels are built from the RTL of
`c8f7388` by `make` with the flow of `5421100` to their GDS, each with ECO
stages on its routed database, and the top is laid out on the tile's own
views. The tile's whole run ended SIGNOFF PASS (29 passed,
`runs/top-route-10.rst`, run again on this flow's build with the same
figures, `runs/top-route-11.rst`). The top's whole run (`--record`) passed
28 checks, `slack` (setup +5.0 ps at SS, hold +7.7 ps at FF), `clocks`,
`drc`, `lvs`, `ir`, `power`, `routing` and `levels` among them; the own flat
check passes at +1.5 ps (crossbar into tiles). Sign-off's placement check
stops inside the tool on the port bands' row gap
(`tests/cases/placement`; the own `make placement-check` stands in;
retried with `signoff` 1.6d on this top, the same stop), so the top can
reach SIGNOFF OPEN at best until the tool is mended. A second whole run of
the same top, rebuilt on a new machine (byte-identical DEFs), came before
the tile's own run there and failed `levels` and `record` (power without
the tiles); after the tile's whole run (SIGNOFF PASS again), `--only
levels,power,ir,record` passed on that top with the first run's power and
IR (`runs/top-route-11.rst`, second whole run). Open items stand in
`signoff/pending` with their figures. The RTL is frozen (`doc/plan.rst`,
RTL freeze); the changes since then are listed there with their reasons.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, routed tile (sign-off `slack`) | 869 ps | setup +8.3 ps at SS, hold +1.0 ps at FF, both modes (whole runs; the second SIGNOFF PASS) | `runs/top-route-10.rst`, `58ac677` |
| core clock at SS, routed top (sign-off `slack`, tiles by their views) | 869 ps | setup +5.0 ps at SS at the core inputs of `u_tile5`, no endpoint misses; hold +7.7 ps at FF (whole run) | `runs/top-route-11.rst`, `5421100` |
| core clock at SS, routed top, flat (own check, tiles' netlists and SPEF) | 869 ps | setup +1.5 ps on the crossbar into tiles; inside the tiles +3.9 ps, top registers +4.2 ps, west inputs +9.0 ps, core inputs +10.2 ps, grants and tokens into tiles +11.4 ps, west outputs +20.8 ps, core outputs +24.3 ps; hold met (+2.7 ps at FF, +23.0 ps at SS, both modes) | `make timing-checks`, `runs/top-route-11.rst`, `5421100` |
| insertion delay | 650 ps | 644.0 ps at SS, 406.4 ps at FF (own check `clock-skew`) | `make timing-checks`, `runs/top-route-11.rst`, `5421100` |
| skew across the block | 120 ps | 83.5 ps at SS, 69.4 ps at FF | `make timing-checks`, `runs/top-route-11.rst`, `5421100` |
| skew in a tile | 60 ps | 55.1 ps at SS, 40.3 ps at FF (own check, flat); 53.8 ps in the tile's sign-off | `make timing-checks`, `runs/top-route-11.rst`, `5421100`; tile `runs/top-route-10.rst` |
| tile clock pins balanced | 20 ps | 2.7 ps at SS after the tree stage (290.8 to 293.4 ps) | tree stage log, `runs/top-route-11.rst`, `5421100` |
| core links' clock reference R, top registers' mean against it (`doc/constraints.rst`) | 15 ps | R 584.0 ps at SS, 356.8 ps at FF; top registers +7.0 ps at SS, +10.0 ps at FF | `make timing-checks`, `runs/top-route-11.rst`, `5421100` |
| border read cycles x outstanding | 180 | 40 x 4 = 160 (workload at the product's 120 columns) | sign-off `bench`, whole runs of `runs/top-route-10.rst` (tile) and `runs/top-route-11.rst` (top) |
| border write cycles x outstanding | 180 | 40 x 4 = 160 | sign-off `bench`, whole runs of `runs/top-route-10.rst` (tile) and `runs/top-route-11.rst` (top) |
| read latency without contention | 9 cycles | 8 | bench `links`, `aa34884` |
| mutants caught (all, control), top | 85%, 70% | 30 of 30, 19 of 20 (whole run); top 94 survives, argued equivalent in `doc/verification.rst` | `runs/top-route-11.rst`, `5421100` |
| mutants caught (all, control), tile | 85%, 70% | 30 of 30, 20 of 20 (whole run) | `runs/top-route-10.rst`, `58ac677` |
| coverage (lines, branches) | 90% | sign-off `coverage` passed at both levels (tile 100% lines, 99.7% branches) | `runs/top-route-10.rst`, `runs/top-route-11.rst` |
| scan chain length | 1,200 flops | 867 (tile), 643 (top); all 100 chains of the final top netlist and all 16 of the tile's shift | `make scan-shift` on the final databases, `runs/top-route-11.rst`, `5421100` |
| tile utilization | 62% | 62.5% placed | `runs/top-route-10.rst`, `58ac677` |
| tile outline, die outline | 25,400 um2, 243,100 um2 | 149.364 x 169.560 um (25,326 um2); 468.180 x 517.860 um (242,452 um2, 4.32 um port bands) | `runs/tile-route-3.rst`, `runs/top-route-4.rst` |
| channels between tiles | 12 um | 10.044 um | `runs/top-route-4.rst`, `1171f08` |
| SLVT share of combinational cells | 25% | 13.5% tile, 6.9% top, 12.3% block, final netlists (`make audit` on them) | `runs/top-route-11.rst`, `5421100` |
| off-list cells | 0 | 0 at both levels, final netlists | `runs/top-route-11.rst`, `5421100` |
| synthesized cells | 129,000 tile, 102,000 top | 40,000 tile, 19,496 top | `runs/signoff.csv`, `runs/top-route-11.rst`, `5421100` |
| static IR drop per rail, tile | 0.3% | 0.233% (1.63 mV), sign-off `ir` (whole run) | `runs/top-route-10.rst`, `58ac677` |
| static IR drop per rail, top | 1.7% | 1.12% VDD, 1.31% VSS (sign-off `ir`, whole run, bumps of `flow/top/pdn.tcl`) | `runs/top-route-11.rst`, `5421100` |
| DRC, LVS, tile | clean | router 0; sign-off `drc` and `lvs` passed (whole run) | `runs/top-route-10.rst`, `58ac677` |
| DRC, LVS, top | clean | router 0; sign-off `drc` and `lvs` passed (whole run) | `runs/top-route-11.rst`, `5421100` |
| equivalence to the RTL | proved | both levels' final netlists (`make equiv`); sign-off `equiv` passed at both levels (whole runs) | `runs/top-route-10.rst` (tile), `runs/top-route-11.rst`, `5421100` |
| power, workload | none set | tile 46.55 mW; block 307.0 mW (sign-off `power`, whole runs) | `runs/top-route-10.rst` (tile), `runs/top-route-11.rst`, `5421100` |

`OUTSTANDING` is 4, not the planned 6: two cores often read one bank in
the wavefront and a bank returns one word per cycle, so only 4 or fewer
meets the throughput limit (see `doc/plan.rst`, Throughput). A tile then
has about 40,000 cells against the estimate of 43,000.

## Building and testing

```
make            # cell list, synthesis of both levels, audit
make ci         # every check that a landing must pass (the test command)
make tile-final tile-views top-final   # both levels to GDS, ECO stages included
make handoff    # GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels
make own-checks # the project's checks on the final databases
make top-die-picture # the picture above, from the top's final DEF
make signoff    # both levels rebuilt, the sign-off command whole at each (the tile's run beside the top's layout, the top's run after the tile's), then own-checks
make model      # the Murphi models (needs the rumur package; not in CI)
```

`make ci` runs, on a clean checkout: the lock comparison, the project's own
check tests, the reference model, the testbench with mutants at both levels
through the sign-off command, a four-state check that no control output is
unknown after reset, synthesis and the cell audit, the layout of both levels
through detailed routing and the ECO stages to their GDS, the floorplan and
scan check, the bump model's comparison with the grid, the early sign-off
run of both placed layouts, the sign-off's slack and routing checks on the
routed tile, a scan shift through every chain of both final netlists, and
the equivalence proofs of both final netlists. It ends with a count of the
checks that passed and failed. The whole sign-off runs (about an hour for
the tile, more than two for the top) and the routed top's timing run
outside CI.

The layout stages of each level are, in order: floorplan, grid, scan,
placement, clock tree, (the top's shift-mode hold), global and detailed
route, ECO (setup in a session with the slow corner alone, then hold with
both corners), fill and GDS. Each writes its database under `build/`, and
make starts again from the stage whose inputs changed. The ECO stages are
scripts of the flow that run on every layout; no ECO script or metal patch
of an earlier layout is kept outside it.

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off, and items not met yet stand in
`signoff/pending` and `tb/pending`. Synthesis, layout, simulation and
equivalence run through the tools that `tools/README.rst` lists, with their
versions and which step each runs. The open tools do the rest: Verilator for
the bench, OpenROAD and KLayout for pictures, Python 3 for the project's
scripts.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level testbench, its runs and the SRAM models |
| `model/`, `models/` | the reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout stages of each level, driven by make |
| `scripts/` | the cell list, the audit, the floorplan check, CI |
| `signoff/` | sign-off configurations; the locked limits are the specification's |
| `doc/` | plan, interface, constraints, integration and verification notes, review table, models |
| `runs/` | run records, pictures and the table of runs |
| `tests/cases/` | test inputs that the project writes |
| `tools/` | everything that names a particular tool |
