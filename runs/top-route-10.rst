Top, tenth routed run: the repaired RTL laid out again with the causes of runs/top-route-9.rst mended, and whole sign-off runs at both levels
=============================================================================================================================================

The layouts of ``runs/top-route-9.rst`` (flow of ``6a035c7``) carry the RTL
repairs of ``c8f7388`` but miss setup at SS by far more than the layouts
before them: sign-off read the top at -119.6 ps on the crossbar links and
the flat check at -134.1 ps, and one clock pin of the tile stood at
60.027 ps of slew at TT. This round mends the causes in the flow and the
tile's constraints and lays both levels out once more from the same RTL; no
RTL changed and no ECO of an earlier layout was made. All layouts were built
on this machine at the pinned thread counts (8 for the layout stages).

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - cause (``runs/top-route-9.rst``)
     - mend
     - commit
   * - The shift ECO stage repaired the test pins' slews on the whole design
       in the shift mode, where the functional paths keep 2.4 ns of slack.
       It sized ``rebuffer31600`` of the link ``u_tile3/bret_data[151]`` to
       ``u_tile2/pret_data[151]`` down from ``BUFx12f`` to ``BUFx2`` behind a
       new buffer: that link went from -59.5 ps after the functional ECO to
       -133.6 ps on the final database, which sign-off read as -119.6 ps.
       The flow's last functional reading was the one before that stage.
     - The stage frees only the test pins' trees and the nets over their
       slew limit that no timed path needs (tie-offs), as the functional ECO
       does. The final stage reads functional setup at SS on the final
       database and fails where it lies more than 1 ps below the setup
       ECO's reading.
     - ``7f6f178``, ``0aea4ac``
   * - The tile's grant paths crossed six hold buffers (137 ps at SS) that
       the endpoint repair had put at the write buffer's count flops for the
       core inputs, and the grants' 260 ps budget left out the top's OR of
       six grant bits (about 95 ps).
     - The tree stage pads each core input's own branch (a unit buffer a
       round, at the loads' centre, outside the port registers' region);
       the grants' budget is 340 ps. The worst ``pwr_grant`` path of the
       kept tile has no hold buffer and keeps +26.8 ps at 340 ps in the
       stage's reading.
     - ``1f4df07``
   * - The crossbar links between far tiles were repaired to 0 ps before
       routing and lost 40 to 60 ps once routed; the last global route of
       the whole design took back what the repair rounds on global routes
       had won.
     - Setup repair at placement and the tree stage to 20 ps, on global
       routes to 10 ps; the whole global route runs only where the repair
       rounds leave more regions over the reserve than the detailed route
       takes. The route stage's limit is -60 ps again.
     - ``0aea4ac``, ``5c9ebfe``
   * - The tile's ECO sized a clock driver only above 66 ps at SS, and a pin
       at 64.3 ps at SS read 60.027 ps at TT at sign-off.
     - The threshold is 62 ps, and the slew rounds run at the start of the
       setup ECO, so that the setup repair and the hold ECO see the final
       tree.
     - ``1f4df07``

Layouts of this round
---------------------

.. list-table:: Tile layouts
   :header-rows: 1

   * - tile
     - change
     - outcome
   * - A
     - grants at 340 ps, branch padding (10, then 12 rounds), clock slew at
       62 ps in the hold ECO
     - a driver split twice stopped the ECO on a name taken (fixed); with
       it, sign-off ``--only slack``: 176 crossbar inputs up to 9.7 ps short
       of setup, where the slew rounds had moved the inner-edge registers'
       clocks after the setup repair
   * - probe
     - grants at 340 ps, no branch padding
     - global route -36.5 ps setup, -23.3 ps hold: stopped
   * - B
     - crossbar inputs' least delay 60 ps (trial)
     - the ECO padded 495 inputs, final -139.6 ps: not kept, back to 40 ps
   * - C
     - slew rounds moved to the start of the setup ECO
     - setup ECO +2.5 ps; sign-off ``--only slack``: setup -18.7 ps at
       ``core_wr_data[74]``, where a branch buffer and an ECO hold buffer,
       held in the port registers' band at the outer edge, drove long wires;
       hold -1.8 ps at two register-to-register ends
   * - D
     - branch and ECO buffers out of the port registers' region, D pins from
       registers padded below 2 ps
     - the ECO's wide hold repair ran at -11.8 ps (crossbar outputs, read
       with both corners loaded; at FF alone the worst was -10.2 ps at scan
       inputs) and sign-off read 29 ``pwr_data`` outputs up to 23.8 ps short
       of setup
   * - E
     - wide hold repair only below -15 ps; the stage's padding in up to
       three rounds
     - sign-off ``--only slack`` passed (36 of 36); the core inputs' worst
       +15.4 ps
   * - F (kept)
     - the setup ECO repairs the core inputs once more against 420 ps
     - below

The kept tile was built by ``make`` from the tree stage again after a
comment in ``flow/tile/cts.tcl`` changed; every stage figure came out as
before (identical logs).

.. list-table:: Top layouts (each on the tile named)
   :header-rows: 1

   * - top
     - tile, margins (placement, global routes)
     - outcome
   * - 1
     - the kept tile of ``runs/top-route-9.rst``, 40 and 25 ps
     - crossbar links at detailed route about 15 ps better than before
       (-41.1 ps against -57.8 ps); grants into ``u_tile3`` -75.8 ps
   * - 2
     - A, 40 and 25 ps
     - placement +56.3 ps; last whole global route -61.9 ps, 96 regions
       over the reserve: stopped
   * - 3
     - C, none
     - last whole global route -88.5 ps, 74 regions: stopped
   * - 4
     - C, 20 and 10 ps
     - last whole global route -47.4 ps (15 regions), detailed route
       -27.9 ps, setup ECO -26.5 ps at the core inputs of the tile path that
       failed the tile's sign-off; no crossbar link among the ten worst
   * - 5
     - D, 20 and 10 ps
     - -38.7 ps after the repair rounds (10 regions), -73.1 ps after the
       whole global route: stopped; the route stage again without the whole
       route: detailed route -19.2 ps, 0 router violations
   * - 6 (kept)
     - E, 20 and 10 ps
     - below

The shift ECO's new stage was first run on the ECO database of
``runs/top-route-9.rst``: 0 pins over the slew limit, shift hold +7.1 ps,
and the link above kept its -59.5 ps.

Kept tile
---------

.. list-table:: Stage figures (stage logs)
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - +34.3 ps, 62.5% used, 46,438 cells, SLVT 12.7%
   * - tree
     - 3,712 unit buffers on the core inputs' branches (12 rounds);
       -26.4 ps setup, +0.9 ps hold
   * - route
     - -26.6 ps setup, -1.1 ps hold
   * - setup ECO (SS alone)
     - 8 clock buffers sized or split for slew; -18.8 ps on the routed
       database, repaired; the core inputs then read -20.0 ps against
       420 ps and were repaired to +0.2 ps
   * - ECO (both corners)
     - 109 pins padded for hold (scan inputs and D pins); -6.0 ps setup,
       -11.8 ps hold in this session's reading (crossbar outputs, see tile D
       above)
   * - final
     - clock arrivals 288.7 to 343.9 ps at SS (55.1 ps), 161.9 to 202.2 ps
       at FF

The setup ECO's last line reads -7.8 ps at crossbar outputs after the
constraints are read a second time in the same session; sign-off (below)
reads each constraint set once.

The tile's whole run (``-j 6``, ``--record``, commit ``f967336``'s tree
before its pending rows were taken out, i.e. ``58ac677``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  crossings    2 of 2 items passed, 121 s
   PASS  lvs          7 of 7 items passed, 233 s
   PASS  macros       11 of 11 items passed, 603 s
   PASS  rtl          6 of 6 items passed, 647 s
   PASS  parasitics   3 of 3 items passed, 697 s
   PASS  electrical   13 of 13 items passed, 698 s
   PASS  slack        36 of 36 items passed, 700 s
   PASS  corners      11 of 11 items passed, 700 s
   PASS  coverage     3 of 3 items passed, 962 s
   PASS  power        3 of 3 items passed, 1345 s
   PASS  bench        15 of 15 items passed, 1349 s
   PASS  ir           2 of 2 items passed, 1479 s
   PASS  routing      5 of 5 items passed, 1564 s
   PASS  drc          3 of 3 items passed, 1774 s
   PASS  gatesim      24 of 24 items passed, 2116 s
   PASS  mutants      2 of 2 items passed, 2185 s
   PASS  exceptions   3 of 3 items passed, 2278 s
   FAIL  clocks       10 of 12 items passed, 2279 s
           fail pending/slew/func/TT: nothing fails under the pending row rde_tile:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row rde_tile:clocks:slew/shift/TT: remove the row
   PASS  constrained  19 of 19 items passed, 2280 s
   PASS  sdc          20 of 20 items passed, 2282 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL rde_tile (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed; ``clocks`` failed only on the two pending rows of the
clock pin that stood at 60.027 ps on the tile before, since no pin is over
the limit now. The rows are out of ``signoff/pending`` (``f967336``).
With the rows out, ``--only clocks`` (own ``--out``, ``-j 3``, beside the
top's run) passed 10 of 10: clock slew 27.4 ps at TT against 60 ps. The
tile's second whole run (``-j 8``, tree of ``72d1df7``, after the top's)
ended ``SIGNOFF PASS rde_tile: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, ``record`` among the passed checks (the figures
of the first run).
Setup +8.3 ps at SS and hold +1.0 ps at FF in both modes; IR drop 0.233%
(1.63 mV); power 46.55 mW; clock latency 307 ps, skew 53.8 ps, port skew
18.3 ps; cell area 10,064 um2, wire 630,575 um; synthesized cells 40,000.

Kept top
--------

.. list-table:: Stage figures (stage logs; laid out on tile E)
   :header-rows: 1

   * - stage
     - figure
   * - tree stage
     - tile clock pins 291.1 to 293.7 ps at SS (2.7 ps); registers against
       R -21.0 ps at SS, +21.0 ps at FF
   * - global route, chain set again
     - registers against R -16.4 ps at SS, +16.2 ps at FF (5 stages)
   * - global route after the repair rounds
     - -33.6 ps, 6 regions over the reserve; no whole route
   * - detailed route
     - -16.6 ps, 0 router violations
   * - setup ECO (SS alone)
     - -13.0 ps, TNS -166.3 ps, at ``u_tile4/core_start_ready`` (core
       inputs)
   * - functional ECO, shift ECO
     - 0 pins over the slew limit; shift hold +7.9 ps
   * - final (SS alone)
     - -13.0 ps, TNS -166.3 ps, as after the setup ECO

The kept tile's core input repair came after the top's layout: the top's
database and GDS were kept, its GDS merged again with the kept tile's, and
its views written again. ``make`` on this tree therefore lays out a top on
the kept tile's views, which is not the top signed off below. That top was
built once in a folder of its own, stage by stage with the committed
scripts and settings: placement +40.2 ps; tree stage -26.1 ps; -16.2 ps
after the repair rounds on global routes with 53 regions over the reserve,
so no whole route; detailed route -7.3 ps with 0 router violations; setup
ECO -10.3 ps at SS (TNS -45.1 ps); shift hold +5.4 ps; final -10.3 ps. It
was not signed off.

The top's whole run (``-j 12``, ``--record``, commit ``f967336``, alone):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  rtl          6 of 6 items passed, 116 s
   PASS  bench        16 of 16 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 389 s
   OPEN  placement    3 of 4 items passed, 397 s
           error legal: check_placement gave no verdict [open: the placement tool: row]
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 850 s
   PASS  grid         7 of 7 items passed, 1486 s
   PASS  lvs          7 of 7 items passed, 2416 s
   PASS  macros       7 of 7 items passed, 2727 s
   PASS  parasitics   3 of 3 items passed, 3025 s
   PASS  electrical   13 of 13 items passed, 3025 s
   PASS  slack        36 of 36 items passed, 3025 s
   PASS  corners      11 of 11 items passed, 3025 s
   PASS  drc          3 of 3 items passed, 3495 s
   PASS  power        4 of 4 items passed, 4280 s
   PASS  crossings    10 of 10 items passed, 4304 s
   PASS  ir           2 of 2 items passed, 5117 s
   PASS  clocks       16 of 16 items passed, 5904 s
   PASS  exceptions   3 of 3 items passed, 5905 s
   PASS  constrained  19 of 19 items passed, 5905 s
   PASS  sdc          21 of 21 items passed, 5909 s
   PASS  routing      6 of 6 items passed, 6852 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rde_tile: build/signoff/rde_tile/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL birzai_rde (not signed off): 27 passed; failed: levels; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

- ``slack``: setup +8.8 ps at SS at ``u_tile4/core_rd_addr[19]`` (core
  inputs), no endpoint misses; hold +7.8 ps at FF at
  ``u_dispatcher.display_seen`` (scan input). The kept top before the RTL
  repairs read -11.7 ps.
- ``levels`` read the tile's whole run above, which failed only on the two
  stale pending rows. On the tile's second whole run (SIGNOFF PASS)
  ``--only levels`` (own ``--out``) passed 1 of 1.
- ``ir``: 1.12% on VDD (7.86 mV, in ``u_tile2``), 1.29% on VSS (9.00 mV),
  against 1.7%. ``power``: 307.7 mW for the block on the workload.
- ``clocks``: port skew 11.6 ps at SS against 43.5 ps; clock slew 29.8 ps
  at TT.
- ``mutants``: 30 of 30, 19 of 20; top mutant 94 (``rde_core_port.v:447``)
  survives, as argued in ``doc/verification.rst``.

Sign-off's worst slack by interface beside the flat check's (``make
interface-slack``, func, ps):

.. code-block:: text

                             SS setup            FF hold
                          flat  sign-off      flat  sign-off
   core inputs             1.1       8.8      54.5      57.5
   core outputs           14.2      67.9      43.1      74.4
   crossbar into tiles     4.5      29.0      45.1      36.3
   crossbar out of tiles  27.5      57.4      48.8      53.4
   links into tiles       15.3      19.4      74.5      75.6
   links out of tiles     53.4      78.0      77.5      75.2
   west inputs            22.7      30.3      14.5      14.7
   west outputs           16.3      98.3      26.4      63.8
   top registers          22.2      28.6       7.9       7.8

Own checks on the kept databases
--------------------------------

``make own-checks`` on the final databases of the kept tile and top:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make timing-checks``)
     - pass: func SS setup +1.1 ps at the core inputs, hold +23.0 ps at SS
       and +2.7 ps at FF (both modes); setup at FF +186.8 ps. By interface
       at SS: core inputs +1.1 ps, crossbar into tiles +4.5 ps, inside the
       tiles +3.9 ps, core outputs +14.2 ps, grants and tokens into tiles
       +15.3 ps, west outputs +16.3 ps, top registers +22.2 ps, west inputs
       +22.7 ps, crossbar out of tiles +27.5 ps, links out of tiles +53.4 ps
   * - clock skew and R (``make clock-skew``)
     - pass: R 574.8 ps at SS, 348.0 ps at FF; every register +0.6 / -0.4 ps,
       top registers -1.9 / +3.6 ps against R (within 15 ps); insertion
       616.9 ps at SS, 389.3 ps at FF (650 ps); skew across the block
       63.7 ps at SS, 61.4 ps at FF; in a tile 55.1 ps at SS, 40.3 ps at FF
       (60 ps)
   * - scan shift (``make scan-shift``)
     - 100 of 100 top chains, 16 of 16 tile chains
   * - equivalence (``make equiv``)
     - both levels equivalent
   * - view read-back (``make view-readback``)
     - pass at SS and FF
   * - four-state reset (``make xcheck``, ``xcheck-case``)
     - pass; the bad case fails as it must
   * - floorplan check
     - pass at both levels
   * - audit on the final netlists
     - 0 off-list; SLVT 13.5% tile, 8.0% top, 12.5% block (25%)

The flat check's crossings, setup at SS, launching tile down, capturing tile
across (ps):

.. code-block:: text

                u_tile0   u_tile1   u_tile2   u_tile3   u_tile4   u_tile5
   u_tile0            -     111.2      48.0      88.4      61.6      48.7
   u_tile1        141.4         -      54.5      65.4     100.5      53.7
   u_tile2         20.8     135.3         -      14.1      99.7     138.2
   u_tile3        114.4      87.7      24.1         -      89.0      26.8
   u_tile4         80.0      71.5      12.7     125.9         -      22.1
   u_tile5          7.6     100.5     127.3       4.5     111.7         -

Not done
--------

- The top is open on sign-off's ``placement`` check, which stops inside
  the tool (the ``tool:`` row, retried on this top: 1002 >= 633); ``make
  placement-check`` stands in (14,881 region members, 0 outside).
- The top signed off here was laid out on tile E; ``make`` on this tree lays
  it out on the kept tile's views (checked to the final stage above, not
  signed off).
- The tile's stage logs read setup in sessions that load both corners or
  read the constraints twice, and these readings differ from sign-off's
  (-6.0 ps and -11.8 ps of hold at the ECO stage against +8.3 ps and
  +1.0 ps at sign-off).
- SLVT at the top rose to 8.0% of its combinational cells (2.2% before),
  with the repair margins; the limit is 25%.
