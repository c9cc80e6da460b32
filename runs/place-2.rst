Both levels placed after the crossbar and read-path changes
===========================================================

A clean checkout of ``abd476a`` was taken through ``.ci/run`` (synthesis,
tile floorplan to placement and views, top floorplan to placement), and the
floorplan check was run again at ``dbcaa18`` after its scan tracer was
mended (the layouts are the same). Timing is at SS (0.63 V, 100 C) with 5%
OCV, the setup uncertainty and ideal clocks, on placement parasitics. SRAM
paths rest on their typical-only view with a 10% derate, and the top times
the tiles through their placed SS view, so the crossings are estimates.

.. image:: tile-place-2.png
   :width: 300

.. image:: top-place-2.png
   :width: 600

The tile (outer edge at the top of its picture) keeps the three facing SRAM
pairs of ``tile-place-1``. The top's picture shows the spine between the two
rows of tiles: the control logic at the west end, the arbiters and muxes in
bands in front of the tiles they feed.

What changed since the first placements
---------------------------------------

- The crossbar now registers every decision (review item R12): read
  requests are broadcast to the banks, and the write and return links have
  registered grants predicted from one-item announcements, so no ready
  crosses the die.
- A read is checked and mapped in its accepting cycle, the response FIFO
  streams, and ``OUTSTANDING`` is 4 (review item R13).
- The top's placement repairs setup as the tile's does.
- Each top scan port counts from its chain's clock, and the scan ports are
  not timed in mode ``func``.

Results
-------

=====================================  ===================  ===================
Figure                                 ``rde_tile``         ``birzai_rde``
=====================================  ===================  ===================
Synthesized cells                      40,041               19,399 and 6 tiles
Flops                                  13,870               1,969
SLVT share of combinational (synth)    12.6%                1.0%
Off-list cells                         0                    0
Outline                                149.04 x 170.10 um   467.856 x 480.330 um
Utilization                            62.5%                tiles and spine
Placed cells                           46,549               40,793
Scan chains, longest                   16, 867 flops        4 own and 96 in
                                                            tiles, 634 flops
Worst setup slack (SS)                 +38.2 ps             +53.8 ps
Total negative slack                   0                    0
=====================================  ===================  ===================

Worst crossing of each kind between far tiles (slack in ps):

==============  ======  ======  ======  ======
Link            0 to 5  5 to 0  2 to 3  3 to 2
==============  ======  ======  ======  ======
Read request    +135.4  +169.6  +159.5  +151.3
Write request   +91.2   +148.9  +110.1  +99.8
Return          +111.1  +109.5  +127.2  +121.5
==============  ======  ======  ======  ======

The registered grants reach the far tiles with 65 to 86 ps to spare, and the
announcements reach their arbiters with 147 ps or more. Before the change
the same crossings missed by up to 246 ps as placed and the grant round
trip by 107 ps after a trial repair (``top-place-1.rst``).

``signoff run --early`` passes its constraint, exception and tap checks at
both levels, and ``make floorplan-check`` passes every item of both levels.

Not run
-------

Clock trees, hold, global and detailed routing, IR drop, DRC and LVS.
