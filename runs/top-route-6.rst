Top, sixth routed run: clock gates balanced at their registers, SLVT kept to logic
==================================================================================

The kept top of ``runs/top-route-5.rst`` (``f7c4c9f``) missed setup at SS
from ``disp_ready`` into the reorder buffer's gate enables, hold at FF on
``disp_token`` in the flat check, the core links' clock reference, and the
SLVT share. Three layouts were built on the tile of ``runs/tile-route-5.rst``
with its views rewritten (``set_joint_inputs 0``, doc/integration.rst). The
kept one is the third, from the flow of ``b384168``. Sign-off did not judge
the kept layout in this round, so the figures below are the flow's and the
project's own checks unless a line says otherwise.

.. image:: top-die.png
   :alt: Whole die of the kept top, cells shaded by kind, supply mesh hidden

.. list-table:: Layouts of this round
   :header-rows: 1

   * - layout
     - flow
     - change against the one before
     - ECO setup at SS (flow)
     - flat check
   * - first
     - working tree before ``ad27a32`` (its gate and SLVT parts)
     - gates at their registers, gate delays, SLVT buffers barred
     - -20.2 ps (``core{k}_ret_valid``)
     - not run
   * - second
     - ``21b8ce0``, shift ECO stage of ``099f1fc``
     - new views, tied inputs timed one by one, registers' branch set again at global route, LVT port buffers, test pins' slew repair
     - -11.6 ps (``core_rd_addr[16]``)
     - not run
   * - third
     - ``78acfa4``
     - port buffers held as LVT
     - +0.5 ps
     - -26.4 ps setup, -19.8 ps hold at FF
   * - kept
     - ``b384168``
     - registers' branch aimed at the tile flops' late arrival
     - -6.8 ps (``core_rd_addr[16]``)
     - -6.1 ps setup, hold met

A sign-off run on the first layout (``--only
slack,electrical,clocks``, old views) read -6.4 ps of setup at
``core1_rd_addr[16]`` with ``disp_ready`` met, and 37 pins of the
``test_mode`` tree over the slew limit (428 ps). The shift ECO stage now
repairs those trees with the test pins free: 69 and 41 pins over the limit
before repair on the later layouts, none after.

Clock gates
-----------

The tree stage moves each clock gate to the centre of its registers, so its
own tree is short, and then delays the clock pin of each gate whose registers
come more than ``TOP_GATE_TOLERANCE`` (5 ps) ahead of the gated mean. Moving a
late gate up the tree is gone. Arrivals are late, SS, on extracted wires
(``eco_reports/gates_routed.rpt``).

.. list-table:: Clock gates, routed (ps)
   :header-rows: 1

   * - gate
     - pin, ``f7c4c9f``
     - registers, ``f7c4c9f``
     - distance, ``f7c4c9f``
     - pin, kept
     - registers, kept
     - distance, kept
   * - ``u_skid_gate``
     - 447.5
     - 552.6
     - 24.4 um
     - 520.8
     - 610.5
     - 0.1 um
   * - ``u_output_gate``
     - 447.4
     - 551.4
     - 23.2 um
     - 513.8
     - 606.3
     - 0.4 um
   * - ``u_input_gate`` (dispatcher)
     - 419.2
     - 607.2
     - 44.0 um
     - 524.1
     - 609.2
     - 0.8 um
   * - ``entry[6]``
     - 449.2
     - 615.2
     - 94.5 um
     - 499.0
     - 655.7
     - 0.1 um
   * - ``landing[5]``
     - 461.8
     - 619.5
     - 20.7 um
     - 514.8
     - 672.2
     - 7.2 um
   * - all 25, register means
     - 551.4 to 627.7
     -
     - up to 108 um
     - 604.2 to 672.2
     -
     - up to 8.5 um

The skid and output gates' pins now stand 73 ps later, so the enables from
``disp_ready`` meet (flat west inputs +30.8 ps at SS, was -31.4 ps), and
their registers no longer lead the others, so ``disp_token`` meets hold at FF
(+0.8 ps flat, was -25.9 ps). Two gates (``entry[6]``, ``landing[5]``) still
come 50 to 65 ps after the others: their own trees are the deepest, and the
stage only delays early gates.

Registers' branch and the clock reference
------------------------------------------

The tree stage balanced the registers' late arrival against the tile pins'
late arrival plus the mean of the views' shortest and longest clock paths.
That mean mixes the early and the late derate, which put the top's registers
about 16 ps ahead of R at SS on every layout. The branch now aims at the
views' longest path, and the route stage sets it again on the global routes
(+1 buffer: 622.6 ps before, 638.0 ps after, target 631.2 ps).

.. list-table:: Top registers against R, flat check (ps)
   :header-rows: 1

   * - layout
     - R at SS
     - top less R, SS
     - R at FF
     - top less R, FF
   * - ``f7c4c9f``
     - 574.8
     - -17.0
     - 357.6
     - -28.6
   * - third
     - 573.9
     - -29.4
     - 357.1
     - -38.8
   * - kept
     - 572.8
     - +5.8 (pass)
     - 355.9
     - -17.8 (miss)

Both corners can't come within 15 ps with one delay. On ``f7c4c9f`` the
top's path to its registers was 533.5 ps of cells and 63.2 ps of wire at
SS, 293.7 and 57.3 ps at FF. The tile's path to its core-port registers was
299.3 and 57.2 ps at SS, 164.6 and 45.4 ps at FF, behind the top's tile
branch (212.9 and 70.1, 116.5 and 63.9 ps). The top's branch is 89% cells,
mostly its delay chain, and R's path about 80%. Cells fall to 0.55 of their
SS delay at FF and wires to about 0.85, so the top's registers gain 12 ps
more than R at FF. A delay made of wire instead of buffers is the remaining
way to centre both corners, and it was not tried.

Hold padding on the core inputs (``make hold-padding``):

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers
     - cell delay at FF
   * - ``f7c4c9f``
     - 954
     - 13,146 ps
   * - third
     - 3,077
     - 42,877 ps
   * - kept
     - 1,295
     - 17,521 ps

The third layout's early registers at FF asked for three times the padding,
which cost the core inputs setup. With the registers later, the padding fell
back. ``core_rd_addr[16]`` still misses setup by 6.1 ps flat: its tile view
asks 70 to 76 ps of setup, and the port buffer and two hold buffers take
about 70 ps.

SLVT
----

Every repair after placement now bars SLVT buffers, inverters and delay
cells (``bar_listed_cells``), placement's first setup round bars all SLVT,
and its second round frees SLVT logic cells only. Each stage prints the SLVT
cells by cause (``report_vt_causes``).

.. list-table:: SLVT logic cells of the top, by stage
   :header-rows: 1

   * - stage
     - ``f7c4c9f`` (final)
     - kept
   * - placement
     - not counted
     - 0 of 53,582
   * - clock tree
     - not counted
     - 1,489 of 55,203 (2.7%)
   * - route
     - not counted
     - 6,710 of 62,482 (10.7%)
   * - ECO stages
     - 22,000 (34.5%): 12,088 repair buffers, 3,717 repeaters, 6,135 logic
     - 6,710 of 63,975 (10.5%), all sized logic cells

``make audit`` on the final netlists: tile 15.4%, top 10.5%, block (six
tiles and the top) 14.5%, no off-list cell.

Checks that never printed on ``f7c4c9f``
----------------------------------------

Two ``--only`` runs on the kept top of ``f7c4c9f``, each with its own
``--out``, at ``-j 3`` side by side with layout runs. Times are the run's
clock at the line.

::

  OPEN  placement    3 of 4 items passed, 531 s
  PASS  exceptions   3 of 3 items passed, 8037 s
  FAIL  clocks       15 of 16 items passed, 8037 s
          fail port_skew/func/SS/clk_core: 0.04525 ns (at most 0.04345), u_reorder_buffer.output_token[39]$_DFF_P_/CLK at 0.5082, mean 0.5535
  PASS  constrained  19 of 19 items passed, 8038 s
  PASS  sdc          21 of 21 items passed, 8047 s
  PASS  levels       1 of 1 items passed, 1 s
  ERROR goals        1 of 4 items passed, 0 s      (the bench's figures come only from a run with bench)
  ERROR record       0 of 1 items passed, 0 s      (runs/signoff.csv has no row for birzai_rde yet)

  N/A   antenna      the kit has no antenna rules
  PASS  macros       7 of 7 items passed, 3647 s
  PASS  power        4 of 4 items passed, 4195 s
  FAIL  ir           1 of 2 items passed, 6796 s
          pass drop/VDD: 1.1286 % (at most 1.7), 7.9 mV at u_tile2
          fail drop/VSS: 14.284 % (at most 1.7), 100 mV at input103 (3.321, 517.86)
  PASS  routing      6 of 6 items passed, 7793 s

The bumps are the power sources that ``flow/top/pdn.tcl`` writes: 16 um
pads on a 50 um grid per rail, each feeding its rail's M9 straps at 4 um
steps (900 points a rail). The VSS drop lies in the north port band's 8
rows (26,583 nodes over 1.7%, all on M1, 100 mV at the west end, 46 mV at
the east end), while the south band stays under 8 mV. The mesh's M8 pitch
puts a VDD strap over the north band and the nearest VSS strap over the
tiles, where the top grid's M7 can't reach it, and pdngen warns of the gap
(PDN-0178, M7 for VSS). Five trial grids did not close it: a second M8
stripe set in the same grid is ignored (three forms), an M8 offset of 1 um
moves the gap to VDD in the south band, and M7 run to the boundary reaches
no VSS strap. The grid is unchanged in the kept layout, so its IR is
expected as above; it was not run again.

Own checks on the kept layout: ``make equiv`` passes at both levels,
``make scan-shift`` shifts 100 of 100 chains, ``make floorplan-check`` and
``make placement-check`` pass, and ``make timing-checks`` gives the flat and
clock figures above.

Not done
--------

- No sign-off run on the kept layout: slack, clocks, electrical and ir stay
  as pending rows with the flow's and the own checks' figures.
- The north band's ground, above.
- The route stage's calibration moves the registers in steps of about 15 ps,
  so it can leave them up to 7 ps off its target.
