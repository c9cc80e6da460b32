![Whole die of birzai_rde, cells shaded by kind, supply mesh hidden](runs/top-die.png)

*The whole top die from the final database of the kept top of `runs/top-route-9.rst` (flow of `6a035c7`), drawn by `make top-die-picture`.*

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

**Status: neither level is signed off.** The RTL of `c8f7388` repairs two
faults (a context release lost when the port's next row arrived first, which
stopped the engine, and a dispatcher column count that ignored a `WIDTH`
write while a row was out). Both levels were built again from it to GDS by
`make`, each with ECO stages on its routed database, and the sign-off command
was run whole at each level on the layouts of `runs/top-route-9.rst` (flow of
`6a035c7`). The tile's second whole run ended in SIGNOFF OPEN with 27 checks
passed: one clock pin stands at 60.027 ps of slew at TT against 60 ps
(pending). The top's whole run passed 25 checks, `clocks`, `drc`, `lvs`, `ir`,
`power`, `routing`, `sdc` and `mutants` among them; it failed `design` on a
bench of 14 runs (now 12, passed by `--only`) and `levels` on the tile's
first run (open by `--only` on the second). Open on the top: setup at SS,
-119.6 ps on the crossbar's links between tiles far apart (266 endpoints) and
-134.1 ps in the own flat check, where the top's buffered wire takes far more
than the spine's budget and the rebuilt tile's grant setup time grew 46 ps
(the kept top before the repairs read -11.7 ps); and sign-off's placement
check, which stops inside the tool on the port bands' row gap
(`tests/cases/placement`; the own `make placement-check` stands in; retried
with `signoff` 1.6d, the same stop), so the top can reach SIGNOFF OPEN at best
until the tool is mended. Open items stand in `signoff/pending` with their
figures. The RTL is frozen (`doc/plan.rst`, RTL freeze); the changes since
then are listed there with their reasons.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, routed tile (sign-off `slack`) | 869 ps | setup +7.9 ps at SS, hold +5.0 ps at FF, both modes (whole run, SIGNOFF OPEN on one clock pin's slew) | `runs/top-route-9.rst`, `6a035c7` |
| core clock at SS, routed top (sign-off `slack`, tiles by their views) | 869 ps | -119.6 ps setup at `u_tile2/pret_data[151]` (266 endpoints, -3,412 ps in all, miss); hold +1.5 ps (whole run) | `runs/top-route-9.rst`, `6a035c7` |
| core clock at SS, routed top, flat (own check, tiles' netlists and SPEF) | 869 ps | setup -134.1 ps on the crossbar links into tiles (TNS -11,877 ps), grants -62.2 ps, west outputs -30.4 ps, top registers -24.2 ps, core inputs -23.0 ps, west inputs -10.6 ps (misses); core outputs and links out of tiles met; hold met (+5.0 ps at FF, +22.0 ps at SS, both modes) | `make timing-checks`, `runs/top-route-9.rst`, `6a035c7` |
| insertion delay | 650 ps | 636.0 ps at SS, 400.5 ps at FF (own check `clock-skew`) | `make timing-checks`, `runs/top-route-9.rst`, `6a035c7` |
| skew across the block | 120 ps | 55.5 ps at SS, 48.4 ps at FF | `make timing-checks`, `runs/top-route-9.rst`, `6a035c7` |
| skew in a tile | 60 ps | 31.2 ps at SS, 24.1 ps at FF (own check, flat); 31.3 ps in the tile's sign-off | `make timing-checks`, `runs/top-route-9.rst`, `6a035c7` |
| tile clock pins balanced | 20 ps | 2.8 ps at SS after the tree stage (292.9 to 295.7 ps) | tree stage log, `runs/top-route-9.rst`, `6a035c7` |
| core links' clock reference R, top registers' mean against it (`doc/constraints.rst`) | 15 ps | R 599.7 ps at SS, 373.3 ps at FF; top registers -2.8 ps at SS, -7.1 ps at FF | `make timing-checks`, `runs/top-route-9.rst`, `6a035c7` |
| border read cycles x outstanding | 180 | 40 x 4 = 160 (workload at the product's 120 columns) | sign-off `bench`, whole runs of `runs/top-route-9.rst` |
| border write cycles x outstanding | 180 | 40 x 4 = 160 | sign-off `bench`, whole runs of `runs/top-route-9.rst` |
| read latency without contention | 9 cycles | 8 | bench `links`, `aa34884` |
| mutants caught (all, control), top | 85%, 70% | 30 of 30, 19 of 20 (whole run, and the same by `--only` with the 12-run bench); top 94 survives, argued equivalent in `doc/verification.rst` | `runs/top-route-9.rst`, `cbce96c` |
| mutants caught (all, control), tile | 85%, 70% | 30 of 30, 20 of 20 (whole run) | `runs/top-route-9.rst`, `ac2015f` |
| coverage (lines, branches) | 90% | sign-off `coverage` passed at both levels | `runs/top-route-9.rst` |
| scan chain length | 1,200 flops | 867 (tile), 643 (top); all 100 chains of the final top netlist and all 16 of the tile's shift | `make scan-shift` on the final databases, `runs/top-route-9.rst`, `6a035c7` |
| tile utilization | 62% | 62.5% placed | `runs/top-route-9.rst`, `6a035c7` |
| tile outline, die outline | 25,400 um2, 243,100 um2 | 149.364 x 169.560 um (25,326 um2); 468.180 x 517.860 um (242,452 um2, 4.32 um port bands) | `runs/tile-route-3.rst`, `runs/top-route-4.rst` |
| channels between tiles | 12 um | 10.044 um | `runs/top-route-4.rst`, `1171f08` |
| SLVT share of combinational cells | 25% | 11.7% tile, 2.2% top, 10.1% block, final netlists (`make audit` on them) | `runs/top-route-9.rst`, `6a035c7` |
| off-list cells | 0 | 0 at both levels, final netlists | `runs/top-route-9.rst`, `6a035c7` |
| synthesized cells | 129,000 tile, 102,000 top | 40,145 tile, 19,496 top | `runs/signoff.csv`, `runs/top-route-9.rst`, `6a035c7` |
| static IR drop per rail, tile | 0.3% | 0.20% (1.40 mV), sign-off `ir` (whole run) | `runs/top-route-9.rst`, `6a035c7` |
| static IR drop per rail, top | 1.7% | 1.13% VDD, 1.22% VSS (sign-off `ir`, whole run, bumps of `flow/top/pdn.tcl`) | `runs/top-route-9.rst`, `6a035c7` |
| DRC, LVS, tile | clean | router 0; sign-off `drc` and `lvs` passed (whole run) | `runs/top-route-9.rst`, `6a035c7` |
| DRC, LVS, top | clean | router 0; sign-off `drc` and `lvs` passed (whole run) | `runs/top-route-9.rst`, `6a035c7` |
| equivalence to the RTL | proved | both levels' final netlists (`make equiv`); sign-off `equiv` passed at both levels (whole runs) | `runs/top-route-9.rst`, `6a035c7` |
| power, workload | none set | tile 46.90 mW; block 306.6 mW (sign-off `power`, whole runs) | `runs/top-route-9.rst`, `6a035c7` |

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
make signoff    # both levels rebuilt, the sign-off command whole at each (the tile's run beside the top's layout), then own-checks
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
