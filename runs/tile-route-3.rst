Tile, third runs: core link budget across the top's port buffers
==================================================================

The top now has a buffer at every port, in a band of rows between each
tile's outer edge and the die edge (``runs/top-route-4.rst``). A core link
input therefore reaches its tile pin about 18 ps later than the top's
350 ps budget says, and sign-off times the top flat, so the 5% derates act
on the whole clock path on both sides of the tile's edge. With no buffer,
the routed top had already missed setup by 6.5 ps at ``core0_done_valid``
while the tile alone had 17 ps there. The tile was hardened again with a
core input delay of 385 ps (``constraints/rde_tile.func.sdc``); the core
outputs keep 350 ps. Every run below is on 8 threads.

First try: outline sized from the netlist
-----------------------------------------

The netlist synthesized against the new budget has 20 um2 more cells
(7,927 against 7,907 um2), and the floorplan, which sized the outline from
the netlist at 62%, added two rows: 149.364 x 170.100 um, 25,407 um2, over
the limits' goal of 25,400 um2. The top built on it lost access to its tile
pins, which no longer met the M4 tracks (2,586 pins without an access point,
DRT-0073, in the top's detailed route). The floorplan now holds the outline
at the RTL freeze's 620 rows (``TILE_ROWS`` in ``flow/layout.mk``) and stops
if a netlist needs more than two rows over it.

Second try: held outline
------------------------

=================================  ==============================================
Figure                             value
=================================  ==============================================
Outline                            149.364 x 169.560 um (620 rows)
Placement                          46,691 cells, 62.5% used, setup +37.7 ps,
                                   SLVT 14.6% of 32,735 combinational cells
Clock tree (router's timing)       setup +0.4 ps, hold +0.3 ps
Detailed route (router's timing)   setup -6.6 ps (TNS -122.2), hold +2.1 ps
Clock arrivals at 13,876 sinks     SS 272.6 to 306.1 ps (33.5 ps), FF 157.0 to
                                   182.0 ps (25.0 ps)
Router violations                  0
=================================  ==============================================

The first whole sign-off run of this layout (stopped after its slack line,
since the tile then changed) gave::

    FAIL  slack        35 of 36 items passed, 440 s
            fail setup/func/SS: -0.00551 ns (at least 0), core_rd_addr[19] to u_core_port.prd_bank[2]$_DFF_P_/D;
                 2 of 28524 endpoints miss, by 0.005945 ns in all

The route stage's repair had not taken these two ends on. With both corners
loaded in one session, the port budgets count from a register nearest the
mean at both corners, and that session read the worst setup end as an
inner-edge output (``bret_data[208]``, -7.4 ps) and undid its rounds for too
little gain. A second repair of this kind on the tile of
``runs/tile-route-2.rst`` had even taken its setup from +1.1 to -10.3 ps in
the flow's reading.

ECO stages
----------

The tile's ECO now runs in two sessions (``flow/tile/eco_setup.tcl`` and
``eco.tcl``, stage targets ``tile-eco``). The first loads the slow corner
alone, as sign-off does, and repairs setup on exactly extracted wires,
keeping a routed round for any gain. The second loads both corners and
repairs hold only below -5 ps, which it did not need here.

=================================  ==============================================
Stage                              result
=================================  ==============================================
Routed database, SS alone          setup -7.0 ps (TNS -98.4), hold +14.7 ps
After one kept round               setup +2.4 ps (TNS 0), hold +14.7 ps
Both corners, hold stage           hold +2.3 ps, no repair
=================================  ==============================================

``signoff run signoff/rde_tile.toml --only slack`` on this layout passed
36 of 36 items, with setup +7.1 ps and hold +3.0 ps.

Whole sign-off run
------------------

See the end of this record for the whole run on commit ``d00239c``.

``signoff run signoff/rde_tile.toml -j 6 --record`` on commit ``d00239c``
took 61 min 47 s (the top's flow and a top sign-off probe ran beside it)::

    PASS  slack        36 of 36 items passed, 576 s
    PASS  clocks       10 of 10 items passed, 2941 s
    FAIL  ir           1 of 2 items passed, 3045 s
            fail drop/VDD: 0.30471 % (at most 0.3), 2.13 mV at clkbuf_sram_u_bank_u_datapath_u_side_high_u_macro (69.066, 101.25)
            note: static, with ideal supplies: VDD over its 93 pin shapes on M6; VSS over its 93 pin shapes on M6
    PASS  drc          3 of 3 items passed, 3049 s
    PASS  gatesim      24 of 24 items passed, 3550 s
    PASS  mutants      2 of 2 items passed, 3699 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_border_read_cycles=40 bench_border_write_cycles=40 bench_outstanding=4 synth_cells=40205
             die_area_um2=25326 core_area_um2=25004 cell_area_um2=9805.4 wire_length_um=6.4438e+05 power_mw=46.361
             period_ns=0.869 setup_slack_ns=0.007059 hold_slack_ns=0.003022 timed_endpoints=59056
    SIGNOFF FAIL rde_tile (not signed off): 27 passed; failed: ir

Every other check passed. The tile is therefore not signed off on this
layout: its worst static drop on VDD is 0.305% against the specification's
0.3%, at the clock buffer that the clock tree stage gives the side SRAM of
the high half (a BUFx12 beside the SRAM's clock pin). The run of
``runs/tile-route-2.rst`` passed ``ir`` with the same grid. Sign-off's
voltage file puts the three lowest instances together at (69.07, 101.25):
the buffer, the end cap of its row (``PHY_EDGE_ROW_370_4_Left``, at
68.58 um) and a flop beside it. The clock tree stage places each SRAM's
buffer 2.5 um from its pin, and here that is the west end of a short row
segment beside the SRAM, the worst-fed spot of the rails. A place further
into the row, or a smaller buffer, is the next thing to try; the item
stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/tile-route-2.rst`` (``09057b3``)
     - this run (``d00239c``)
   * - setup, hold (sign-off ``slack``)
     - +6.5 ps, +3.6 ps
     - +7.1 ps, +3.0 ps
   * - core input delay
     - 350 ps
     - 385 ps
   * - synthesized cells
     - 40,024
     - 40,205
   * - wire
     - 615,128 um
     - 644,382 um
   * - power, workload
     - 48.98 mW
     - 46.36 mW (the workload now runs at 120 columns)
   * - static IR drop, VDD
     - within 0.3%
     - 0.305% (miss)
