Top, eighth routed run: the tile's scan-input hold step, legalized in place, and whole sign-off runs at both levels
===================================================================================================================

The kept layouts of ``runs/top-route-7.rst`` (``add2aa0``) left the tile
1.2 ps short of hold at FF on one scan path, and the top's ``clocks``,
``sdc``, ``constrained``, ``exceptions`` and ``routing`` groups unjudged.
This round adds the tile's scan-input hold step back with every other cell
locked, builds both levels again from it, and runs the sign-off command
whole at each level. All layouts were built on this machine at the pinned
thread counts (8 for the layout stages).

.. list-table:: Layouts of this round
   :header-rows: 1

   * - layout
     - flow
     - change against the one before
     - outcome
   * - base
     - ``ebdd811`` (the flow of ``add2aa0``)
     - none
     - tile views and placed top identical to those of ``add2aa0``
       (the tile's SS view and abstract compared byte for byte)
   * - kept
     - ``6e008c4`` (GDS merge of ``9903f5c``)
     - tile scan-input hold step, legalized with every other cell locked;
       the top merged with the tile drawn
     - below

Tile: scan-input hold
---------------------

After the ECO stage's clock-slew rounds the stage read +1.0 ps of hold at
``g_entry[0].data[226]/SI`` of the write buffer, where sign-off read
-1.2 ps at FF. The step gives each scan input below 4 ps in the stage's
reading a unit buffer (``BUFx2``). In ``ab7c6ea`` it legalized the whole
tile around the four buffers, and the detailed route that followed rewired
the tile. Now every placed cell is locked while the buffers are legalized,
and the router routes only the padded nets: of 62,733 nets in the final DEF,
the four padded ones differ from the tile without the step, and the four
buffers' nets are new (a comparison of the two final DEFs' NETS sections).

.. list-table:: Scan inputs padded (ECO stage log)
   :header-rows: 1

   * - scan input
     - hold in the stage's reading
   * - ``u_bank.g_port[2].u_write_store.g_entry[2].data[33]``
     - 3.22 ps
   * - ``u_bank.g_port[5].u_write_store.g_entry[2].data[111]``
     - 3.85 ps
   * - ``u_core_port.prd_req[20]``
     - 2.91 ps
   * - ``u_core_port.u_write_buffer.g_entry[0].data[226]``
     - 1.04 ps

The stage then reads +3.8 ps of hold and -6.1 ps of setup (both corners
loaded, as before the step). Sign-off's ``slack`` passes the tile (below).

The tile's views still change: some flops whose outputs feed a tile output
also feed a padded scan input, and the buffers' wires couple to their
neighbours. Against the views of ``add2aa0`` the largest change is 3.0 ps in
the clock-to-output arc of ``core_ret_data[67]`` at SS; most arcs that
change move by under 0.5 ps. With only ``data[226]`` padded, the largest
change was 0.5 ps. The top is placed and routed again on these views.

Top layout
----------

.. list-table:: Route and ECO stages (stage logs)
   :header-rows: 1

   * - stage
     - figure
   * - tree stage, registers against R
     - -3.8 ps at SS, +16.1 ps at FF (5 stages, 48.9 um)
   * - global route, chain set again on the global routes
     - -4.9 ps at SS, +5.0 ps at FF (5 stages, 64.6 um, centre +0.0 ps)
   * - global route after two repair rounds
     - -22.9 ps
   * - final global route of the whole design
     - -40.6 ps, 8 overflow regions (limits -60 ps and 100)
   * - detailed route
     - -18.9 ps at SS, 0 router violations
   * - setup ECO (SS alone)
     - -3.5 ps, TNS -15.4 ps
   * - functional ECO (both corners loaded, after the test pins' slew
       repair)
     - -14.8 ps at ``core3_rd_addr[16]``, 0 pins over the slew limit
   * - shift ECO
     - hold +7.8 ps in shift

The test pins' slew repair of the functional ECO stage read -14.8 ps
after it, against -5.4 ps before it. A probe that locked every placed cell
but the test trees' drivers around that repair read the same -14.8 ps, so
legalization is not the cause; the later reading re-reads the constraints
with both corners loaded, and the core inputs then count from another
reference pin. Sign-off's reading (below) is the one that counts.

The kept top's previous run read -22.5 ps at the last global route and
-7.3 ps after the functional ECO stage; this one reads -40.6 ps and -14.8 ps.
The top flow's outcome moves by tens of picoseconds with sub-picosecond
changes in the tile's views (``runs/top-route-7.rst``, fifth layout: -69.0 ps
at global route).

Whole sign-off runs
-------------------

Each level's run was whole, in this checkout's build folder, the tile's
with ``-j 4`` and the top's with ``-j 8``, side by side. The checkout lies
outside the project's usual folder, so ``lock`` had nothing to compare.

Tile (``make`` flow of ``6e008c4``; its first whole run was stopped after
its ``slack`` group, since the two hold rows had to leave the pending list,
and started again):

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 348 s
   PASS  crossings    2 of 2 items passed, 639 s
   PASS  equiv        6 of 6 items passed, 1234 s
   PASS  parasitics   3 of 3 items passed, 1243 s
   PASS  electrical   13 of 13 items passed, 1244 s
   PASS  slack        36 of 36 items passed, 1252 s
   PASS  corners      11 of 11 items passed, 1254 s
   PASS  macros       11 of 11 items passed, 2320 s
   PASS  bench        15 of 15 items passed, 3116 s
   PASS  rtl          6 of 6 items passed, 3808 s
   PASS  routing      5 of 5 items passed, 3927 s
   PASS  coverage     3 of 3 items passed, 4712 s
   PASS  power        3 of 3 items passed, 5232 s
   PASS  ir           2 of 2 items passed, 5598 s
   PASS  exceptions   3 of 3 items passed, 6432 s
   PASS  clocks       10 of 10 items passed, 6433 s
   PASS  constrained  19 of 19 items passed, 6434 s
   PASS  sdc          20 of 20 items passed, 6437 s
   PASS  drc          3 of 3 items passed, 6524 s
   PASS  gatesim      24 of 24 items passed, 7713 s
   PASS  mutants      2 of 2 items passed, 7857 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 9785.2, recorded as 10172 (within 203)
           fail wire_length_um: 6.4335e+05, recorded as 6.2332e+05 (within 1.25e+04)
   figures: bench_border_read_cycles=40 bench_border_write_cycles=40 bench_outstanding=4 synth_cells=40098 die_area_um2=25326 core_area_um2=25004 cell_area_um2=9785.2 wire_length_um=6.4335e+05 power_mw=4
   SIGNOFF FAIL rde_tile (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``: the tile's cell area and wire length had
moved from the figures in ``runs/signoff.csv`` (written on ``deecc5d``), by
-3.8% and +3.2%. ``--only size,routing --record`` and ``--only
placement,design,structure --record`` renewed them (cell area 9,785 um2,
wire 643,355 um). Setup +9.3 ps at SS and hold +3.7 ps at FF, in both modes;
IR drop 0.195%; power 46.71 mW; clock skew 49.9 ps; port skew 38.4 ps.

Top (the top's GDS of this run was merged with the tile left open, below):

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 159 s
   PASS  structure    7 of 7 items passed, 168 s
   PASS  design       14 of 14 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  rtl          6 of 6 items passed, 275 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    10 of 10 items passed, 639 s
   PASS  bench        16 of 16 items passed, 1104 s
   PASS  coverage     3 of 3 items passed, 1166 s
   PASS  gatesim      24 of 24 items passed, 1332 s
   FAIL  lvs          1 of 3 items passed, 1449 s
           fail gds/cells: 1 cells differ between the GDS and the database: rde_tile is not drawn as in its library
           error run: the connections were not traced, since the cells differ
   PASS  mutants      2 of 2 items passed, 1861 s
   OPEN  placement    3 of 4 items passed, 1904 s
           error legal: check_placement gave no verdict; see /var/cache/birzai/build-r6/signoff/birzai_rde/placement/legal.log [open: the placement tool: row]
   PASS  grid         7 of 7 items passed, 2811 s
   FAIL  drc          2 of 5 items passed, 5837 s
           fail gds/cells: 1 cells differ between the GDS and the database: rde_tile is not drawn as in its library
           fail rule/M1.A.1: 294 of 'Min. area of M1 : 504nm2' at (318.82, 345.06) in birzai_rde, (318.82, 345.33) in birzai_rde, (318.82, 345.60) in birzai_rde and 291 more; stock blocks have none
           fail rule/M2.A.1: 294 of 'Min. area of M2 : 504nm2' at (318.82, 345.06) in birzai_rde, (318.82, 345.33) in birzai_rde, (318.82, 345.60) in birzai_rde and 291 more; stock blocks have none
   PASS  power        4 of 4 items passed, 6507 s
   PASS  electrical   13 of 13 items passed, 8660 s
   PASS  parasitics   3 of 3 items passed, 8665 s
   OPEN  slack        35 of 36 items passed, 8666 s
           fail setup/func/SS: -0.011696 ns (at least 0), core0_rd_addr[16] to u_tile0/core_rd_addr[16]; 12 of 11027 endpoints miss, by 0.07729 ns in all [open: the pending row]
   PASS  corners      11 of 11 items passed, 8667 s
   PASS  ir           2 of 2 items passed, 9680 s
   FAIL  clocks       16 of 17 items passed, 12183 s
           fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row birzai_rde:clocks:port_skew/func/SS/clk_core: remove the row
   PASS  exceptions   3 of 3 items passed, 12184 s
   PASS  constrained  19 of 19 items passed, 12184 s
   PASS  sdc          21 of 21 items passed, 12189 s
   PASS  macros       7 of 7 items passed, 12199 s
   PASS  routing      6 of 6 items passed, 13240 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rde_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for birzai_rde: run once with --record, and commit it
   figures: bench_border_read_cycles=40 bench_border_write_cycles=40 bench_outstanding=4 synth_cells=19393 die_area_um2=2.4245e+05 core_area_um2=2.4245e+05 cell_area_um2=7629.4 wire_length_um=3.0188e+06 
   SIGNOFF FAIL birzai_rde (not signed off): 22 passed; failed: drc, lvs, clocks, levels, record; open: placement, slack; not applicable: lock, frozen, antenna, rebuilt, faults

- ``lvs`` and ``drc`` failed on the tile's cell, drawn as its outline and
  pins only. The 294 M1 and M2 minimum-area marks lie in a column at
  x = 318.82 um, the west edge of ``u_tile2`` (placed at 318.816 um), where
  the open cell's pin and rail shapes stand alone. On the top merged again
  with the tile drawn, ``--only lvs,drc`` (``-j 3``, own ``--out``):

  .. code-block:: text

     PASS  lvs          7 of 7 items passed, 1874 s
     PASS  drc          3 of 3 items passed, 10979 s

- ``clocks`` passed all 16 of its items, ``port_skew`` at SS among them: it
  failed only on the pending row of ``f7c4c9f``, under which nothing failed,
  and the row is removed.
- ``slack`` stands open under its row: -11.7 ps at SS on the twelve
  ``core_rd_addr[16]`` inputs (-77.3 ps in all); hold +7.9 ps at FF.
- ``levels`` failed because the tile's run had not yet judged this GDS: the
  tile's run in the same build folder had ended on ``record`` and was then
  started again (its outcome below).
- ``record`` has no row for the top in ``runs/signoff.csv`` yet; a whole run
  with ``--record`` writes it.
- ``ir``: 0.32% on VDD (2.21 mV), 0.63% on VSS (4.38 mV). ``power``:
  26.94 mW.


The tile's second whole run, with the renewed figures and without the two
hold rows (``-j 4``), ended in ``SIGNOFF PASS rde_tile: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``. The top's
``levels`` check, run by ``--only`` (own ``--out``) once that run had ended,
passed (1 of 1 items).

Own checks on the kept databases
--------------------------------

All on the final databases of this round's tile and top (``make own-checks``,
``make placement-check``, ``make hold-padding``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make timing-checks``)
     - func SS setup -7.0 ps, TNS -51.5 ps (miss): ``core3_rd_addr[16]``
       to ``prd_bank[2]`` in the tile; crossbar into tiles -4.3 ps
       (``u_tile4`` response FIFO to ``u_tile5``'s reorder table);
       ``disp_token[6]`` -0.9 ps; every other interface meets, the top
       registers' outputs (``disp_token``) at +40.4 ps on the core side and
       -0.9 ps on the west side against -27.3 ps before. Hold meets at FF in
       both modes (+4.2 ps) and at SS (+17.5 ps)
   * - clock skew and R (``make clock-skew``)
     - pass: R 544.3 ps at SS, 334.3 ps at FF; top registers +7.7 ps at
       SS, +0.1 ps at FF (within 15 ps); insertion 599.4 ps at SS,
       368.4 ps at FF; skew across the block 67.8 ps at SS, 46.6 ps at FF;
       in a tile 47.0 ps at SS, 32.5 ps at FF
   * - hold padding on the core inputs (``make hold-padding``)
     - 0 hold buffers
   * - scan shift (``make scan-shift``)
     - 100 of 100 top chains, 16 of 16 tile chains
   * - equivalence (``make equiv``)
     - both levels equivalent
   * - view read-back (``make view-readback``)
     - pass at SS and FF
   * - four-state reset (``make xcheck``, ``xcheck-case``)
     - pass; the bad case fails as it must
   * - floorplan check
     - pass at both levels, on this round's placed databases
   * - placement check (``make placement-check``)
     - pass: 433 regions, 15,186 members, 0 outside; check_placement
       passed with the regions dropped
   * - audit on the final netlists
     - 0 off-list; SLVT 16.7% tile, 7.2% top, 14.9% block (top netlist from the SS view session)

Top GDS with the tile drawn
---------------------------

``make top-final tile-final`` merged the top's GDS with the tile left
open, as its outline and pins only: the rule did not wait for the tile's
GDS, but merged it only if it existed when the merge ran, and that order of
targets builds the top's GDS first. ``make signoff``, which now builds the
two levels side by side, could do the same. The whole top run's ``lvs`` failed on it ("rde_tile is not drawn as in its
library"), and its ``drc`` judged the top without the tile's shapes. The
merge now always waits for the tile's GDS (``flow/top.mk``). The top's GDS
was merged again with the tile drawn, and ``lvs`` and ``drc`` were run on it
by ``--only`` (above).

Not done
--------

- Setup at SS at ``core_rd_addr[16]``: -11.7 ps at sign-off (-15.2 ps on
  the top of ``add2aa0``), -7.0 ps flat. With the registers now +7.7 ps after
  R at SS, the rest is the port buffer and its wire against the tile's
  385 ps budget. Three attempts stand in the pending row; none was added
  this round.
- The flat check's other misses: crossbar into tiles -4.3 ps and
  ``disp_token[6]`` -0.9 ps, new on this layout, listed in the pending row
  with the core inputs. Sign-off, which times the tiles by their views,
  passes both.
- The top's ``record``: its row in ``runs/signoff.csv`` needs a whole run
  with ``--record``.
- The placement ``tool:`` row stands: retried with ``signoff`` 1.6d on this
  top, the same stop inside check_placement.
- The top's outcome moves by tens of picoseconds with small changes in the
  tile's views; this round's top came out 7 ps better at sign-off than the
  last, and 18 ps worse at the last global route.
