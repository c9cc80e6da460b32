Integration notes
=================

Birzai-RDE is delivered as one hardened block, ``birzai_rde``, which holds
six copies of the tile ``rde_tile`` and the spine logic between them. Each
tile stands at the die edge in front of the decoder core that it serves, so
a core abuts the block and its links run straight into the tile's
registers. These notes give what the chip team needs to place the block,
feed it, time its ports and test it. What is seen at the ports and registers
is in :doc:`interface`, and the constraints are derived in
:doc:`constraints`.

The tile is signed off and the block is not. The tile of
``runs/top-route-10.rst`` ends its whole sign-off run in SIGNOFF PASS, and
the top that ``make`` lays out on it (``runs/top-route-11.rst``) ends its
whole run in SIGNOFF OPEN: every check passes but sign-off's placement
check, which stays open on a fault of the tool (``signoff/pending``). Every figure below names the run in
``runs/`` that it comes from. Figures
taken on an earlier outline of the top are marked as such, and a figure that
no run has measured yet reads "to be measured on the release run".

Outline
-------

Tiles 0 to 2 stand on the north edge, west to east, and tiles 3 to 5 on the
south edge, mirrored about the x axis (MX), so that every tile's outer edge,
which carries its core links, faces the die edge. The spine between the two
rows holds the crossbar and, at its west end, the dispatcher, the reorder
buffer, the registers and the clock and reset entry.

Between each tile's outer edge and the die edge the top now keeps a band of
16 rows (4.32 um) for port buffers. Every port that switches gets one
buffer, placed in the band next to the port. The core ports still stand
straight over the tile pins that they feed, on the same layer, so the x of
every core link is that of its tile pin.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - tile
     - 149.364 x 169.560
     - routed tile (``runs/tile-route-2.rst``)
   * - tile pitch, channel
     - 159.408, 10.044
     - tile width and a 10 um channel, rounded up to 0.432 um
   * - spine
     - 170
     - set from the global route (``runs/top-route-2.rst``)
   * - port band
     - 4.32 at the north and south edges
     - 16 rows of 0.27 um
   * - die
     - 468.180 x 517.860
     - two pitches and a tile across, two tiles, the spine and two bands
       down, rounded up to whole rows
   * - tile origins
     - x at 0, 159.408 and 318.816, y at 343.980 (north, R0) and 4.320
       (south, MX)
     - from the outline above

The die was 468.180 x 509.220 um without the bands, and every run so far
(``runs/top-route-2.rst``, ``runs/top-route-3.rst``) used that outline. The
new area, 242,452 um2, stays within the die-area goal of 243,100 um2 in
``signoff/birzai_rde.limits.toml``.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - north
     - ``core0_*`` to ``core2_*`` (714 each)
     - M3 (431 a core) or M5 (283), as the tile pin below
     - over tile k's outer edge, x from 0.576 to 148.752 um past the tile
       origin
   * - south
     - ``core3_*`` to ``core5_*``
     - as north
     - as north
   * - west
     - ``row_start_*``, ``disp_*``, ``ahb_*``, ``clk_core``,
       ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``
     - M4
     - along the spine, 2 um clear of the tiles' keep-outs, with
       ``clk_core`` on the spine's centre line
   * - east
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M4
     - along the spine, as west

The specification's 350 ps budget on the core links assumes that each
decoder core abuts the block and meets these ports at the die edge, with no
channel between. The side ports keep to M4 because the grid's M6 straps cut
through side ports on M6 in an earlier layout (``runs/top-route-3.rst``).

Keep-outs
~~~~~~~~~

Inside the block every tile has a placement keep-out of half a channel
(5.022 um) on its channel sides and 2 um towards the spine, with no rows in
it. Tiles route M1 to M6 and the top routes signals on M2 to M7, with the
supply mesh on M8 and M9 over the whole die. The block's abstract
(``make handoff``) blocks every layer that the block occupies, M1 to M9,
over its whole outline, so the chip must not route across the block.
Outside the outline the block asks for no keep-out. The bands belong to the
block.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Tiles have M1 and M2
rails, M5 straps every 2.7 um and M6 straps every 5.4 um, which are the
tile's supply pins. The top gives the spine M1 and M2 rails, M5 straps every
2.16 um and M6 straps every 4.32 um, and joins the tiles' M6 pins through M7
straps. Over the whole die it lays M8 straps 0.96 um wide in pairs (one per
rail, 0.56 um apart) on a 6.04 um pitch, fitted so that each port band holds
one pair, and M9 straps 1.6 um wide every 10 um, the two rails alternating
5 um apart. The block's supply pins are its M9 straps.

Bump model
~~~~~~~~~~

The static IR figures assume the supply arrives at package bumps, each
modelled at its real size as a set of ideal sources on the rail's M9
straps. ``flow/top/pdn.tcl`` writes the feed points, and sign-off reads the
committed copy in ``signoff/birzai_rde.power.toml``.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bump
     - 16 um across, one rail each
   * - grid
     - 50 um per rail. ``VDD`` bumps at (25 + 50i, 25 + 50j) um, ``VSS``
       bumps at (50 + 50i, 50 + 50j) um from the die's lower left corner,
       every bump that fits inside the die
   * - feed points
     - every 4 um along each M9 strap of the rail under the bump, 10 points
       a bump
   * - bumps
     - 90 per rail, 900 feed points per rail in the committed copy
       (468.180 x 517.860 um die)
   * - M8 and M9 resistance
     - the platform's extraction rules, set in ``flow/top/pdn.tcl`` because
       the platform leaves both layers at zero

``make power-sources`` writes the committed copy, and CI compares it with
the grid that the flow builds. The M8 and M9 resistance is our own setting
and the SRAM power is the specification's estimate, so the top's IR figure
is an estimate.

IR drop
~~~~~~~

The specification allows 2% of static IR drop per rail from the package
bumps to any cell. The drops of the two levels add, so we share it out as
0.3% inside a tile and 1.7% at the top. The block uses the whole 2%, and no
part of it is left to the chip. The sources are ideal, so the chip must
deliver the nominal voltage at every bump, and any drop in the package and
the chip's network ahead of the bumps is outside this budget.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
   * - tile (own grid, its M6 pins held at the supply)
     - 0.3%
     - 0.233% (1.63 mV), sign-off ``ir`` on the kept tile of
       ``runs/top-route-10.rst``
   * - top (bumps to the tiles' M6 pins and the spine's cells)
     - 1.7%
     - 1.12% VDD (7.86 mV), 1.31% VSS (9.17 mV), sign-off ``ir`` on the
       kept top of ``runs/top-route-11.rst``
   * - chip, package to bumps
     - outside the 2%
     - the chip's own budget

With the workload run's activity at the product's 120 columns the tile
draws 46.55 mW and the block 307.0 mW, each tile counted with its own run's
figure (sign-off ``power``, ``runs/top-route-10.rst`` and
``runs/top-route-11.rst``). The SRAMs' share,
29.1 mW a tile, is the specification's estimate.

Port timing
-----------

Every port budget counts from the block's clock reference R (see
`Clocks`_). Sign-off counts the budgets from the mean clock arrival at the
spine's registers, which the clock tree holds within 15 ps of R, and the
project's flat check from the mean over every register, which the tiles'
flops hold within a few picoseconds of R. The block meets the budgets
against the driver and load below. The budgets are the
specification's, and :doc:`constraints` derives the tiles' shares from them.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output delay
     - left to the block
     - least delay
   * - core links
     - ``core{k}_*``
     - ``clk_core``
     - 350 ps
     - 494 ps
     - 0
   * - row starts
     - ``row_start_*``
     - ``clk_core``
     - 430 ps
     - 414 ps
     - 0
   * - display tokens
     - ``disp_*``
     - ``clk_core``
     - 475 ps
     - 369 ps
     - 0
   * - registers
     - ``ahb_*``
     - ``clk_fabric``
     - 1.1 ns
     - 1,325 ps
     - 0
   * - resets
     - ``rst_core_n``, ``rst_fabric_n``
     - their own
     - asynchronous, at most one cycle of their clock from the pin to the
       first synchronizer stage
     - not applicable
     - no hold check
   * - test
     - ``scan_*``, ``test_mode``
     - the chain's
     - 4 ns in mode ``shift``, not timed in mode ``func``
     - 5.9 ns in ``shift``
     - 0

The block's share is the period less the budget and the setup uncertainty
(25 ps on ``clk_core``, 75 ps on ``clk_fabric`` and in ``shift``). An input
budget is the time the outside takes from its clock edge to the pin, and an
output budget the time it needs from the pin to its capturing register,
setup included. A least delay of 0 means that the outside changes an input
no earlier than the block's mean clock arrival, and needs an output held
until then.

The block assumes that a ``BUFx4_ASAP7_75t_L`` drives every input and that
every output drives 10 fF, and sign-off holds every pin to a slew of
320 ps. With the port buffers in, an input presents one buffer's input pin
to the chip and an output is driven by one buffer. The buffer cell and the
load that it presents are to be measured on the release run.

Slack left at each interface, from the project's flat check (``make
timing-checks``: the tiles' netlists and parasitics in the top, mode
``func`` unless named) on the kept layouts of ``runs/top-route-11.rst``.
Sign-off, which times the tiles by their views, read every interface met in
the same layouts: setup +5.0 ps at SS at the core inputs, +15.7 ps on the
crossbar links into tiles, hold +7.7 ps at FF at the spine's registers
(``make interface-slack``).

.. list-table::
   :header-rows: 1

   * - interface
     - setup at SS
     - hold at FF
   * - core link inputs (``core{k}_*`` into the tiles)
     - +10.2 ps
     - +53.0 ps
   * - core link outputs
     - +24.3 ps
     - +49.7 ps
   * - row starts, display tokens, registers and the other west-edge
       inputs
     - +9.0 ps
     - +10.6 ps
   * - the same, outputs
     - +20.8 ps
     - +22.0 ps
   * - resets and test, mode ``shift``
     - +4,738.2 ps
     - +8.6 ps
   * - inside the block: crossbar links into tiles, grants and tokens
       into tiles, the spine's registers
     - +1.5 ps, +11.4 ps, +4.2 ps
     - +45.5 ps, +91.7 ps, +7.8 ps

Clocks
------

``clk_core`` enters on the west edge at the spine's centre line and splits
at the port into three branches. One feeds the six tile clock pins, which
sit in the middle of each tile's inner edge and are balanced within 20 ps.
One feeds the spine's clock gates and one the spine's registers that no gate
drives, and the second is delayed at its root until the two groups meet. Both
are then delayed together, by a chain of buffers that each drive a stretch
of clock wire, to R's centre between SS and FF. ``clk_fabric`` enters on
the west edge and clocks only the AHB slave and its half of the register
crossing.

The core links are registered in the tiles at the die edge and are not
retimed, so each core must clock its link registers at the block's clock
reference R: the mean clock arrival at the tiles' core-port registers,
counted from the ``clk_core`` pin midway between early and late arrival,
with the 5% derates (:doc:`constraints`, Core links). The cores' link
registers must lie within 15 ps of R at SS and at FF. An offset from R comes
straight out of the 350 ps budget for setup and out of the least delay of 0
for hold. Row starts and display tokens are registered at the west end of
the spine and carry the same condition.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - R, the core links' clock reference
     - 584.0 ps
     - 356.8 ps
   * - tolerance on R for the cores' link registers
     - 15 ps
     - 15 ps
   * - every register of the block, mean less R
     - +0.8 ps
     - -0.2 ps
   * - the spine's registers, mean less R
     - +7.0 ps
     - +10.0 ps
   * - latest flop or SRAM clock pin (insertion delay)
     - 644.0 ps
     - 406.4 ps
   * - skew across the block, in a tile
     - 83.5 ps, 55.1 ps
     - 69.4 ps, 40.3 ps

The figures come from ``make clock-skew`` on the final databases of the
kept layouts of ``runs/top-route-11.rst``, which reads the arrivals of the
flat timing sessions.

The specification limits insertion delay to 650 ps and skew to 120 ps
across the block and 60 ps in a tile.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous, active low, and each
is synchronized on both edges in its own domain. The logic behind them
resets synchronously, so both clocks must run while a reset is low.

- At power-up both resets are asserted with the clocks running. They may be
  released in either order. The testbench releases ``rst_fabric_n`` first.
- ``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles, and
  ``rst_fabric_n`` for at least 3 ``clk_fabric`` cycles. The core side is in
  reset from the 4th edge at which the pin is sampled low until the 4th at
  which it is sampled high, and the fabric side from the 3rd to the 3rd on
  ``clk_fabric``.
- A core reset alone empties the engine. Every row handed out and every row
  start not yet handed out is lost, ``CTRL`` and ``WIDTH`` return to their
  defaults, and numbering restarts at row 0. The cores must drop their rows
  and the slice parser must send its row starts again. Software sees
  ``STATUS.CORE_WAS_RESET`` and writes ``WIDTH`` and ``CTRL`` again.
- A fabric reset alone resets the AHB slave only, and the engine runs on
  with its configuration.
- When the fabric side leaves reset, ``STATUS.CORE_WAS_RESET`` is set only
  if the core side is still in reset, so a core reset that falls within a
  fabric reset is not reported. After power-up, or whenever the two resets
  may have overlapped, software writes ``WIDTH`` and ``CTRL`` without
  waiting for the bit.
- Inside the block each reset reaches the first stage of its synchronizer
  within one cycle of its clock, a maximum delay with no hold check, so the
  chip may change it at any point of the cycle.

:doc:`interface` gives each domain's reset exactly, with the first cycle in
which each port takes a transfer again.

Test
----

The scan ports stand on the east edge. All 100 chains have their own
``scan_in`` and ``scan_out`` bit and keep to one clock. ``test_mode``
bypasses both reset synchronizers, whose flops, with the reset distribution
and landing registers, stay out of the chains (13 flops in the top, 2 in
each tile).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - part
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 1
     - ``clk_core``
     - top
     - 642
     - true
   * - 2
     - ``clk_core``
     - top
     - 643
     - inverted
   * - 3
     - ``clk_fabric``
     - top
     - 55
     - inverted
   * - ``4 + 16k + i``, i = 0, 4, 8, 12
     - ``clk_core``
     - tile k
     - 866
     - true
   * - ``4 + 16k + i``, other i
     - ``clk_core``
     - tile k
     - 867
     - inverted

Each flop drives the next from its inverting output, so a chain of odd
length inverts. The table is the scan stages' count (1,982 flops in the top
and 13,868 in each tile, 85,190 in all), and ``make scan-shift`` shifted
every one of the 100 chains with these lengths and polarities on the final
database of the top of ``runs/top-route-11.rst``, and the tile's 16 on that
of the tile of ``runs/top-route-10.rst``. The chains are stitched by location
after the first placement, so the order of flops in a chain changes with
the layout, and the lengths hold as long as the flop count does.

Mode ``shift`` runs both clocks at 10 ns with ``scan_en`` and ``test_mode``
held at 1 (``constraints/*.shift.sdc``). Every port has 4 ns of input and
output delay against either clock, with a least delay of 0. Paths between
the two clocks are bounded by one shift cycle and get no hold check, so the
tester need not keep the clocks in phase. The tiles keep their functional
least delays in this mode.

In mode ``func`` ``scan_en`` and ``test_mode`` must be held at 0, tied or
driven by a register that stays still. The functional constraints hold both
by case analysis, so a change of either in mission mode is not timed. The
scan inputs are not timed in ``func`` and may sit at any steady level, and
the scan outputs carry nothing that a receiver may use. Leaving mode
``shift`` leaves the block in an unknown state, so both resets must follow.
No capture mode is constrained, so capture cycles with ``test_mode`` high
and ``scan_en`` low are timed by neither mode.

Cells
-----

The block uses only the restricted cell list, which
``scripts/cells/cell_list.py`` builds from the installed ASAP7 kit at build
time (``make cells``, into ``build/cells/``). The script only removes cells,
so the kit's decks still apply.

.. list-table::
   :header-rows: 1

   * - removed
     - cells
   * - the SRAM flavour, which the block does not use
     - 212
   * - logic cells below unit drive (the ``xp`` sizes)
     - 171
   * - the hold buffers
     - 12
   * - combinational cells with four or more series transistors in a stack,
       read from the kit's cell netlists
     - 45
   * - SLVT flops, latches and clock cells
     - 43

Of the kit's 848 cells 462 are removed (a cell may meet several reasons) and
386 remain, 36 of them fill, decap, tap and tie cells. ``build/cells/``
holds the allowed list, the list that the tools must not use, and a table
with the reason for each cell. ``scripts/cells/audit.py`` counts off-list
instances and the SLVT share of combinational cells at each level. The
final netlists of the kept tile of ``runs/top-route-10.rst`` and the kept
top of ``runs/top-route-11.rst`` have no off-list cell, and SLVT stands at
13.5% of the tile's combinational cells, 6.9% of the top's and 12.3% of the
block's, against 25% (``make audit`` on them).

SRAM models
-----------

Each tile holds the platform's example SRAMs. They have no layout in the
kit and stay black boxes in the GDS.

.. list-table::
   :header-rows: 1

   * - macro
     - per tile
     - size (um)
     - views
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - abstract, Liberty at typical only (0.7 V, 25 C), behavioural model
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - as above

Every figure that rests on these views is an estimate. Timing through an
SRAM uses the typical view with a 10% derate both ways at every corner. SRAM
power is the specification's estimate, 1.8 mW per 256x128 and 1.1 mW per
256x64, and enters the power and IR figures. The platform's behavioural
models OR each write into the old word and start unknown, so the testbench
uses its own models (``tb/models``). A production memory needs its own
views and a new timing and IR run.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``:
the GDS, the abstract, Liberty at SS, TT and FF, the netlist, the SPEF and
the constraints of both modes. The Liberty views are written from the
functional constraints without their driving cell, one corner a session (see
`Tile timing views`_). ``make handoff`` takes both levels through
every stage from the committed files and the installed tools, and
``tools/README.rst`` lists the tools that run each step.

Tile timing views
~~~~~~~~~~~~~~~~~

The top reads each tile by its Liberty view at SS, TT and FF
(``flow/tile/views.tcl``). Every data input holds setup and hold tables
against ``clk_core`` over the clock pin's slew and its own, and every output
holds clock-to-output tables over the clock pin's slew and its load. The
clock pin holds the earliest and latest insertion delay to the tile's
registers.

- The setup and hold tables include the tile's 5% derates.
- The clock-to-output arcs are written without derate. The top's constraints
  derate every cell by 5%, the tile instances included, which restores them.
- The insertion delays are written without derate, and no timer adds one.
  They serve the top's clock tree builder.

``make view-readback``, one of the own checks, times each of the SS and FF
views against the tile's routed netlist and SPEF at the same corner. Both
sessions read the tile's functional constraints without the driving cell,
with propagated clocks, no uncertainty and every port delay at 0, and the
view is timed inside a wrapper with the tile's own ports. The figures are
compared port by port, and one line is printed for each port group of the
constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - how it is read on both sides
   * - setup requirement of an input, rise and fall
     - the period less the input's setup slack
   * - hold requirement of an input
     - the input's hold slack, negated
   * - clock to output, late and early
     - the period less the output's setup slack, and its hold slack
   * - earliest and latest insertion delay
     - the rising arrival at the registers and the view's clock tree paths,
       both with the derates set to 1

Every data input gets a slew of 20 ps, ``clk_core`` 25 ps and every output
the constraints' 10 fF. On the final top of ``runs/top-route-11.rst``,
``make top-pin-slew`` reads at SS 7.6 to 46.7 ps at the tiles' 2,334
core-link inputs: 2,107 of them lie between 20 and 30 ps, 176 below 20 ps
and 51 above 30 ps, the highest at ``core_rd_addr[19]``. The tile clock
pins read 25.2 to 26.9 ps.

The tolerance is 10 ps either way. It must stay well below the smallest
fault that we want to see, and above the model's own error.

- A view without the tile's derates is off by 5% of the paths inside the
  tile. At the core inputs that is about 30 ps (a data path of about 350 ps
  and a clock path of about 270 ps at SS).
- A view of the other corner is off by far more. The setup requirement of
  ``core_rd_addr[0]`` is 126 ps at SS and 62 ps at FF.
- On the routed tile the view agrees with the netlist within 0.33 ps on
  all 4,824 input figures (setup and hold, rising and falling) at SS and
  within 0.19 ps at FF, and within 0.8 ps on every output figure. That is
  the model's own error, the tables' interpolation included.

The check fails on a port that is timed on one side only, and on a session
that stops or a table that it can't read.

.. list-table::
   :header-rows: 1

   * - view
     - worst input (view less netlist)
     - worst output, late and early
     - insertion, earliest and latest
     - result
   * - SS, ``flow/tile/views.tcl``
     - +0.33 ps setup (``core_wr_data[207]``), -0.30 ps hold
       (``core_wr_data[212]``)
     - +0.72 ps, -0.78 ps
     - -0.13 ps, +0.00 ps
     - pass
   * - FF, ``flow/tile/views.tcl``
     - +0.19 ps setup (``tile_id[0]``), -0.15 ps hold
       (``tok_start_token[15]``)
     - +0.42 ps, -0.37 ps
     - +0.01 ps, -0.02 ps
     - pass
   * - SS, tied inputs timed as switching together
     - +8.47 ps setup (``core_rd_addr[19]``), +11.77 ps hold
       (``core_rd_addr[26]``)
     - +0.72 ps, -0.78 ps
     - -0.13 ps, +0.00 ps
     - fail, at the core inputs
   * - FF, tied inputs timed as switching together
     - +6.91 ps setup (``tile_id[1]``), +8.89 ps hold
       (``core_rd_addr[26]``)
     - +0.42 ps, -0.37 ps
     - +0.01 ps, -0.02 ps
     - pass
   * - SS, written without the derate lines
     - -34.80 ps setup (``pwr_grant``), -28.76 ps hold
       (``core_wr_data[233]``), -33.40 ps setup at the core inputs
       (``core_rd_valid``)
     - +0.86 ps, -0.65 ps
     - -0.05 ps, -0.03 ps
     - fail, at every input group

Two other faults do not arise with the router's timing model. A view
written with the driving cell kept came out the same as one without it,
apart from the header line. With both corners loaded the router writes a
view only for a named corner, and the FF view so written passed the check,
within 2 ps of the view from a session of its own.

At the core inputs the views therefore read the tile as its netlist does.
At ``core3_rd_addr[13]`` sign-off reads +2.5 ps and the own flat check
-36.2 ps at SS, and of the 38.7 ps between them 36.5 ps lie in the
reference of the port delay.

- Flat, the register nearest the mean arrival is chosen among all 85,127
  flops, 83,220 of them in the tiles. Their mean, midway between early and
  late arrival, is 523.5 ps against 493.1 ps for the top's 1,907 registers,
  and the reference's late arrival lies 31.6 ps after that of sign-off's
  reference register in the same session.
- The flat session's own extraction and timing of the top's clock put
  sign-off's reference register 5.0 ps later than sign-off does.
- The top's data path to the tile pin reads 0.7 ps slower, and the tile's
  clock pin and the view against the netlist 1.6 ps.

Tied inputs
^^^^^^^^^^^

By default the router times the inputs of one gate that carry one signal
as switching together, while sign-off and OpenSTA time them one by one. The
views are therefore written with the router set to time them one by one
(``TILE_VIEWS_TCL``, see ``tools/README.rst``). Written the other way, the
views of the tile of ``deecc5d`` were harsher than its netlist by 1 ps or
more in 34 input figures at 19 ports at SS, and in 27 at 16 ports at FF,
and the SS view failed the check (rows above).

The worst case was the rising hold of ``core_rd_addr[26]`` at SS. Its early
path runs through an AO332 (``_65850_``) whose A1, B1 and C1 all hang on
one net. Timed as switching together, its C1 to Y arc took 8.74 ps and left
a 6.19 ps slew. Timed one by one it took 19.32 ps and left 11.59 ps, which
also slows the next gate by 1.09 ps. The rest of the hold figure was the
same in the router's session and in OpenSTA's.

.. list-table:: Rising hold of ``core_rd_addr[26]`` at SS (ps), data slew
   20 ps and clock slew 25 ps
   :header-rows: 1

   * - part
     - netlist, OpenSTA
     - router, tied inputs together
     - router, one by one
   * - clock arrival at ``u_core_port.prd_valid``, late
     - 342.79
     - 342.81
     - 342.81
   * - library hold time
     - 2.10
     - 2.08
     - 2.08
   * - wire to ``_65850_/C1``
     - 8.16
     - 8.16
     - 8.16
   * - ``_65850_`` C1 to Y
     - 19.31
     - 8.74
     - 19.32
   * - data arrival, early
     - 188.92
     - 177.19
     - 188.95
   * - hold requirement
     - 151.77
     - 163.54
     - 151.79

Both sessions read the same SPEF and the same derates, and the port and
clock pin took the same slews. The view's own table gives 163.54 ps at
these slews, as the router's session does, so interpolation adds nothing.

Against the views written before, only setup and hold tables and the clock
pin's minimum period moved. Every one of them moved down, and no value rose
by more than 0.01 ps. The top was laid out against the earlier views, so
its readings at these pins can only improve.

.. list-table:: Tables that moved (largest change at a data slew of 20 ps
   and a clock slew of 25 ps)
   :header-rows: 1

   * - view
     - setup and hold tables moved
     - ports
     - hold
     - setup
     - minimum period
   * - SS
     - 336 of 4,824
     - 152
     - -11.76 ps (``core_rd_addr[26]``)
     - -8.37 ps (``core_rd_addr[19]``)
     - -6.83 ps
   * - TT
     - 325 of 4,824
     - 153
     - -9.90 ps (``core_rd_addr[26]``)
     - -6.59 ps (``tile_id[1]``)
     - -3.57 ps
   * - FF
     - 297 of 4,824
     - 154
     - -8.91 ps (``core_rd_addr[26]``)
     - -6.97 ps (``tile_id[1]``)
     - -5.61 ps

All 27 bits of ``core_rd_addr`` moved, and most other moves are small
(``tok_start_token``, ``core_done_token``). ``scripts/views/compare_views.py``
compares two views table by table.
