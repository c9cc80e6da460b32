First synthesis
===============

Both levels were synthesized from the full RTL (``OUTSTANDING`` = 6) at the SS corner
(0.63 V, 100 C) with the functional constraints of each level, a clock of 869 ps on
``clk_core``. The top was built with the six ``rde_tile`` instances as black boxes. Both
netlists pass the cell audit.

Command
-------

::

    make cells synth audit

Results
-------

=================================  ============  ============
Figure                             ``rde_tile``  ``birzai_rde``
=================================  ============  ============
Instances (cells and macros)       39,316        17,901
Standard cells                     39,310        17,895
Flops                              17,071        2,005
Clock gates (``ICGx1``, LVT)       127           25
Buffers and inverters              4,062         1,397
Combinational cells                22,111        15,863
SLVT share of combinational        16.3%         8.8%
Off-list instances                 0             0
Standard-cell area (um2)           7,565         2,561
Area with SRAMs (um2)              14,444        2,561
Plan's estimate (cells)            43,000        34,000
Limit (cells)                      129,000       102,000
Worst setup slack, netlist (ps)    -276.6        +25.9
Worst setup slack, estimate (ps)   -51.6         -2.0
=================================  ============  ============

The first slack row is the synthesis timing of the netlist as written, with ideal clocks,
wires by fan-out and no buffering of high fan-out nets. The second is the estimate after
placement repair that synthesis optimizes against. SRAM timing rests on typical-only views
with the constraints' 10% derate, so every path through an SRAM is an estimate.

Flops are 43% of the tile's cells. Most of them (11,500) are in the bank's per-port write
queues, read queues and write stores, six entries each for each of the six ports, which are
built from flops. The top is half the planned size.

Worst paths
-----------

``rde_tile``, netlist timing:

========================================  ==================================================  ==========  =========
Start                                     End                                                 Arrival     Slack
========================================  ==================================================  ==========  =========
``u_bank.write_in_req[14]``               ``u_bank.u_scoreboard.g_slot[17].count[2]``         1090.7 ps   -276.6 ps
========================================  ==================================================  ==========  =========

The path crosses 30 cells. It starts with an inverter and a ``BUFx2`` that drive 16 and 38
loads (270 ps together, repaired in layout) and then compares the write request against
every scoreboard slot before the slot's count is updated. The estimate puts the same
path at -22.5 ps once the fan-out is buffered, so it is close but not met.

``rde_tile``, estimate:

====================================================  ===================  =========
Start                                                 End                  Slack
====================================================  ===================  =========
``run``                                               ``bwr_ready``        -51.6 ps
``u_bank.u_response_fifo.head_valid``                 ``bret_valid``       -24.0 ps
``u_bank.write_in_req[14]``                           scoreboard slot 13   -22.5 ps
``u_core_port.prd_valid``                             ``prd_valid``        -21.8 ps
``u_core_port.pwr_valid``                             ``pwr_valid``        -20.6 ps
====================================================  ===================  =========

The output paths to the spine are a flop and one or two inverters. The spine outputs have
an output delay of 724 ps, which leaves 145 ps less uncertainty and clock latency, so a
register that drives the port directly still misses. That budget has to change, or these
outputs must leave from flops placed at the pins with no gate behind them.

``birzai_rde``, estimate:

=========================================  ====================================  =========
Start                                      End                                   Slack
=========================================  ====================================  =========
``u_tile3/pwr_bank[2]``                    ``u_tile3/bwr_port[0]``               -2.0 ps
``u_tile0/prd_valid``                      ``u_tile5/brd_port[0]``               +0.4 ps
``u_tile3/pwr_bank[0]``                    ``u_tile5/bwr_port[2]``               +0.7 ps
``u_tile0/pwr_bank[0]``                    ``u_tile3/pwr_ready``                 +0.8 ps
=========================================  ====================================  =========

All four are crossbar paths between tile pins, whose times are the synthesis tool's guesses
for a black box (outputs at 0.4 of the period, inputs due at 0.6) until the tile's timing
views exist, so they say little yet. The worst register path at the top is in the row
dispatcher (``u_dispatcher.port[2].remaining[4]`` to ``owed[3]``, +25.9 ps in the netlist).

Notes
-----

- Synthesis at higher effort gave the same tile netlist, so the misses are in the logic
  depth and the port budgets, not in the mapping.
- The tool warns that six array reads can pass the end of six-entry arrays
  (``rde_reorder_table.v`` lines 61 to 63 and 116, ``rde_core_port.v`` line 212,
  ``rde_response_fifo.v`` line 32). Simulation gives x there while the netlist may take
  any value, which an equivalence check can trip on.
- Hold, the shift mode and the fast corner were not timed at this stage.

Synthesis at OUTSTANDING 4
--------------------------

After the registered crossbar, the shorter read path and the choice of
``OUTSTANDING`` (see ``place-2.rst`` and the plan's throughput section), a
clean checkout of ``abd476a`` gave, with ``make synth audit``:

=================================  ============  ==================
Figure                             ``rde_tile``  ``birzai_rde``
=================================  ============  ==================
Standard cells                     40,041        19,399
Flops                              13,870        1,969
Buffers and inverters              5,651         1,232
SLVT share of combinational        12.6%         1.0%
Off-list instances                 0             0
Standard-cell area (um2)           6,907         2,469
=================================  ============  ==================

The tile's size follows ``OUTSTANDING``. With the same RTL otherwise, the
tile synthesized to 36,152 cells at 3, 39,862 at 4 and 49,223 at 6 (the last
before the read-path change). 5 would come nearest the specification's
estimate of 43,000, but its workload product is 205 against the limit of
180, so the parameter is 4. The top stays at about 19,400 cells against the
estimate of 34,000: its crossbar is muxes and 72 grant registers, and nothing
is added to reach a size.
