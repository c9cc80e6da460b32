Tile placement, first runs
==========================

The tile was taken through floorplan, power grid, scan and placement from a
clean checkout of 39dd4a3 (RTL of 650bc4a) with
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
Outline                            149.04 x 192.24 um
Rows                               712, an even count
Utilization (cells, taps, SRAM)    62.1%
Standard cells, taps aside         54,724
Scan flops, chains                 18,038 in 16 chains
Longest chain                      1,128 flops
SLVT share of combinational        11.8%
Off-list cells                     0
Worst setup slack                  +14.1 ps
Total negative slack               0 ps
=================================  ===================

The floorplan check passes every item of the tile. An early sign-off run of
the placed DEF passes its constraint, exception and tap checks, with a tile
configuration whose port entries carry the budgets of the constraints note.
That configuration is not part of the project yet.

Worst paths
-----------

The worst paths all leave the tile on the inner edge, where a crossbar link
keeps 140 ps inside the tile. Each output register drives its pin's 10 fF
through one inverter.

=========================  ========================================  ========
Start                      End                                       Slack
=========================  ========================================  ========
``prd_req[10]`` flop       ``prd_req[10]``                           +14.1 ps
``prd_req[3]`` flop        ``prd_req[3]``                            +14.1 ps
``pwr_req[14]`` flop       ``pwr_req[14]``                           +14.8 ps
``next_valid`` flop        ``bret_next_valid``                       +15.2 ps
=========================  ========================================  ========

::

     0.0    0.0 ^ u_core_port.prd_req[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    61.0   61.0 v u_core_port.prd_req[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    61.6  122.6 ^ _046865_/Y (INVx1_ASAP7_75t_SL)
     3.3  125.9 ^ prd_req[10] (out)
  -704.0  140.0   output external delay

The grants from the arbiters' registers reach their registers with 91 ps to
spare.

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
  the arbiters' registers send the grant back) added about 6,000 cells. The
  outline grew from 674 to 712 rows, 192 um against the plan's 180 um, at
  the same 62%.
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

A trial tree on this placement (the tree builder with BUFx4 and BUFx8, no
repair, not yet a flow stage) gives a mean latency of 297 ps and a worst
setup slack of -77 ps. It shows what the tree stage has to take on.

=====================================  ========  ==================================
End                                    Slack     cause
=====================================  ========  ==================================
``u_bank.u_write_in_gate`` enable      -77 ps    ``bwr_valid`` enables the gate
                                                 straight from the pin
``u_core_port.u_prd_gate`` enable      -43 ps    17 gates from the read buffer
``pwr_data``, ``bret_data`` outputs    -38 ps    5% OCV on the tree between the
                                                 register and the mean
=====================================  ========  ==================================

- A clock gate is clocked about 125 ps ahead of the registers it drives and
  needs about 90 ps of enable setup, so an enable cannot come from an
  inner-edge input in the same cycle. The bank's write input register
  should land ``bwr_*`` in a plain register or hold it by an enable mux, as
  the reorder table now does for ``pret_*``.
- The port paths lose about 40 ps to the tree's OCV, because the port delays
  count from the register nearest the mean, timed early, while the
  launching register is timed late. Sign-off allows the port registers only
  5% of the period or 30 ps from the mean, so this margin comes from sizing
  the port registers and their pin drivers in the tree stage's repair.
- The tree stage reads the constraints again with ``::clock_tree_built``
  set, and repairs hold with unit-drive buffers.
- The drop after the tree, with the workload's activity. The grid gets
  further M2 to M5 stacks if it stays above 0.3%.
