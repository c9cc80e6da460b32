Top level, first placement
==========================

The top was taken through floorplan, power grid, scan and placement at commit
``a397fcf`` with ``make top-place``, and checked with ``make floorplan-check``. Its
netlist is the first synthesis of the top (17,895 cells, the tiles as black boxes).
The tiles are macros with the abstract and the SS view written from the placed tile at
commit ``69e95e9``. Timing is at SS with ideal clocks, placement parasitics, the
constraints' 5% derates and 25 ps of setup uncertainty. The tile view comes from a
placed tile, so every figure that crosses a tile pin is an estimate.

.. image:: top-place-1.png
   :width: 100%

The picture shows the spine and 20 um of each tile row. The grey boxes are the
placement regions: a band in front of each tile for the muxes that feed it, the
arbiters in the middle and the control logic at the west end.

Floorplan
---------

The die follows from the tile abstract, so it moves with the tile.

========================  ==================  ============================================
Figure                    Value               Derivation
========================  ==================  ============================================
Tile                      149.04 x 183.60 um  abstract, 680 rows (even, for the MX copies)
Tile pitch                159.408 um          tile width and a 10 um channel, rounded up to
                                              0.432 um (site width and M5 pitch)
Channel between tiles     10.368 um           pitch less tile width, at most 12 um
Spine                     140.13 um           140 um, rounded up to whole rows
Die                       467.856 x 507.33    two pitches and a tile wide, two tiles and
                                              the spine high
Keep-out                  5.184 / 2 um        half a channel on the channel sides, 2 um
                                              towards the spine; no rows inside
Pins                      4,284 + 229 + 202   core ports over their tile pins; west; east
========================  ==================  ============================================

The grid has M1 and M2 rails, 0.12 um M5 straps at 2.16 um and 0.288 um M6 straps at
4.32 um in the spine, 0.544 um M7 straps at 20 um in the spine and at 10 um over the
tiles, and 1.6 um M8 and M9 straps at 10 um over the die. The supplies are fed at 16 um
bumps, 50 um apart on each rail, the ground bumps offset by 25 um in both directions:
90 power and 81 ground bumps, 900 and 810 feed points on M9 in
``build/birzai_rde/layout/power_sources.toml``. M8 and M9 carry the extraction rules'
8.4e-3 and 8.9e-3 ohm/um. Both supply nets pass ``check_power_grid``.

The scan stage swapped 1,992 flops and left the 13 synchronizer and reset registers
plain. The top's chains hold 645, 646 and 646 core flops and 55 fabric flops.
``make floorplan-check`` passes at both levels.

Congestion
----------

The first global route decided the mux bands and the control area. With bands 16 um
deep, the muxes packed against the spine edges and their inputs overflowed there. We
deepened the bands to 45 um and kept the control area at 70 um, because 100 um pushed
the western traffic into its corner. These three trials ran on the previous tile
abstract (180.36 um tall), without scan.

===========================  =============  ==============  ========  =============
Trial                        Overflow       Die above 100%  Wire      WNS
                             (gcell edges)                  (m)       (ps)
===========================  =============  ==============  ========  =============
Bands 16 um, control 70 um   159,222        19.3%           3.83      -386.8
Bands 45 um, control 100 um  23,936         11.1%           3.24      -390.8
Bands 45 um, control 70 um   7              11.7%           3.36      -333.2
This run (with scan)         0              11.9%           3.46      -277.6
Strips per pin group         8,578          14.3%           3.48      -331.7
===========================  =============  ==============  ========  =============

The last trial split each band into three strips, one in front of the pins of each
mux, on this run's abstract and scan. The strips crowded the spine's edges and slowed
the crossings, so the flow keeps one band a tile.

The tightest gcell is at 149% of what the detailed router can fill, at (165.3, 278.2)
in the middle lane just east of the first channel. The cut through the first channel
is crossed by 5,137 nets and the cut through the second by 4,621, against the plan's
4,000, because a source bit reaches its bands by more than one branch.

The spine height was then set from the same flow at three heights:

==============  ========  =============  ==============  ========  ==========
Spine (um)      Die (um)  Overflow       Die above 100%  Wire (m)  WNS (ps)
==============  ========  =============  ==============  ========  ==========
120.15          487.35    14,667         12.3%           3.37      -356.6
140.13          507.33    0              11.9%           3.46      -277.6
160.11          527.31    0              12.2%           3.63      -356.6
==============  ========  =============  ==============  ========  ==========

120 um does not route, and 160 um only adds wire, so the spine stays at 140 um until
a detailed route shows otherwise.

Placement timing
----------------

============================  ===========  ====================================
Figure                        Value        Note
============================  ===========  ====================================
Standard cells                40,460       23,902 buffers and inverters
Cell area                     4,626 um2    2% of the die
Worst setup slack, clk_core   -277.6 ps    ``u_tile0/bwr_data[16]``
Total negative slack          -356.6 ns
Worst setup slack, scan outs  -245.9 ps    func mode, tile scan out to port
Hold                          not run      ideal clocks
============================  ===========  ====================================

Placement repairs slew and load only. A trial setup repair on the same database
(``repair_timing -setup`` and legalisation, not part of the flow) shows how much of the
miss placement alone leaves: WNS -129.8 ps and TNS -14.1 ns, the worst now a grant.

Crossings between far tiles
---------------------------

The read request runs from the port request register in tile p to the bank read input
register in tile b (E1 to E2), the write request the same way, and the return from the
bank response register in tile b to the reorder table in tile p (E6 to E7). Each path
is the worst through the named tile pins, in ps.

==============  ===============  ==============  ==============
Path            Tiles            As placed       Setup repair
                                                 trial
==============  ===============  ==============  ==============
Read request    0 to 5           -93.1           +20.4
Read request    5 to 0           -176.0          +11.3
Read request    2 to 3           -109.0          -23.4
Read request    3 to 2           -182.2          -3.5
Write request   0 to 5           -138.6          -41.5
Write request   5 to 0           -215.4          -65.9
Write request   2 to 3           -143.0          -8.2
Write request   3 to 2           -185.2          -2.6
Return          bank 0, port 5   -202.4          +6.0
Return          bank 5, port 0   -245.9          -64.7
Return          bank 2, port 3   -245.6          -51.8
Return          bank 3, port 2   -177.0          +5.3
Grant           to tile 0        -230.6          -92.9
Grant           to tile 5        -200.8          -106.9
==============  ===============  ==============  ==============

The worst return as placed, from bank 5 to port 0, spends its cycle like this::

    114.4  u_tile5/bret_port[2]         tile clock to output
    290.2  rebuffer20585/Y              to the return arbiters in the middle
    461.2  _23574_/Y                    destination decode and arbitration
    691.0  rebuffer16386/Y              select to 82 mux bits
    779.6  _24258_/Y                    AO32, AO221, AO21 mux
    991.0  u_tile0/pret_data[130]       to the tile 0 pin, 100 um west of the mux
    745.1  required                     98.9 ps of setup inside the tile

The grant is a round trip: a request leaves tile p, is arbitrated in the middle, and
the ready comes back to tile p within the cycle, where the view asks for it 290 to 330
ps before the edge. After the trial repair the round trip is still about 100 ps short
at every far tile.

Next
----

- Give the clock tree stage a setup repair after the tree. The trial shows that
  placement leaves about 150 ps that repair recovers.
- Shorten the grant round trip: the tile takes the ready 290 ps before the edge and
  the arbiters sit half a die away. A registered ready, or a ready that leaves the
  tile's own path sooner, is needed before the tree eats the rest.
- Land the return data in a register at tile p's inner edge, as the plan allows (9
  cycles). The view's 91 to 107 ps setup on ``pret_*`` against 34 ps on ``brd_*``
  shows logic ahead of the reorder table.
- The muxes gather at the end of their band nearest the middle of the die, up to 100
  um from the tile pins that they feed. Strips in front of the pins made that worse
  (see above). Moving the tile's ``pret_*`` pins next to its ``bret_*`` and ``bwr_*``
  pins towards the middle of the inner edge would shorten the last leg.
- The link mux is a chain of three AO cells, from the RTL's running OR. A balanced
  form takes one level off every crossing.
- The scan outputs are timed in func mode against the 869 ps crossing bound and miss
  by 246 ps, on wires from the tiles' inner edges to the east edge.

``signoff run signoff/birzai_rde.toml --early build/birzai_rde/layout/placed.def``
passes lock, placement (taps for all 40,460 cells) and exceptions. It fails sdc and
constrained on the test ports: no limit gives the scan ports a func-mode budget, and
the tiles' scan inputs count as cut because the configuration names
``rde_tile_SS.lib`` where the flow writes ``rde_tile_ss.lib``, so the tile had no arcs.

Not run: the clock tree, hold, detailed routing and DRC, and IR drop.
