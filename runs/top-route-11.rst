Top, eleventh routed run: the top that make lays out on the kept tile, with the ECO stages' port readings mended, and a whole sign-off run
==========================================================================================================================================

At ``d2f3ce8``, ``make signoff`` from a clean checkout built the top on the
kept tile of ``runs/top-route-10.rst`` (tile F), while the top signed off
there had been laid out on tile E. Its whole run failed two items that
``signoff/pending`` does not list:

- ``slack``: setup -6.676 ps at SS from ``core5_rd_addr[19]`` to
  ``u_tile5/core_rd_addr[19]``; 5 of 11,079 endpoints missed, by 14.79 ps
  in all.
- ``record``: cell area 7,838.9 um2 against the 8,072 um2 recorded for
  the top of ``runs/top-route-10.rst``.

This machine was new at the start of this run, so both levels were built
from ``d2f3ce8`` by ``make`` (``make -j2 handoff top-final-picture
tile-image``, 8 threads for each layout stage). The tile came out as
before: its whole run (``make signoff-tile``) ended ``SIGNOFF PASS rde_tile:
29 passed`` with the figures of ``runs/top-route-10.rst`` (setup +8.27 ps,
hold +1.0 ps, cell area 10,064 um2, ``record`` 17 of 17). Sign-off's
``--only slack`` on the top read -6.676 ps at the same endpoint, as in the
failing run.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - cause
     - mend
     - commit
   * - The port budgets count from the register nearest the clock's mean
       arrival at the moment the constraints are read (``at_mean_arrival``).
       The setup ECO and the final stage read the constraints on estimated
       wires and the extracted SPEF after them, so their reference register
       was another one than sign-off's, 10 ps earlier at SS: they read the
       core inputs 10 ps better and the core outputs 10 ps worse than
       sign-off (-10.3 ps at ``core3_done_ready``, with
       ``u_tile5/core_rd_addr[19]`` at +3.3 ps). Read again after the SPEF,
       the same session reads -6.72 ps at ``u_tile5/core_rd_addr[19]``.
     - Both stages read the constraints again once the extracted wires are
       in.
     - ``5421100``
   * - The ends that then miss lie behind the core port buffers, which stay
       as placed in their bands (held, so that no repair takes them away
       or swaps in an RVT cell). No repair sized them: ``input2043``, a
       ``BUFx2`` driving 10.2 fF into ``u_tile5/core_rd_addr[19]``, took
       43.5 ps.
     - The setup ECO gives each core port buffer whose output has less than
       5 ps of setup slack at SS (``TOP_PORT_BUFFER_MARGIN``) the narrowest
       LVT buffer that meets it on free sites beside it, or the one that
       gains most.
     - ``5421100``
   * - The own flat check of the same top missed shift hold at FF by
       3.3 ps from ``rst_core_n`` to ``core_reset_distributed_n``: it counts
       the port budgets from R, while the top's session counts them from
       the top registers' mean, which stood +10.0 ps from R at FF (within
       the 15 ps of ``doc/constraints.rst``, Core links).
     - The shift ECO reads the inputs timed against the core clock with
       their least delay 15 ps early (``TOP_PORT_HOLD_TOLERANCE``) and gives
       each top register pin below 2 ps a unit LVT buffer a round.
     - ``5421100``

Two forms of the last mend were run first and stopped at the final stage,
whose check compares functional setup at SS with the setup ECO's reading:
padding through the hold hook with the budget lowered took the reset's
functional bound (``max_delay`` 869 ps) from +33.6 ps to -43.7 ps, and the
RVT unit buffer took it to -3.4 ps. Neither layout was kept.

Kept top
--------

The stages up to the detailed route are those of the top that ``make``
built from ``d2f3ce8`` (same logs).

.. list-table:: Stage figures (stage logs)
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - +40.2 ps
   * - tree stage
     - -26.1 ps setup, +7.5 ps hold; tile clock pins 290.8 to 293.4 ps at
       SS (2.7 ps); registers against R -18.2 ps at SS, +22.1 ps at FF
   * - global route, chain set again
     - registers against R -16.9 ps at SS, +16.4 ps at FF (5 stages)
   * - global route after the repair rounds
     - -16.2 ps, 53 regions over the reserve; no whole route
   * - detailed route
     - -7.3 ps setup, +7.7 ps hold, 0 router violations
   * - setup ECO (SS alone)
     - -7.3 ps on the routed database; 21 core port buffers sized (16 to
       ``BUFx3``, 5 to ``BUFx4f``; 11 inputs, 10 outputs), two outputs with
       no free sites stay; the hook then took the rest to +4.2 ps, TNS 0
   * - functional ECO (both corners)
     - 0 pins over the slew limit; +3.4 ps setup, +7.7 ps hold in this
       session's reading
   * - shift ECO
     - shift hold -7.0 ps, repaired to +5.5 ps; with the core inputs 15 ps
       early, ``u_core_reset_sync.stage1`` (-5.89 ps) and
       ``core_reset_distributed_n`` (-3.09 ps) each got one buffer
   * - final (SS alone)
     - +4.2 ps, TNS 0, as after the setup ECO

Sign-off's ``--only slack`` (own ``--out``, ``-j 8``) on the top after the
setup ECO's mends and before the shift ECO's: ``PASS slack 36 of 36``,
setup +5.05 ps, hold +7.71 ps.

The top's whole run (``make signoff-top SIGNOFF_TOP_JOBS=12
SIGNOFF_FLAGS=--record``, tree of ``5421100``, beside ``make own-checks``;
the tile's report of this session's whole run in ``build/signoff``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  rtl          6 of 6 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 345 s
   PASS  gatesim      24 of 24 items passed, 410 s
   OPEN  placement    3 of 4 items passed, 494 s
           error legal: check_placement gave no verdict; see build/signoff/birzai_rde/placement/legal.log [open: the placement tool: row]
   PASS  coverage     3 of 3 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  grid         7 of 7 items passed, 1108 s
   PASS  crossings    10 of 10 items passed, 1152 s
   PASS  lvs          7 of 7 items passed, 1564 s
   PASS  drc          3 of 3 items passed, 1872 s
   PASS  macros       7 of 7 items passed, 2184 s
   PASS  power        4 of 4 items passed, 2357 s
   PASS  electrical   13 of 13 items passed, 3161 s
   PASS  parasitics   3 of 3 items passed, 3161 s
   PASS  slack        36 of 36 items passed, 3161 s
   PASS  corners      11 of 11 items passed, 3161 s
   PASS  ir           2 of 2 items passed, 4494 s
   PASS  clocks       16 of 16 items passed, 5092 s
   PASS  exceptions   3 of 3 items passed, 5093 s
   PASS  constrained  19 of 19 items passed, 5093 s
   PASS  sdc          21 of 21 items passed, 5095 s
   PASS  routing      6 of 6 items passed, 5682 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN birzai_rde (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

- ``slack``: setup +5.05 ps at SS at the core inputs of ``u_tile5``
  (``core5_rd_addr[0]``, ``core5_ret_ready``), no endpoint misses; hold
  +7.71 ps at FF at ``u_dispatcher.input_full`` (the spine's registers).
- ``levels`` read this session's whole run of the tile (SIGNOFF PASS).
- ``record`` wrote the 19 figures of this top into ``runs/signoff.csv``:
  cell area 7,839.1 um2 (8,072.0 before), wire 3.0295e6 um, power
  306.98 mW, setup 5.05 ps, hold 7.71 ps.
- ``placement``: the same stop inside the tool (999 >= 633 on this top),
  the ``tool:`` row of ``signoff/pending``.
- ``ir``: 1.12% on VDD (7.86 mV, in ``u_tile2``), 1.31% on VSS (9.17 mV, at
  the port buffer ``input1196``), against 1.7%.
- ``clocks``: port skew 16.4 ps at SS against 43.5 ps; clock slew 30.1 ps
  at TT against 60 ps.
- ``mutants``: 30 of 30, 19 of 20; top mutant 94 (``rde_core_port.v:447``)
  survives, as argued in ``doc/verification.rst``.

Sign-off's worst slack by interface beside the flat check's (``make
interface-slack``, func, ps):

.. code-block:: text

                             SS setup            FF hold
                          flat  sign-off      flat  sign-off
   core inputs            10.2       5.0      53.0      63.8
   core outputs           24.3      86.4      49.7      65.5
   crossbar into tiles     1.5      15.7      45.5      36.4
   crossbar out of tiles  50.1      59.2      54.9      54.4
   links into tiles       11.4      10.4      91.7      93.1
   links out of tiles    118.7     125.8      69.3      62.2
   west inputs             9.0       7.8      10.6      15.0
   west outputs           20.8     108.1      22.0      57.2
   top registers           4.2      11.5       7.8       7.7

Own checks on the kept databases
--------------------------------

``make own-checks`` on the final databases of the kept tile and top, and
``make placement-check``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make timing-checks``)
     - pass: func SS setup +1.5 ps (crossbar into tiles, ``u_tile2`` to
       ``u_tile3``), hold +23.0 ps at SS and +2.7 ps at FF (inside the
       tiles, both modes); shift FF hold at the west inputs +8.6 ps. By
       interface at SS: crossbar into tiles +1.5 ps, inside the tiles
       +3.9 ps, top registers +4.2 ps, west inputs +9.0 ps, core inputs
       +10.2 ps, other links into tiles +11.4 ps, west outputs +20.8 ps,
       core outputs +24.3 ps, crossbar out of tiles +50.1 ps, other links
       out of tiles +118.7 ps
   * - clock skew and R (``make clock-skew``)
     - pass: R 584.0 ps at SS, 356.8 ps at FF; every register +0.8 /
       -0.2 ps, top registers +7.0 / +10.0 ps against R (within 15 ps);
       insertion 644.0 ps at SS, 406.4 ps at FF (650 ps); skew across the
       block 83.5 ps at SS, 69.4 ps at FF; in a tile 55.1 ps at SS,
       40.3 ps at FF (60 ps)
   * - scan shift (``make scan-shift``)
     - 100 of 100 top chains (55 to 867 flops); 16 of 16 tile chains (in
       the first ``make own-checks`` of this session, on the same tile)
   * - equivalence (``make equiv``)
     - both levels equivalent
   * - view read-back (``make view-readback``)
     - pass at SS and FF
   * - four-state reset (``make xcheck``, ``xcheck-case``)
     - pass; the bad case fails as it must
   * - floorplan check
     - pass at both levels
   * - audit on the final netlists
     - 0 off-list; SLVT 13.5% tile, 6.9% top, 12.3% block (25%)
   * - placement (``make placement-check``)
     - pass: 433 regions, 14,904 members, 0 outside; ``check_placement``
       passed with the regions dropped

The flat check's crossings, setup at SS, launching tile down, capturing tile
across (ps):

.. code-block:: text

                u_tile0   u_tile1   u_tile2   u_tile3   u_tile4   u_tile5
   u_tile0            -     103.8       6.3      91.8      51.9       7.8
   u_tile1         78.9         -      10.0      40.1     138.9      11.8
   u_tile2         12.7     116.9         -       1.5      99.5     111.2
   u_tile3        112.4      44.3      23.1         -     114.9      12.1
   u_tile4         49.1     125.3      18.9      73.3         -      33.5
   u_tile5         11.1      74.7     141.3      16.8     131.9         -

Pictures: ``runs/top-route-11.png`` (final DEF, ``make top-final-picture``)
and ``runs/top-die.png`` (``make top-die-picture``).

Second whole run, on a rebuilt machine
--------------------------------------

The machine was new at the start of this run, so both levels were built
again from ``0c106cf`` (the flow of ``5421100``; the commits since change
documents and add ``make top-pin-slew``) by ``make -j2 handoff
top-final-picture tile-image``. Both final DEFs are byte for byte those
above (sha256 ``3cf19ca1...`` and ``1d98f2b1...``).

The top's whole run (``make signoff-top SIGNOFF_TOP_JOBS=12``, without
``--record``, so ``record`` compares) was started before any run of the
tile on this machine, beside ``make ci`` in a clean clone of ``0c106cf``
(24 passed, 0 failed, 82 minutes with the run beside it). It ended:

.. code-block:: text

   PASS  power        4 of 4 items passed, 5040 s
           note: the power of rde_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 9704 s
   PASS  routing      6 of 6 items passed, 10736 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rde_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 27.659, recorded as 306.98 (within 6.14)
   SIGNOFF FAIL birzai_rde (not signed off): 27 passed; failed: levels, record; open: placement; not applicable: frozen, antenna, rebuilt, faults

- Every other check passed as in the first run. ``slack``: setup +5.05 ps
  at SS, hold +7.71 ps at FF. ``record`` matched the 20 other figures
  (cell area 7,839.1 um2, wire 3.0295e6 um, setup, hold, endpoints and
  exceptions among them).
- ``placement``: the same stop inside the tool (999 >= 633), the
  ``tool:`` row, retried.
- Without the tile's own run, ``power`` counted no power inside the six
  tiles (27.66 mW, the top's cells alone) and ``ir`` read 0.31% on VDD
  and 0.70% on VSS, so both passed on an estimate that leaves the tiles'
  power out, and ``record`` caught the power.
- ``make signoff`` ran the two levels' runs side by side and could start
  the top's before the tile's had ended; since ``ff42d1c`` the top's run
  starts after the tile's.

The tile's whole run followed (``make signoff-tile
SIGNOFF_TILE_JOBS=12``, about 42 minutes): ``SIGNOFF PASS rde_tile: 29
passed``, ``record`` 17 of 17 (setup +8.27 ps, hold +1.0 ps, power
46.55 mW, as before). Then, on the same top, the checks that read it
(``signoff run signoff/birzai_rde.toml --only levels,power,ir,record``,
own ``--out``, ``-j 12``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 1096 s
           note: each rde_tile counts with the 46.55 mW of its own run
   PASS  ir           2 of 2 items passed, 2776 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=306.98
   SIGNOFF PARTIAL birzai_rde (not signed off): 4 passed; not run: lock, design, bench, [...]

Power 306.98 mW and IR 1.12% on VDD (7.86 mV), 1.31% on VSS (9.17 mV),
as in the first run; ``record`` matched the power.

A whole run of the top after the tile's on this machine was not made:
the two runs above and the ``--only`` run stand for it.

Not done
--------

- The top is open on sign-off's ``placement`` check, which stops inside
  the tool (the ``tool:`` row, retried on this top: 999 >= 633); ``make
  placement-check`` stands in (14,904 region members, 0 outside). The top
  can reach SIGNOFF OPEN at best until the tool is mended.
- The second whole run of the top (on a rebuilt machine, above) came
  before the tile's own run there, and failed ``levels`` and ``record``
  (power without the tiles). The checks that read the tile's run were run
  again by ``--only`` after it; no whole run of the top followed.
- The top was not built again from a clean checkout and signed off whole
  in one ``make signoff``. Both levels were rebuilt by ``make -j2
  handoff`` from a clean clone of ``5421100`` in a folder of their own:
  the tile's and the top's final DEF are byte for byte those signed off
  here (sha256 ``3cf19ca1...`` and ``1d98f2b1...``), and the top's GDS
  differs only in its structures' date stamps (1,680 bytes in groups of
  six, at the start of each structure).
- Two core port buffers (``output4488``, ``output4491``, at +4.0 and
  +4.8 ps in the stage's reading) have no free sites for a larger size and
  keep ``BUFx2``.
- The top registers stand +7.0 ps at SS and +10.0 ps at FF from R (within
  15 ps); the route stage had set their centre at -0.3 ps on the global
  routes, and the detailed route moved it. Insertion delay reads 644.0 ps
  at SS against 650 ps.
- The tile's stage logs still read setup in sessions that read the
  constraints before the SPEF or twice (as in ``runs/top-route-10.rst``);
  the tile was not laid out again.
