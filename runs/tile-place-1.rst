Tile placement, first runs
==========================

The tile was taken through floorplan, power grid, scan and placement from a
clean checkout of 69e95e9 (tile RTL of 3137dc6) with
``make synth-tile tile-layout tile-views tile-image``. Timing is at SS
(0.63 V, 100 C) with 5% OCV, the setup uncertainty and ideal clocks, on wire
estimates from the placement. The SRAM paths rest on typical-only views
with a 10% derate, so they are estimates.

.. image:: tile-place-1.png
   :width: 360

The outer edge (core links) is at the top of the picture and the inner edge
(spine) at the bottom. The three SRAM pairs face their datapath channels,
with the side-data pair between the sample pairs. The port registers fill
the bands along both edges.

Results
-------

=================================  ===================
Figure                             value
=================================  ===================
Stage reached                      detailed placement
Outline                            149.04 x 181.98 um
Rows                               674, an even count
Utilization (cells, taps, SRAM)    62.0%
Standard cells, taps aside         46,624
Scan flops, chains                 17,295 in 16 chains
Longest chain                      1,081 flops
SLVT share of combinational        12.1%
Off-list cells                     0
Worst setup slack                  +13.2 ps
Total negative slack               0 ps
=================================  ===================

The floorplan check passes every item of the tile. An early sign-off run of
the placed DEF passes its constraint, exception and tap checks, with a tile
configuration whose port entries carry the budgets of the constraints note.
That configuration is not part of the project yet.

Worst paths
-----------

All of the worst paths cross the inner edge, where a crossbar link leaves
140 ps inside the tile.

=========================  ========================================  ========
Start                      End                                       Slack
=========================  ========================================  ========
``pret_tag[2]``            ``u_reorder_table.entry_ready[5]``        +13.2 ps
``head_valid`` flop        ``bret_valid``                            +14.0 ps
``pwr_bank[2]`` flop       ``pwr_bank[2]``                           +14.9 ps
``pwr_data[34]`` flop      ``pwr_data[34]``                          +15.3 ps
=========================  ========================================  ========

A returned read lands in the reorder table through the tag decode and the
entry's set logic, four gates after the pin::

   704.0  704.0 v input external delay
    18.4  731.3 ^ remap9251/Y (NAND2x1p5_ASAP7_75t_SL)
    14.9  746.2 v remap9252/Y (NOR3x1_ASAP7_75t_SL)
    22.8  769.0 v rebuffer7695/Y (BUFx3_ASAP7_75t_SL)
    38.1  807.1 v _62562_/Y (AO332x1_ASAP7_75t_SL)
   -23.7  820.3   library setup time

The outputs leave their registers through an inverter that drives the pin's
10 fF (44 ps after 75 ps of clock to output).

How we got there
----------------

=====================================================  ========  ==========  =========
Run                                                    WNS (ps)  TNS (ps)    failing
=====================================================  ========  ==========  =========
first netlist, 724 ps on every inner-edge port         -88.6     -32,319     1,724
port registers in bands along their edges              -103.5    -27,885     1,174
inner-edge budgets by kind of link                     -55.1     -3,296      465
next RTL, setup repair at placement                    +11.1     0           0
RTL with the reset landing copies, M5 every 2.7 um     +13.2     0           0
=====================================================  ========  ==========  =========

- In the first run, spine-side outputs such as ``pwr_data`` missed by 85 ps:
  their registers sat midway between the core links and the pins. Bands of
  port registers along each edge fixed those, but the token inputs then
  missed by 103 ps, because ``tok_start_token`` lands in the register that
  drives ``core_start_token`` on the far edge. The token, control and reset
  links come from the west end of the spine with no logic on the top's side,
  so they now have 380 ps, and only the crossbar links keep the 140 ps
  share. The note Birzai-RDE constraints derives both under Tile budgets.
- The rest were logic: the reorder table's landing, the bank's eligibility
  and grant, and the read queue counts, 20 to 30 gates each. The RTL that
  followed took the grants and input lookup off those paths, and setup
  repair at placement (sizing and Vt swaps) closed what was left. Repair had
  used clock inverters as data inverters, which hid two chains from the
  trace, so clock inverters are now barred outside the tree.
- A static drop estimate of the placed tile (0.7 V, activity 0.2, fed at the
  M6 pins) read 2.25% worst and 0.09% average with M5 straps every 5.4 um, and
  1.39% and 0.04% at 2.7 um. The worst points are clock gates that drive
  their whole gated clock until the tree is built.

Not checked
-----------

Hold, clock latency and skew need the tree. Global routing was not run, so
there is no overflow figure, and no router DRC. The drop above is an
estimate and not the specification's check, which wants 0.3% for the tile.

Next
----

- The clock tree stage, reading the constraints again with
  ``::clock_tree_built`` set, and hold repair with unit-drive buffers.
- Registers in front of the clock gates that inner-edge inputs enable. A
  trial tree on this placement (the tree builder with BUFx4 and BUFx8, no
  repair, not yet a flow stage) clocks the gates about 125 ps before the
  registers' mean, and an ICG needs about 90 ps of enable setup, so the
  gates fed by ``pret_*`` missed by 168 ps, by ``bwr_valid`` by 81 ps and by
  ``bret_ready`` by 43 ps. A landing register for ``pret_*`` is allowed by
  the plan (a read then returns in 9 cycles).
- The drop after the tree, with the workload's activity; the grid gets
  further M2 to M5 stacks if it stays above 0.3%.
