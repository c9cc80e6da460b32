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

![Routed top, spine and the tiles' inner edges](runs/top-route-4.png)

**Status: not signed off.** Both levels are built to GDS by `make`, each
with an ECO stage on its routed database. The tile's whole sign-off run
(`runs/tile-route-3.rst`, commit `d00239c`) passes 27 checks and misses
static IR by 0.005% (0.305% of VDD against 0.3%, at one SRAM clock buffer).
The top (`runs/top-route-4.rst`) now has a buffer at every switching port,
in 4.32 um bands between the tiles and the die edge, and routes with no
router violation. Its whole sign-off run (commit `1171f08`, unfinished when
recorded) passes slack in both modes at every corner (+2.5 ps setup at SS,
+6.0 ps hold at FF), parasitics, drc, lvs, grid, gatesim, crossings and
structure. It misses the slew limit on 29 scan-enable pins (416.5 ps
against 320 ps), and sign-off's placement legality check stops inside the
tool on this layout, whose row gap under the spine its region test can't
handle (`tests/cases/placement`; the own `make placement-check` passes). A
probe of an earlier layout with the same clock tree failed clocks: 5 of 118 port registers 106 ps ahead of the mean. The project's own checks on the final databases miss
the block's clock skew (163.2 ps against 120 ps), the top's SLVT share
(37.8% against 25%) and flat timing at the core link inputs (-36.2 ps,
where sign-off reads +2.5 ps through the tile views). Open items stand in
`signoff/pending` with their figures. The RTL is frozen (`doc/plan.rst`,
RTL freeze); the two changes since then are listed there with their
failing tests.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, routed tile (sign-off `slack`) | 869 ps | +7.1 ps setup, +3.0 ps hold | `runs/tile-route-3.rst`, `d00239c` |
| core clock at SS, routed top (sign-off `slack`, tiles by their views) | 869 ps | +2.5 ps setup (`core3_rd_addr[13]`), +6.0 ps hold at FF; shift mode met | `runs/top-route-4.rst`, `1171f08` |
| core clock at SS, routed top, flat (own check, tiles' netlists and SPEF) | 869 ps | registers +3.3 ps; core link inputs -36.2 ps (miss); outputs +17.3 ps; hold met | `make flat-timing`, `1171f08` |
| insertion delay | 650 ps | 546.5 ps, latest flop in a tile (own check `clock-skew`, SS) | `make timing-checks`, `1171f08` |
| skew across the block | 120 ps | 163.2 ps (miss: ungated top registers about 130 ps ahead of the gated ones) | `make timing-checks`, `1171f08` |
| skew in a tile | 60 ps | 33.5 ps in each tile (own check, flat); sign-off `clocks` passed on the tile | `make timing-checks`, `1171f08`; `runs/tile-route-3.rst` |
| tile clock pins balanced | 20 ps | 1.7 ps at SS, routed (276.3 to 278.0 ps) | `runs/top-route-4.rst`, `1171f08` |
| border read cycles x outstanding | 180 | 40 x 4 = 160 (workload at the product's 120 columns) | sign-off `bench`, `d00239c` |
| border write cycles x outstanding | 180 | 40 x 4 = 160 | sign-off `bench`, `d00239c` |
| read latency without contention | 9 cycles | 8 | bench `links`, `aa34884` |
| mutants caught (all, control), top | 85%, 70% | 27 of 30, 17 of 20 | `doc/verification.rst`, `a4db9cd` |
| mutants caught (all, control), tile | 85%, 70% | 28 of 30, 20 of 20; sign-off `mutants` passed | `runs/tile-route-3.rst`, `d00239c` |
| coverage (lines, branches) | 90% | sign-off `coverage` passed at both levels | `runs/tile-route-3.rst`, `d00239c`; `runs/top-route-4.rst` |
| scan chain length | 1,200 flops | 867 (tile), 634 (top); all 100 chains of the final top netlist shift | `make scan-shift` on the final databases, `1171f08` |
| tile utilization | 62% | 62.5% placed | `runs/tile-route-3.rst`, `d00239c` |
| tile outline, die outline | 25,400 um2, 243,100 um2 | 149.364 x 169.560 um (25,326 um2); 468.180 x 517.860 um (242,452 um2, 4.32 um port bands) | `runs/tile-route-3.rst`, `runs/top-route-4.rst` |
| channels between tiles | 12 um | 10.044 um | `runs/top-route-4.rst`, `1171f08` |
| SLVT share of combinational cells | 25% | 10.0% tile, 37.8% top (miss), final netlists (`make audit` on them) | `1171f08` |
| off-list cells | 0 | 0 at both levels | `runs/synthesis.rst`, `abd476a` |
| synthesized cells | 129,000 tile, 102,000 top | 40,205 tile, 19,393 top | `runs/signoff.csv`, `runs/top-route-4.rst` |
| static IR drop per rail, tile | 0.3% | 0.305% on VDD (miss) | `runs/tile-route-3.rst`, `d00239c` |
| static IR drop per rail, top | 1.7% | see the top's whole run (not printed when recorded) | `runs/top-route-4.rst` |
| DRC, LVS, tile | clean | router 0; sign-off `drc` and `lvs` passed | `runs/tile-route-3.rst`, `d00239c` |
| DRC, LVS, top | clean | router 0; sign-off `drc` and `lvs` passed | `runs/top-route-4.rst`, `1171f08` |
| equivalence to the RTL | proved | both levels' final netlists (`make equiv` on the final databases; sign-off `equiv` at both levels) | `1171f08` |
| power, tile, workload | none set | 46.36 mW | `runs/signoff.csv`, `d00239c` |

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
the bench, OpenROAD for pictures, Python 3 for the project's scripts.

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
