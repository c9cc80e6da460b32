Top level, clock tree and global route
======================================

The top was taken from its synthesis (RTL of ``abd476a``, 19,399 cells, the tiles
as black boxes) through placement, the clock tree and the global route with
``make top-place top-cts top-route`` at commit ``46ae321``. The tiles are macros
with the abstract and the SS and FF views written from the tile's placement,
before its clock tree, so the views have no insertion delay. Routed tile views
and the tile GDS did not exist during this run. Timing is setup at SS and hold at FF, both corners loaded in one
session, with the constraints' 5% derates and uncertainties and the clocks
propagated from the clock tree on.

The flow stopped where it should: the global route still overflows and misses
setup by over 100 ps, so the detailed route, the fillers, the GDS and the sign-off
run were not reached. A second pass with the routed tile's views, which appeared
during the run, is described at the end and stops at the same point.

.. image:: top-route-1.png
   :width: 100%

The picture shows the spine and 20 um of each tile row at the global route
checkpoint (cells after the tree and the repairs, no wires). The grey boxes are
the mux bands in front of each tile and the arbiters in the middle. The control
logic is no longer fenced at the west end (see below).

Results
-------

==================================  ================  ================  =================
Figure                              placement         clock tree        global route
==================================  ================  ================  =================
Worst setup slack, SS               +55.8 ps          -3.0 ps           -114.2 ps
Total negative slack, SS            0                 -3.0 ps           -2,686.9 ps
Worst hold slack, FF                not run           -33.6 ps          -50.6 ps
Total hold slack, FF                not run           -31,071 ps        -54,264 ps
Overflow                            2 gcell edges     (not routed)      3 regions, 1 track each
Clock arrival at SS                 ideal             234.0 to 275.2    not measured
Clock skew at SS                    ideal             41.1 ps           not measured
==================================  ================  ================  =================

The first global route after the tree read -353.2 ps (TNS -189.7 ns). Two rounds
of repair on the global routes took it to -155.1 ps and then -114.2 ps. The
remaining misses are the crossbar links between far tiles, worst
``u_tile2/pwr_data[41]`` to ``u_tile0/bwr_data[41]`` at -147.0 ps on a fresh
global route, and the registered grants into the far tiles
(``u_tile0/pwr_grant`` -109.9 ps, ``u_tile3/bret_grant`` -105.8 ps). On the worst
path two single wires of the spine take 221 ps and 217 ps::

     85.0  387.4 v u_tile2/pwr_data[41] (rde_tile)
    221.0  765.6 v rebuffer5254/Y (BUFx2_ASAP7_75t_SL)
    216.5 1089.2 v _13807_/Y (AO32x1_ASAP7_75t_SL)
     37.8 1160.5 v rebuffer16433/Y (BUFx3_ASAP7_75t_L)
      8.7 1169.2 v u_tile0/bwr_data[41] (rde_tile)
  -80.6 1022.1   library setup time

Clock tree
----------

``clk_core`` enters on the west edge at the spine's centre line. The tree builder
takes it along the spine with LVT buffers (BUFx16f at the root, BUFx4, BUFx8 and
BUFx12f below), 200 buffers in 7 levels for 1,913 sinks, the six tile clock pins
among them. It was held to 40 ps of skew and sized on M5's resistance.

===============================  ================
Figure (SS, late, rising edge)   Value
===============================  ================
Register clock pins, top         234.0 to 275.2 ps
Mean                             263.5 ps
Tile clock pins                  234.0 to 255.5 ps
Spread                           41.1 ps
Tree's own skew                  39.2 ps
``clk_fabric`` (62 registers)    65.3 to 65.9 ps
===============================  ================

Insertion delay to a tile's flops is the top's latency at its pin plus the tile's
own tree. The trial tree on the tile gave a mean of 278 ps, which would put the
tile flops near 510 to 550 ps, inside the 650 ps limit. Neither that nor the skew
inside a tile is checked until the tile has its own tree and views.

A view written before the tile's tree carries the whole unbuffered clock net on
its clock pin (1.7 pF). The first tree built against it was 35 levels deep with
7 ns slews at the registers and 1,516 ps of skew. The flow therefore reads the
tile's views through a copy (``flow/top/clock_pin_view.py``) which gives such a
view's clock pin the input load of one BUFx16f (2.256 fF), and copies a view
with insertion delay unchanged.

Cause and fix
-------------

- Placement with the control logic fenced into a 70 um area at the west end
  left the global route after placement with 1,938 gcell edges of overflow
  along the area's east side (the registered crossbar widened the dispatcher's
  and reorder buffer's traffic). Placed freely, the same netlist leaves 2 edges,
  and setup at placement is +55.8 ps in place of +53.8 ps. A taller area
  (the bands moved off the west end) left 820 edges, a lower density 1,631,
  and bands of 30 um 3,303.
- Repair at the global route buffered the core link outputs of tile 3, whose
  ports stand over the tile pins at the die edge. The buffers landed in the
  spine and their wires crossed back over the tile into gcells with no
  capacity. The core link nets are now ``dont_touch`` from the tree on.

Trials
------

These ran on the same placement and are not part of the flow.

=======================================  ==========  ==================  =============
Trial                                    Buffers     Overflow at global  WNS at global
                                         added       route (regions)     route (ps)
=======================================  ==========  ==================  =============
The flow (two repair rounds)             -           3                   -114.2
One repair round                         -           4                   -155.1
``repair_design`` at the global route    -           20,000 (limit)      -234.8
Repeaters on wires over 100 um first     8,266       7,062               -87.8
Repeaters on wires over 250 um first     1,754       5,070               -86.8
=======================================  ==========  ==================  =============

Repeaters ahead of the repair (``repair_design -max_wire_length`` after the tree)
gain about 30 ps on the crossings, but their cells overflow the spine, and they
widened the clock spread at the registers to 71 and 76 ps.

Hold
----

Every hold miss is a core link input, straight from its port to the tile pin
with no cell between, for example ``core2_wr_data[40]`` to
``u_tile2/core_wr_data[40]``. The port's least delay counts from the top's mean
clock arrival, and the tree reaches the tile pin 25 ps later than that at FF, so
the pin misses by that skew and the 10 ps of uncertainty. Repair cannot place
a buffer there, because the tile covers the die edge. The fix lies in the
budgets: the tile's core inputs must hold for the top's skew to its clock pin
(a negative least input delay at the tile), or the top's least delay on these
ports must allow for it.

With the routed tile's views
----------------------------

The tile's flow wrote views from its routed layout (149.364 x 169.56 um) while
this run was under way, and the top was taken again through every stage with
them, from the same netlist. Their clock pin gives 233.5 to 348.7 ps of
insertion delay at SS (a table over the pin's slew), and the tree balances
against it.

==================================  ======================  ======================
Figure                              placed tile views       routed tile views
==================================  ======================  ======================
Overflow after placement            2 gcell edges           50 gcell edges
Clock at the tile pins, SS          234.0 to 255.5 ps       255.4 to 286.5 ps
Clock at the top's registers, SS    234.0 to 275.2 ps       539.3 to 556.0 ps
Setup after the tree, SS            -3.0 ps                 -32.8 ps (TNS -863 ps)
Hold after the tree, FF             -33.6 ps                -33.2 ps
Setup at global route, SS           -114.2 ps               -260.1 ps (TNS -146.7 ns)
Hold at global route, FF            -50.6 ps                -28.7 ps
Overflow at global route            3 regions               1,708 regions
==================================  ======================  ======================

The tile pins are now clocked about 280 ps ahead of the top's registers, so a
tile's flops see 490 to 635 ps of insertion delay by the view's table, within
the 650 ps limit but with little to spare at the slow end. The worst paths are
again the crossbar returns between far tiles (``u_tile3`` to
``u_tile2/pret_data[18]``), and the overflow lies in the mux bands of the west
and east tiles. These figures are not in the table at the top of this record,
and the stages were not tuned to them.

Not run
-------

Detailed routing and the router's DRC count, the final stage on a routed
database, the GDS merge of a routed top and the sign-off run, whose configuration
names ``final.def`` and ``final.gds``. The final stage and the merge were tried on
a copy of the global route checkpoint. The fillers (FILLER and FILLERxp5 of each
flavour, 1.87 million of them in the mostly empty spine) and ``check_placement``
passed. The merge wrote a GDS with ``rde_tile`` left as its LEF pins and outline,
and another with the tile's GDS from its own flow merged in. The tile's GDS
carries its own copies of the standard cells, which the first merge drew twice
(174 shapes in place of 79 in AND2x2_ASAP7_75t_R), so each cell is now cleared
before a GDS brings it again. Given only the LVT cells' GDS, or without the tile's
GDS and without leaving the tile open, the merge fails and names the cells that
have no layout. The platform's layer map puts pins on datatype 251, so no copy
from 16 to 20 is needed.

Next
----

- Shorten the far crossings at the global route. Long spine wires were priced
  at placement by the average layer, and single wires of 200 ps reached the
  global route. Repeaters placed before the repair gain 30 ps but overflow
  (see Trials), so long wires held to M6 and M7, or a placement that leaves
  the repeaters room, come next.
- The grant into a far tile still has to cross half the die after its
  register in the middle. The tile asks for it 200 ps or more before the edge.
- Give the tile's core inputs a hold budget for the top's clock skew (see
  Hold).
- Tune the stages to the routed tile's views, whose crossings miss by 260 ps
  at the global route and whose bands overflow, and merge the tile's GDS.
