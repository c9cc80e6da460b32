Top level, fourth runs: port buffers, band placement and the ECO stages
=========================================================================

The top's first whole sign-off run (``runs/top-route-3.rst``) failed on
ports with no buffer, core link nets with no wire, a 3.0 ns slew, shift-mode
hold and setup at the core links, and the router's view of the clock put
the top's registers at 653.7 ps. This record follows the fixes through the
layouts that decided them. Every stage ran on 8 threads.

.. image:: top-route-4.png
   :width: 100%

The picture (``make top-final-picture``) keeps to the spine and 20 um of
the tiles on either side: the mux bands beside the middle lane, the
arbiters in its centre, and the clock and control logic at the west end.

Port buffers and bands
----------------------

Sign-off wants a buffer at every port that switches, and the core ports sat
on their tile pins with none, so their nets had no wire and no parasitics.
The floorplan now leaves a band of 4.32 um (16 rows, a whole number of
2.16 um steps so that the tiles stay on the M4 tracks) between each tile's
outer edge and the die edge. The tiles move inward by it and each core port
stays on the die edge straight over its tile pin. The die is 468.180 x
517.860 um (242,452 um2 against the limits' 243,100). ``buffer_ports`` gives
4,661 ports a buffer, and ``scan_en`` and ``test_mode``, which it leaves out
under case analysis, get theirs by ``insert_buffer``. The net between a port
and its buffer is held from then on.

The first placement left the core port buffers to the placer:

.. list-table::
   :header-rows: 1

   * - core port buffers
     - regions over the reserve, final global route
     - router violations
     - worst setup, detailed route (two corners)
   * - spread by the placer (``layout_pb``)
     - 42, all in the bands where the tile pins crowd (``core5_ret_data``,
       ``core5_start_token``)
     - 0
     - -357.7 ps: ``u_tile5/core_start_token[30]`` drove 67 fF, its wire
       detoured round the band
   * - straight under their ports, neighbours over the band's 8 rows in
       turn (``layout_pb2``)
     - 6
     - 0
     - -60.3 ps, at core link inputs

The buffers now stand under their ports, in ``flow/top/place.tcl``.

Slew
----

The 3.0 ns slew of the first run was on ``test_mode``: its port on the east
edge drove nine gates at the west end over 460 um, since the top's
``repair_design`` did not buffer nets under case analysis. It now gets the
router's ``-case_ports`` (``REPAIR_DESIGN_ARGS``, tools/). A sign-off probe
of the layout at ``a52aa5f`` (``--only slack,electrical,parasitics,clocks,
sdc,constrained,exceptions``) then found 45 pins over the limit, worst
``input2422/A`` at 1.067 ns: the placer had put the scan inputs' buffers
beside the chains' first flops, up to 320 um from their ports, over nets
that no repair may touch. The other ports' buffers now also go to the row of
their port, at the die edge. The same probe passed the port buffers, the
parasitics of every net and hold in both modes.

Shift-mode hold
---------------

The functional constraints hold ``scan_en`` at 0, so no stage saw the shift
paths. A new stage after the clock tree (``flow/top/shift.tcl``) pads hold
against the shift constraints: -20.9 ps to +7.3 ps in the kept run.

Core links
----------

The core links decided the most runs. Their budget runs across two levels: the top's 350 ps counts from the mean arrival at its own
registers, the tile's from its own flops, and the flat derates act on both
halves of the clock path. The tile now keeps 385 ps at its core inputs
(``runs/tile-route-3.rst``), and the top's register branch sets where the
inputs and outputs meet (``TOP_REGISTER_OFFSET``).

.. list-table::
   :header-rows: 1

   * - layout
     - registers against tile flops
     - core inputs, setup at SS
     - core outputs, setup at SS
   * - ``runs/top-route-3.rst``, no buffers, tile at 350 ps
     - +14.5 ps
     - -6.5 ps (sign-off)
     - +65.7 ps (router)
   * - ``a52aa5f``, buffers, tile of the first ECO try
     - +15.2 ps
     - -28.4 ps (sign-off probe), -24.5 ps (ECO stage, SS alone)
     - +20.8 ps (SS alone)
   * - kept run, tile at 385 ps with its ECO
     - -16.1 ps (target -8; the last buffer's sizes could not get closer)
     - -2.8 ps (ECO stage, SS alone)
     - -13.0 ps at ``core*_ret_valid`` (ECO stage, SS alone)

In the flow's slow-corner reading inputs and outputs together were still
short of the cycle. Sign-off's whole run of the kept layout, which times
each tile by its views, then met both: +2.5 ps at ``core3_rd_addr[13]``, the
worst setup end of the design (see the end of this record). The project's
flat check of the same layout, with the tiles' netlists and parasitics,
reads those inputs at -36.2 ps: flat, the port budgets count from the mean
of every flop, the tiles' 83,000 included, which lies about 16 ps after the
top registers' own mean, and the rest of the gap lies between the tile's
views and its netlist. The next step is on the tile's side: its least core
input delay of -35 ps still assumes no cell between the port and the pin,
and the hold padding that it costs sits on the same paths as the core
inputs' setup.

ECO stages
----------

The route stage's global route read the core links up to 50 ps worse than
sign-off in these runs, since with both corners loaded the port budgets
count from a register nearest the mean at both corners. The route stage's
setup floor is therefore -60 ps, and two ECO stages follow it: setup in a
session with the slow corner alone (``flow/top/eco_setup.tcl``), where the
reference is sign-off's, then hold with both corners below 0 ps
(``flow/top/eco.tcl``).

.. list-table::
   :header-rows: 1

   * - stage of the kept run
     - result
   * - final global route
     - 4 regions over the reserve, setup -36.0 ps (two corners)
   * - detailed route
     - 0 violations; setup -19.1 ps, hold +5.9 ps
   * - ECO, setup at SS alone
     - -19.1 ps (TNS -140.7) to -13.0 ps (TNS -72.8) in three kept rounds;
       2,100 pins over the slew and capacitance limits in this session's
       reading went to 0
   * - ECO, hold with both corners
     - +5.9 ps, no repair

Clock
-----

Each clock gate's tree is built alone behind a leaf of the registers'
branch, and the registers of two reorder entries came 65 ps after the
branch's mean, at 653.7 ps routed. A gate whose registers come more than
15 ps after the mean now takes its clock from one level higher (17 gates in
the kept run), and the registers' branch lands on its target by the size or
the removal of its last delay buffer.

.. list-table::
   :header-rows: 1

   * - figure (router, SS)
     - ``runs/top-route-3.rst``
     - kept run
   * - top registers, latest arrival
     - 653.7 ps
     - 580.2 ps
   * - tile clock pins
     - 283.0 to 284.9 ps
     - 276.3 to 278.0 ps
   * - router violations
     - 1 (``clk_core`` off the M4 grid)
     - 0 (the port now sits on the M4 track nearest the spine's centre)

Own checks on the final databases
---------------------------------

Run on the kept layouts of both levels (top of ``6155f5d``, tile of
``d00239c``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing`` (both netlists, each tile's SPEF by path, four
       sessions of 79 to 96 s)
     - func SS: registers +3.3 ps, core link inputs -36.2 ps (TNS -5,555,
       worst ``core3_rd_addr[13]`` to ``u_tile3/u_core_port.read_failed``),
       outputs +17.3 ps; func FF hold +3.2 ps; shift setup and hold met.
       Worst crossing between tiles +3.6 ps setup (``u_tile3`` to
       ``u_tile2``), +34.4 ps hold
   * - ``make clock-skew`` (SS, midway between early and late arrival)
     - insertion 546.5 ps (limit 650); skew in each tile 33.5 ps (limit 60);
       skew across the block 163.2 ps (limit 120, miss): the earliest top
       registers, on plain leaves of the registers' branch (arbiter grants,
       dispatcher counters), at about 383 ps against a median of 514 ps,
       which the gated registers set
   * - ``make scan-shift`` on the final databases
     - 16 of 16 tile chains, 100 of 100 top chains (the tiles' chains
       through their netlist)
   * - ``make equiv`` on the final databases
     - both final netlists equivalent to the RTL (exit 0)
   * - ``make floorplan-check``
     - pass at both levels (tile 62.5%, channels 10.044 um, port bands
       4.320 um, longest chain 867 flops)
   * - ``make audit`` on the final netlists
     - no off-list cell; SLVT 10.0% in the tile and 37.8% in the top
       (limit 25%, miss): about 15,800 SLVT buffers, the port buffers and
       the repairs' repeaters among them

A trial that put delay buffers ahead of the early leaves (not kept) left
the earliest registers where they were and moved the latest to 604 ps, so
the cause of the early group is still to be found in the tree builder's or
the repairs' hands.

Whole sign-off run
------------------

``signoff run signoff/birzai_rde.toml -j 10 --record`` on commit
``1171f08`` (the layout of ``6155f5d``; later commits change no flow
script), started at 06:35 with the tile's whole run and CI beside it. It had
not finished when this record was written; the lines printed by then::

    PASS  lock, structure 7/7, design 14/14, equiv 6/6, rtl 6/6, bench 16/16,
          coverage 3/3, gatesim 24/24, mutants 2/2, crossings 10/10
    ERROR placement    3 of 4 items passed, 2205 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  lvs          7 of 7 items passed, 4517 s
    PASS  drc          3 of 3 items passed, 5098 s
    PASS  grid         7 of 7 items passed, 5188 s
    FAIL  electrical   11 of 13 items passed, 5583 s
            fail slew/func/SS: 29 pins over; worst u_reorder_buffer.entry[0].token[29]$_DFF_P_/SE 0.4165 ns (at most 0.32)
            fail slew/shift/SS: 29 pins over; worst u_reorder_buffer.entry[0].token[29]$_DFF_P_/SE 0.4165 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 5586 s
    FAIL  slack        36 of 37 items passed, 5586 s
            fail pending/*: nothing fails under the pending row birzai_rde:slack: remove the row
    PASS  corners      11 of 11 items passed, 5587 s

Not printed when the record was written (2 h 11 min into the run, with the
routing check's second window running): power, ir, clocks, sdc,
constrained, exceptions, macros, routing, levels, goals and record, so the
run's line in ``runs/signoff.csv`` is not written either. The sign-off
probe of the layout of ``a52aa5f`` (``--only slack,electrical,parasitics,
clocks,sdc,constrained,exceptions``) passed sdc, constrained and
exceptions, and failed clocks::

    FAIL  clocks       13 of 16 items passed, 5968 s
            fail port_skew/func/SS/clk_core: 0.10617 ns (at most 0.04345), u_dispatcher.input_full$_DFFE_PP_/CLK at 0.4079, mean 0.5141; 5 of 118 port registers over

These are the early ungated leaves of the registers' branch that the own
clock-skew check finds, and the kept layout has the same tree, so the item
stands in ``signoff/pending``.

The worst paths in the run's reports: setup +2.5 ps at SS
(``core3_rd_addr[13]`` into ``u_tile3``), +177.6 ps at FF; hold +24.9 ps at
SS, +6.0 ps at FF; shift mode +4.75 ns setup and the same hold. Slack
therefore passes at every corner, and its only failed item was the pending
row written from the flow's reading, which is now removed.

The legality check stops inside the tool: its log holds only
``RESULT 1 vector::_M_range_check: __n (which is 1002) >= this->size()
(which is 633)``. The cause is a fault of the tool's region test, described
below under Placement legality.

The 29 slew misses are the scan enable's tree at the reorder buffer. The
top's placement repairs design rules with no margin, and every later stage
reads ``scan_en`` as a constant, so no repair sees these nets again. A trial
that freed the test pins for the ECO stage's repair (not kept) let that
repair chase the scan paths, timed at the functional clock once freed, and
left setup at -57.1 ps. The tile repairs its design rules with a 30 ps slew
margin and the test pins freed; the top's placement is to do the same.

Placement legality
------------------

We ran sign-off's legality script (``check_placement -verbose`` in OpenROAD,
after reading the platform's LEFs, the tile's LEF and a DEF) on every stage of
the kept run. The floorplan and grid stages' DEFs are the flow's own, and the
router wrote the other stages' databases as DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - regions
     - check_placement
   * - floorplan, pdn
     - 0
     - runs; 19,393 cells not yet placed
   * - scan
     - 0
     - runs; 19,386 cells not on a site (the swapped flops, not yet placed)
   * - place
     - 433
     - stops, ``1002 >= 633``
   * - cts, shift, route, eco, final
     - 433
     - stops, ``1002 >= 633``
   * - place, regions dropped
     - 0
     - passes
   * - final, regions dropped (sign-off's ``placement`` group)
     - 0
     - passes, 4 of 4 items, 350 s

The check first stops at placement, which is where ``flow/top/place.tcl``
makes the 433 regions of the arbiters and the crossbar muxes. The tool's
grid keeps one entry for each distinct row edge, 633 of them: 9 for the
south band's 8 rows, 615 for the spine's 614 and 9 for the north band's 8.
Its region test instead takes a cell's row as its height above the core's
bottom edge divided by its own height. The core starts at the south band,
so every spine row lies 643 entries further up than the grid holds it, and
the first region member that it tests (its top at 270.54 um, row 1002)
indexes past the end. With the bands' rows taken out of a copy the grid holds
615 entries and the same cell stops it again, because the copy keeps the
core's bottom edge at the die's. Written as DEF and read again, that copy's
core begins at the spine's lowest row and the check passes. The earlier
layouts had no rows below the spine either, which is why their check passed.

The layout is legal. All 15,488 region members of the final DEF lie inside
their regions (15,466 at placement), and with the regions dropped both the
tool's check and sign-off's placement group pass. We cut the placed DEF down
to one mux in its region, over the lowest band row and its own row, and it
still stopped (``1000 >= 4``). The smallest case is
``tests/cases/placement/region_row_gap.def``: a 5.4 x 3.24 um die with a
row at 0 and one at 2.70 um, and one inverter in a region over the upper
row.

.. list-table::
   :header-rows: 1

   * - case (``make test-placement-case``)
     - check_placement
   * - region_row_gap
     - stops, ``11 >= 4``
   * - region_row_gap, region dropped
     - passes
   * - region_no_gap (the lower row removed)
     - passes

Dropping the regions at the end of the flow, where they no longer guide
anything, would let sign-off's check run, but it would also take away its
region test, so we keep them. The row in ``signoff/pending`` therefore stays
as a ``tool:`` row. In its
place ``make placement-check`` runs on the final DEF: every region member
must lie inside its region, and ``check_placement`` must pass once the
regions are dropped. It failed on a member outside its region, on two
overlapping cells and on a missing DEF.
