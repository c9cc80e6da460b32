Tile placement, first runs
==========================

The tile was taken through floorplan, power grid, scan and placement from a
clean checkout of 10376a9 (RTL of 39e1615, ``OUTSTANDING`` = 4) with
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
Outline                            149.04 x 170.10 um
Rows                               630, an even count
Utilization (cells, taps, SRAM)    62.5%
Standard cells, taps aside         46,549
Scan flops, chains                 13,868 in 16 chains
Longest chain                      867 flops
SLVT share of combinational        14.4%
Off-list cells                     0
Worst setup slack                  +38.2 ps
Total negative slack               0 ps
=================================  ===================

The floorplan check passes every item of the tile. An early sign-off run of
the placed DEF passes its constraint, exception and tap checks, with a tile
configuration whose port entries carry the budgets of the constraints note.
That configuration is not part of the project yet.

Worst paths
-----------

The worst paths leave the tile on the inner edge, where a crossbar link
keeps 140 ps inside the tile. Repair drives the pin from a strong flop
through two cells.

=========================  ========================================  ========
Start                      End                                       Slack
=========================  ========================================  ========
``pwr_data[91]`` flop      ``pwr_data[91]``                          +38.2 ps
``pwr_data[135]`` flop     ``pwr_data[135]``                         +41.1 ps
``pwr_data[161]`` flop     ``pwr_data[161]``                         +42.9 ps
``read_in_req[2]`` flop    ``g_port[5].u_read_queue.count[2]``       +49.0 ps
=========================  ========================================  ========

::

     0.0    0.0 ^ u_core_port.pwr_data[91]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
    49.0   49.0 v u_core_port.pwr_data[91]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
    21.6   70.6 v rebuffer7633/Y (BUFx6f_ASAP7_75t_SL)
    11.3   81.9 ^ rebuffer7013/Y (INVx8_ASAP7_75t_SL)
    19.9  101.8 ^ pwr_data[91] (out)
  -704.0  140.0   output external delay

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
registered crossbar handshakes, 712 rows               +14.1     0           0
``OUTSTANDING`` = 4, reads straight to the request     +38.2     0           0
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
- The registered handshakes (the tile announces its next link output and
  the arbiters' registers send the grant back) added about 6,000 cells, and
  the outline grew from 674 to 712 rows. With four outstanding requests
  a port in place of six, the queues shrink and the tile is 630 rows
  (170 um) at 62.5%.
- A static drop estimate of the placed tile (0.7 V, activity 0.2, fed at the
  M6 pins) read 2.25% worst and 0.09% average with M5 straps every 5.4 um, and
  1.39% and 0.04% at 2.7 um. The final placement reads 1.12% and 0.04%
  (61.6 mW in all). The worst points are clock gates that drive their whole
  gated clock until the tree is built.

Not checked
-----------

Hold, clock latency and skew need the tree, and no detailed route was run,
so there is no router DRC. A trial global route of the placement (M2 to M6,
a quarter of each layer held back) left no overflow: 370 gcell edges passed
the reduced capacity, all within the full one, mostly over the SRAMs where
only M5 and M6 are free. The drop figures are estimates and not the
specification's check, which wants 0.3% for the tile.

Next
----

A trial tree on this placement (the tree builder with BUFx4 and BUFx8, no
repair, not yet a flow stage) gives a mean latency of 278 ps. One endpoint
then misses setup, by 82 ps. The gate's clock arrives 118 ps before that of
the reference register at the mean::

   704.0 1002.3 ^ input external delay
    10.7 1013.0 ^ bwr_valid (in)
     4.3 1017.3 ^ u_bank.u_write_in_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_L)
         1049.3 ^ u_bank.u_write_in_gate.u_cell/CLK (ICGx8DC_ASAP7_75t_L)
   -25.0 1024.3   clock uncertainty
   -88.9  935.4   library setup time

- A clock gate is clocked well ahead of the registers it drives and needs
  about 90 ps of enable setup, so its enable cannot come from an inner-edge
  input in the same cycle. The bank's write input register should land
  ``bwr_*`` in a plain register or hold it by an enable mux, as the reorder
  table now does for ``pret_*``.
- Port paths lose about 40 ps to the tree's OCV (Birzai-RDE constraints,
  Margin for the clock tree). With +38 ps at placement the tree stage's
  repair still has to size some port flops and pin drivers.
- The tree stage reads the constraints again with ``::clock_tree_built``
  set, and repairs hold (-68 ps on the trial tree) with unit-drive buffers.
- The drop. On the trial tree the same estimate reads 0.77% worst on VDD and
  0.84% on VSS (0.05% average, 72.6 mW), at the root buffers of gated
  clocks, against the tile's 0.3%. The stacks from M2 to M5 under the
  tree's buffers set it, so the tree stage should spread those buffers, and
  the grid may need a closer M5 pitch or M3 straps where the tree stands.
  The estimate takes the platform's via resistances, sign-off the kit's.
