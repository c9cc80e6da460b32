![Whole die of birzai_rde, cells shaded by kind, supply mesh hidden](runs/top-die.png)

*The whole top die from the final database of the kept top of `runs/top-route-8.rst` (flow of `6e008c4`), drawn by `make top-die-picture`.*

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

**Status: the tile is signed off (SIGNOFF PASS, whole run); the top is not.** Both levels are
built to GDS by `make`, each with ECO stages on its routed database, and the
sign-off command was run whole at each level on the kept layouts of
`runs/top-route-8.rst` (flow of `6e008c4`). The tile passed every check but
`record`, whose figures the new layout had moved (cell area -3.8%, wire
+3.2%); they are now recorded, and the tile's second whole run ended in SIGNOFF
PASS, on which the top's `levels` check passes. The tile's scan-input hold step, now legalized
with every other cell locked, cleared its last hold miss (+3.7 ps at FF).
The top's whole run passed 22 checks, `clocks` with all its items (its port-skew row is removed), `ir`, `power`, `routing`, `sdc`, `constrained` and `exceptions` among them; `lvs` and `drc` failed there on a
GDS merged with the tile left open, a fault of the make rule (now fixed),
and both passed by `--only` on the top merged with the tile drawn.
Open on the top: setup at SS at `core_rd_addr[16]`, -11.7 ps in sign-off
(was -15.2 ps) and -7.0 ps flat, where the port buffer and its wire take
more of the cycle than the tile's budget leaves (three attempts, listed);
two more flat misses (crossbar into tiles -4.3 ps, `disp_token[6]` -0.9 ps);
and sign-off's placement check, which stops inside the tool on the port
bands' row gap (`tests/cases/placement`; the own `make placement-check`
stands in; retried with `signoff` 1.6d, the same stop), so the top can reach
SIGNOFF OPEN at best until the tool is mended.
Open items stand in `signoff/pending` with their figures. The RTL is frozen
(`doc/plan.rst`, RTL freeze); the changes since then are listed there with
their reasons.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, routed tile (sign-off `slack`) | 869 ps | setup +9.3 ps at SS, hold +3.7 ps at FF, both modes (whole run) | `runs/top-route-8.rst`, `6e008c4` |
| core clock at SS, routed top (sign-off `slack`, tiles by their views) | 869 ps | -11.7 ps setup at `core0_rd_addr[16]` (12 endpoints, -77.3 ps in all, miss); hold met at FF in both modes (whole run) | `runs/top-route-8.rst`, `6e008c4` |
| core clock at SS, routed top, flat (own check, tiles' netlists and SPEF) | 869 ps | setup -7.0 ps at `core3_rd_addr[16]`, -4.3 ps crossbar into tiles, -0.9 ps at `disp_token[6]` (misses, TNS -51.5 ps), every other interface met; hold met (+4.2 ps at FF, +17.5 ps at SS, both modes) | `make timing-checks`, `runs/top-route-8.rst`, `6e008c4` |
| insertion delay | 650 ps | 599.4 ps at SS, 368.4 ps at FF (own check `clock-skew`) | `make timing-checks`, `runs/top-route-8.rst`, `6e008c4` |
| skew across the block | 120 ps | 67.8 ps at SS, 46.6 ps at FF | `make timing-checks`, `runs/top-route-8.rst`, `6e008c4` |
| skew in a tile | 60 ps | 47.0 ps at SS, 32.5 ps at FF (own check, flat); 49.9 ps in the tile's sign-off | `make timing-checks`, `runs/top-route-8.rst`, `6e008c4` |
| tile clock pins balanced | 20 ps | 2.7 ps at SS after the tree stage (290.5 to 293.2 ps) | tree stage log, `runs/top-route-8.rst`, `6e008c4` |
| core links' clock reference R, top registers' mean against it (`doc/constraints.rst`) | 15 ps | R 544.3 ps at SS, 334.3 ps at FF; top registers +7.7 ps at SS, +0.1 ps at FF | `make timing-checks`, `runs/top-route-8.rst`, `6e008c4` |
| border read cycles x outstanding | 180 | 40 x 4 = 160 (workload at the product's 120 columns) | sign-off `bench`, whole runs of `runs/top-route-8.rst` |
| border write cycles x outstanding | 180 | 40 x 4 = 160 | sign-off `bench`, whole runs of `runs/top-route-8.rst` |
| read latency without contention | 9 cycles | 8 | bench `links`, `aa34884` |
| mutants caught (all, control), top | 85%, 70% | 30 of 30, 19 of 20 (sign-off `--only bench,coverage,mutants`); top 6 and 10 now caught | `doc/verification.rst`, `cf06cd7` |
| mutants caught (all, control), tile | 85%, 70% | 30 of 30, 20 of 20; tile 2 now caught | `doc/verification.rst`, `cf06cd7` |
| coverage (lines, branches) | 90% | sign-off `coverage` passed at both levels | `runs/tile-route-5.rst`, `deecc5d`; `runs/top-route-5.rst`, `f7c4c9f` |
| scan chain length | 1,200 flops | 867 (tile), 634 (top); all 100 chains of the final top netlist and all 16 of the tile's shift | `make scan-shift` on the final databases, `runs/top-route-8.rst`, `6e008c4` |
| tile utilization | 62% | 62.5% placed | `runs/tile-route-3.rst`, `d00239c` |
| tile outline, die outline | 25,400 um2, 243,100 um2 | 149.364 x 169.560 um (25,326 um2); 468.180 x 517.860 um (242,452 um2, 4.32 um port bands) | `runs/tile-route-3.rst`, `runs/top-route-4.rst` |
| channels between tiles | 12 um | 10.044 um | `runs/top-route-4.rst`, `1171f08` |
| SLVT share of combinational cells | 25% | 16.7% tile, 7.2% top, 14.9% block, final netlists (`make audit` on them) | `runs/top-route-8.rst`, `6e008c4` |
| off-list cells | 0 | 0 at both levels | `runs/synthesis.rst`, `abd476a` |
| synthesized cells | 129,000 tile, 102,000 top | 40,098 tile, 19,393 top | `runs/signoff.csv`, `runs/top-route-4.rst` |
| static IR drop per rail, tile | 0.3% | 0.195% (1.37 mV), sign-off `ir` (whole run) | `runs/top-route-8.rst`, `6e008c4` |
| static IR drop per rail, top | 1.7% | 0.32% VDD, 0.63% VSS (sign-off `ir`, whole run, bumps of `flow/top/pdn.tcl`) | `runs/top-route-8.rst`, `6e008c4` |
| DRC, LVS, tile | clean | router 0; sign-off `drc` and `lvs` passed (whole run) | `runs/top-route-8.rst`, `6e008c4` |
| DRC, LVS, top | clean | router 0; sign-off `drc` and `lvs` passed by `--only` on the GDS with the tile drawn | `runs/top-route-8.rst`, `6e008c4` |
| equivalence to the RTL | proved | both levels' final netlists (`make equiv`); sign-off `equiv` passed at both levels (whole runs) | `runs/top-route-8.rst`, `6e008c4` |
| power, tile, workload | none set | 46.71 mW (sign-off `power`, whole run) | `runs/top-route-8.rst`, `6e008c4` |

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
make starts again from the stage whose inputs changed.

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
