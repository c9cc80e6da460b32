![Whole die of birzai_rde, cells shaded by kind, supply mesh hidden](runs/top-die.png)

*The whole top die from the final database of the kept top of `runs/top-route-7.rst` (`add2aa0`), drawn by `make top-die-picture`.*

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

**Status: neither level is signed off at this commit.** Both levels are
built to GDS by `make`, each with ECO stages on its routed database. The
tile's last whole sign-off run (`runs/tile-route-5.rst`, commit `deecc5d`)
ended in SIGNOFF PASS, but the tile has changed since: its least core input
delay is -60 ps, so that it pads its own short branches, and its ECO stage
sizes or splits clock leaves over the slew limit. On the tile of `add2aa0`
sign-off's `electrical`, `corners` and `parasitics` pass by `--only`, and
`slack` misses hold at FF by 1.2 ps on one scan path (`runs/top-route-7.rst`);
a unit buffer on tight scan inputs met it but is taken out again, since the
top placed on the views it gave stopped at global route.
The kept top (`runs/top-route-7.rst`) has a supply mesh fitted to the die,
so each port band holds both nets: sign-off's `ir` fell from 15.0% to 0.62%
on VSS. The top no longer pads hold on the core inputs (1,295 buffers to 0),
and its registers' clock branch is a chain of wire stages that holds them
within 15 ps of the core links' reference R at SS and FF (+14.5 and
+8.3 ps). Open on the top: setup at SS at `core_rd_addr[16]`, -15.2 ps in
sign-off and -5.8 ps flat, and `disp_token` -27.3 ps in the flat check,
both from the registers standing late at SS and the port buffer's share;
and sign-off's placement check, which stops inside the tool on the port
bands' row gap (`tests/cases/placement`; the own `make placement-check`
stands in), so the top can reach SIGNOFF OPEN at best until the tool is
mended.
Open items stand in `signoff/pending` with their figures. The RTL is frozen
(`doc/plan.rst`, RTL freeze); the changes since then are listed there with
their reasons.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, routed tile (sign-off `slack`) | 869 ps | setup met; hold -1.2 ps at FF on one scan path (miss, `--only`) | `runs/top-route-7.rst`, `add2aa0` |
| core clock at SS, routed top (sign-off `slack`, tiles by their views) | 869 ps | -15.2 ps setup at `core1_rd_addr[16]` (12 endpoints, miss); hold met at FF in both modes (`--only`) | `runs/top-route-7.rst`, `add2aa0` (read with the tile views of `ab7c6ea`) |
| core clock at SS, routed top, flat (own check, tiles' netlists and SPEF) | 869 ps | setup -27.3 ps at `disp_token[62]`, -5.8 ps at `core_rd_addr[16]` (misses), every other interface met; hold met at FF in both modes (+4.2 ps func, +0.6 ps shift) | `make timing-checks`, top `add2aa0`, tile `ab7c6ea` |
| insertion delay | 650 ps | 598.6 ps at SS, 371.9 ps at FF (own check `clock-skew`) | `make timing-checks`, top `add2aa0`, tile `ab7c6ea` |
| skew across the block | 120 ps | 71.7 ps at SS, 54.6 ps at FF | `make timing-checks`, top `add2aa0`, tile `ab7c6ea` |
| skew in a tile | 60 ps | 46.9 ps at SS, 32.4 ps at FF (own check, flat) | `make timing-checks`, top `add2aa0`, tile `ab7c6ea` |
| tile clock pins balanced | 20 ps | 3.4 ps at SS, routed (281.8 to 285.2 ps) | `runs/top-route-5.rst`, `f7c4c9f` |
| core links' clock reference R, top registers' mean against it (`doc/constraints.rst`) | 15 ps | R 539.8 ps at SS, 329.5 ps at FF; top registers +14.5 ps at SS, +8.3 ps at FF | `make timing-checks`, top `add2aa0`, tile `ab7c6ea` |
| border read cycles x outstanding | 180 | 40 x 4 = 160 (workload at the product's 120 columns) | sign-off `bench`, `deecc5d` |
| border write cycles x outstanding | 180 | 40 x 4 = 160 | sign-off `bench`, `deecc5d` |
| read latency without contention | 9 cycles | 8 | bench `links`, `aa34884` |
| mutants caught (all, control), top | 85%, 70% | 30 of 30, 19 of 20 (sign-off `--only bench,coverage,mutants`); top 6 and 10 now caught | `doc/verification.rst`, `cf06cd7` |
| mutants caught (all, control), tile | 85%, 70% | 30 of 30, 20 of 20; tile 2 now caught | `doc/verification.rst`, `cf06cd7` |
| coverage (lines, branches) | 90% | sign-off `coverage` passed at both levels | `runs/tile-route-5.rst`, `deecc5d`; `runs/top-route-5.rst`, `f7c4c9f` |
| scan chain length | 1,200 flops | 867 (tile), 634 (top); all 100 chains of the final top netlist and all 16 of the tile's shift | `make scan-shift` on the final databases, top `add2aa0`, tile `ab7c6ea` |
| tile utilization | 62% | 62.5% placed | `runs/tile-route-3.rst`, `d00239c` |
| tile outline, die outline | 25,400 um2, 243,100 um2 | 149.364 x 169.560 um (25,326 um2); 468.180 x 517.860 um (242,452 um2, 4.32 um port bands) | `runs/tile-route-3.rst`, `runs/top-route-4.rst` |
| channels between tiles | 12 um | 10.044 um | `runs/top-route-4.rst`, `1171f08` |
| SLVT share of combinational cells | 25% | 16.7% tile, 11.2% top, 15.7% block, final netlists (`make audit` on them; tile of `ab7c6ea`, four buffers more) | `add2aa0` |
| off-list cells | 0 | 0 at both levels | `runs/synthesis.rst`, `abd476a` |
| synthesized cells | 129,000 tile, 102,000 top | 40,098 tile, 19,393 top | `runs/signoff.csv`, `runs/top-route-4.rst` |
| static IR drop per rail, tile | 0.3% | sign-off `ir` passed (`--only`) on the tile of `ab7c6ea`, four scan buffers more than the kept one | `runs/top-route-7.rst` |
| static IR drop per rail, top | 1.7% | 0.31% VDD, 0.62% VSS on the new mesh (sign-off `ir`, bumps of `flow/top/pdn.tcl`, first layout of the round; the kept one shares its grid) | `runs/top-route-7.rst`, `5baf507` |
| DRC, LVS, tile | clean | router 0; sign-off `drc` and `lvs` passed on `deecc5d`, not run on the tile of `add2aa0` | `runs/tile-route-5.rst` |
| DRC, LVS, top | clean | router 0; sign-off `drc` and `lvs` passed on `1171f08`, not run on the kept top of `add2aa0` | `runs/top-route-4.rst` |
| equivalence to the RTL | proved | both levels' final netlists (`make equiv` on the final databases) | top `add2aa0`, tile `ab7c6ea`; sign-off `equiv` last at `1171f08` |
| power, tile, workload | none set | 46.62 mW | `runs/signoff.csv`, `deecc5d` |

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
