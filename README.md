![Whole die of birzai_rde, cells shaded by kind, supply mesh hidden](runs/top-die.png)

*The whole top die from the final database of `b384168` (`runs/top-route-6.rst`), drawn by `make top-die-picture`.*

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

**Status: the tile is signed off; the block is not.** Both levels are built
to GDS by `make`, each with ECO stages on its routed database. The tile's
whole sign-off run (`runs/tile-route-5.rst`, commit `deecc5d`, whose tile
files are unchanged since) ends in SIGNOFF PASS: 28 checks pass, with
+6.3 ps setup, +3.9 ps hold and 0.26% static drop. Its timing views now time
the tied inputs of a gate one by one, and the read-back check passes at SS
and FF. The kept top (`runs/top-route-6.rst`, commit `b384168`) places each
clock gate at its registers and balances the gated registers, keeps SLVT
to sized logic cells (10.5%, was 34.5%) and repairs the test pins' slew on
the routed database. Sign-off has not judged it yet. Its ECO stage reads
-6.8 ps of setup at SS, and the flat check -6.1 ps, both at
`core_rd_addr[16]` of the core inputs; hold meets at FF in both modes,
`disp_ready` and `disp_token` included. Open on the top: that setup miss,
the top registers' mean against the core links' clock reference at FF
(17.8 ps against a 15 ps tolerance; SS passes), the static drop on VSS in
the north port band (14.3% against 1.7%, sign-off's `ir` on the grid that
the kept top shares), and sign-off's placement check, which stops inside the
tool on the port bands' row gap (`tests/cases/placement`; the own
`make placement-check` stands in), so the top can reach SIGNOFF OPEN at
best until the tool is mended.
Open items stand in `signoff/pending` with their figures. The RTL is frozen
(`doc/plan.rst`, RTL freeze); the changes since then are listed there with
their reasons.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, routed tile (sign-off `slack`) | 869 ps | +6.3 ps setup, +3.9 ps hold at FF | `runs/tile-route-5.rst`, `deecc5d` |
| core clock at SS, routed top (sign-off `slack`, tiles by their views) | 869 ps | not yet run on the kept top; its ECO stage reads -6.8 ps setup at SS (`core_rd_addr[16]`), +9.2 ps hold; the earlier top read -11.8 ps in sign-off | `runs/top-route-6.rst`, `b384168` |
| core clock at SS, routed top, flat (own check, tiles' netlists and SPEF) | 869 ps | setup -6.1 ps at `core_rd_addr[16]` (miss), every other interface met; hold met at FF in both modes (+0.8 ps at `disp_token`) | `make timing-checks`, `b384168` |
| insertion delay | 650 ps | 632.1 ps at SS, 377.1 ps at FF (own check `clock-skew`) | `make timing-checks`, `b384168` |
| skew across the block | 120 ps | 70.9 ps at SS, 51.6 ps at FF | `make timing-checks`, `b384168` |
| skew in a tile | 60 ps | 29.5 ps at SS, 23.4 ps at FF (own check, flat); sign-off `clocks` passed on the tile | `make timing-checks`, `b384168`; `runs/tile-route-5.rst` |
| tile clock pins balanced | 20 ps | 3.4 ps at SS, routed (281.8 to 285.2 ps) | `runs/top-route-5.rst`, `f7c4c9f` |
| core links' clock reference R, top registers' mean against it (`doc/constraints.rst`) | 15 ps | R 572.8 ps at SS, 355.9 ps at FF; top registers +5.8 ps at SS, -17.8 ps at FF (miss) | `make timing-checks`, `b384168` |
| border read cycles x outstanding | 180 | 40 x 4 = 160 (workload at the product's 120 columns) | sign-off `bench`, `deecc5d` |
| border write cycles x outstanding | 180 | 40 x 4 = 160 | sign-off `bench`, `deecc5d` |
| read latency without contention | 9 cycles | 8 | bench `links`, `aa34884` |
| mutants caught (all, control), top | 85%, 70% | sign-off `mutants` passed | whole run of `f7c4c9f` (`runs/top-route-5.rst`) |
| mutants caught (all, control), tile | 85%, 70% | sign-off `mutants` passed | `runs/tile-route-5.rst`, `deecc5d` |
| coverage (lines, branches) | 90% | sign-off `coverage` passed at both levels | `runs/tile-route-5.rst`, `deecc5d`; `runs/top-route-5.rst`, `f7c4c9f` |
| scan chain length | 1,200 flops | 867 (tile), 634 (top); all 100 chains of the final top netlist shift | `make scan-shift` on the final databases, `1171f08` |
| tile utilization | 62% | 62.5% placed | `runs/tile-route-3.rst`, `d00239c` |
| tile outline, die outline | 25,400 um2, 243,100 um2 | 149.364 x 169.560 um (25,326 um2); 468.180 x 517.860 um (242,452 um2, 4.32 um port bands) | `runs/tile-route-3.rst`, `runs/top-route-4.rst` |
| channels between tiles | 12 um | 10.044 um | `runs/top-route-4.rst`, `1171f08` |
| SLVT share of combinational cells | 25% | 15.4% tile, 10.5% top, 14.5% block, final netlists (`make audit` on them) | `b384168` |
| off-list cells | 0 | 0 at both levels | `runs/synthesis.rst`, `abd476a` |
| synthesized cells | 129,000 tile, 102,000 top | 40,098 tile, 19,393 top | `runs/signoff.csv`, `runs/top-route-4.rst` |
| static IR drop per rail, tile | 0.3% | 0.22% VDD, 0.26% VSS | `runs/tile-route-5.rst`, `deecc5d` |
| static IR drop per rail, top | 1.7% | 1.13% VDD, 14.3% VSS in the north port band (miss; sign-off `ir`, bumps of `flow/top/pdn.tcl`), on the grid that the kept top shares | `runs/top-route-6.rst`, `f7c4c9f` |
| DRC, LVS, tile | clean | router 0; sign-off `drc` and `lvs` passed | `runs/tile-route-5.rst`, `deecc5d` |
| DRC, LVS, top | clean | router 0; sign-off `drc` and `lvs` passed | `runs/top-route-4.rst`, `1171f08` |
| equivalence to the RTL | proved | both levels' final netlists (`make equiv` on the final databases; sign-off `equiv` at both levels) | `1171f08` |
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
make signoff    # both levels rebuilt, the sign-off command whole at each, then own-checks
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
