Birzai-RDE constraints
======================

Both levels are timed on ``clk_core`` at 869 ps. The top adds ``clk_fabric``
at 2.5 ns for the AHB slave, asynchronous to the core clock. Each level has
one constraint file per mode, ``func`` and ``shift``, in ps and fF as the
ASAP7 libraries are. The same files are read by synthesis, by every layout
stage and by sign-off.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - uncertainty (setup, hold)
     - ``scan_en``, ``test_mode``
   * - ``func``
     - ``clk_core``
     - 869 ps
     - 25 ps, 10 ps
     - held 0
   * - ``func``
     - ``clk_fabric`` (top only)
     - 2500 ps
     - 75 ps, 10 ps
     - held 0
   * - ``shift``
     - both
     - 10000 ps
     - 75 ps, 10 ps
     - held 1

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF. Cell and net delays get 5% early and late. The SRAM views are
typical only, so their cells get 10%. The tile's own views cover the slow,
typical and fast corners. Their setup and hold tables hold the tile's
derates and their clock-to-output arcs none, and the top's 5% on every cell
reaches the tile instances too, which completes those arcs.

Port delays count from the mean clock arrival at the registers, through
the sign-off command's SDC procedures. Before the clock tree (``::clock_tree_built`` unset or 0)
they count from the clock edge. The flow sets ``::clock_tree_built`` to 1
and reads the constraints again once the tree is built, and the clocks are
then propagated.

Top-level ports
---------------

These are the specification's budgets, with a least delay of 0 on every
port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``core{k}_*``
     - ``clk_core``
     - 350 ps
   * - ``row_start_*``
     - ``clk_core``
     - 430 ps
   * - ``disp_*``
     - ``clk_core``
     - 475 ps
   * - ``ahb_*``
     - ``clk_fabric``
     - 1100 ps
   * - ``scan_in``, ``scan_out``
     - the clock of the chain
     - 100 ps in ``func`` (not timed, see Exceptions), 4000 ps in ``shift``
   * - every other port
     - its own clock
     - 4000 ps in ``shift``

A scan chain belongs to one clock. Chain 3 holds the top's fabric
registers and every other chain core registers, so each scan port counts
from the clock of its own chain, and no path through a scan port crosses
between the clocks.

Tile budgets
------------

Core links
~~~~~~~~~~

The core links are not retimed, so a core's link flops and the tile's
core-port registers must take the same clock edge. We define one clock
reference for them, R: the mean clock arrival at the tiles' core-port
registers (``u_tile*/u_core_port.*``), counted from the ``clk_core`` pin
midway between early and late arrival, with the 5% derates, as sign-off
counts clock latency. The cores' designers build their link flops to R
within 15 ps at SS and at FF, and :doc:`integration` gives its figures.

Every level counts its port budgets from a mean clock arrival (the sign-off
command's ``at_mean_arrival``), so each level's own mean must stand at R.

- The flat check counts from the mean over every register of the die. The
  tiles' 83,000 flops hold it within a few picoseconds of R.
- The tile counts from the mean over its own flops. The core-port
  registers are a fifth of them, and the tile's tree holds all its flops
  within 34 ps, so the two means lie within a picosecond of each other.
- The top's sign-off counts from the mean over the top's 1,907 registers.
  The clock tree stage delays their branch until their mean stands at R's
  centre, the mean of its offsets from R at SS (late) and at FF (early),
  plus ``TOP_REGISTER_OFFSET``, and the route stage sets it again on the
  global routes. The own clock check (``make clock-skew``) checks that their
  mean lies within 15 ps of R at SS and at FF.

The mean is taken when the constraints are read, so every session of the
flow that judges the ports on extracted wires reads the constraints again
after the SPEF, as sign-off reads them; read before it, the top's setup ECO
took a register 10 ps away from sign-off's as its reference. Since the top's
sign-off counts from the top registers' mean and the flat check from R, a
path from a core-clock input to a top register reads worse in the flat
check by the registers' offset from R. The top's shift ECO therefore pads
those paths for hold with the inputs' least delay 15 ps early, the
tolerance above (``TOP_PORT_HOLD_TOLERANCE``); on the top of
``runs/top-route-11.rst``, whose registers stood +10.0 ps from R at FF, the
flat check read the reset input at -3.3 ps before that and the west inputs
at +8.6 ps after it.

The tolerance of 15 ps is about half the spread of the tiles' own
core-port registers at SS (36 ps on the routed tile), so a core's link
flops are held as close to R as the tile's registers are. A core whose link
flops sit off R moves each link's setup or hold slack by as much, in the
core's favour or against it.

The top's path to its registers must follow R from SS to FF, and R's path
(the top's tile branch and the tile's tree) is about 20% wire. Cells fall to
about 0.55 of their SS delay at FF and wires to about 0.85. The registers'
branch was first delayed by buffers side by side, which made it 89% cell
delay, and the registers then came 23.6 ps further ahead of R at FF than at
SS on the routed top of ``b384168`` (+5.8 ps at SS, -17.8 ps at FF).
The delay is now a chain of ``BUFx12f`` stages, each driving a stretch of
clock wire back and forth beside the root (``TOP_CHAIN_SPAN``, 60 um
nominal), so that about a third of the chain's delay at SS is wire. Its
length is set by bisection on the stretch, which is continuous, in place of
steps of one buffer (15 to 25 ps), and each step is measured on the
legalized placement. In trials of the tree and route stages on the placed
top of ``29257f0`` the chain put the registers +3.5 ps from R at SS and
-3.3 ps at FF on the global routes with a 40 um stretch, and -2.8 and
+2.9 ps with an 80 um one. On the kept routed top of
``runs/top-route-7.rst`` they stood +14.5 ps at SS and +8.3 ps at FF, the SS
figure 22 ps later than on the global routes. Since the top's sign-off counts
its port budgets from the top's own mean, the registers' place also moves
the core inputs' setup and hold at SS and FF by as much.

Each core input runs from the top's port through a port buffer in the band
between the die edge and the tile, and on to the tile pin over a few
microns of wire. Two costs lie between the top's 350 ps and the tile pin.

- The port buffer and its short wires take about 18 ps at SS with the
  derate.
- Sign-off times the top flat, so the 5% derates act on the whole clock
  path on both sides of the tile's edge, where the tile alone saw only its
  own part. With no buffer in the path, the routed top missed setup by
  6.5 ps at ``core0_done_valid`` while the tile alone had 17 ps there
  (``runs/top-route-3.rst``).

The tile therefore keeps 385 ps as its core input delay, 35 ps more than
the top's budget. With the hold padding moved into the tile, the flat
check of the routed top of ``5baf507`` missed setup by 4.9 ps at
``core4_rd_addr[16]``, where the tile alone had 5.3 ps: the two costs came
to 45 ps there, not 35. A tile built for 400 ps (``a07dd11``) left the
top's global route with 114 overflow regions in the spine's mux bands and
-56.8 ps of setup, where the route stage stops, so the tile stays at 385 ps
(``runs/top-route-7.rst``). On the tile of ``runs/top-route-10.rst`` the
costs came to 66 ps (the flat check read ``core4_start_ready`` at -15.4 ps
where the tile alone had +15.4 ps), so the tile's setup ECO repairs the core
input paths once more against 420 ps, with the synthesis and placement
still at 385 ps; the flat check then read the core inputs at +1.1 ps.
The port buffers themselves stay as placed, so no repair sizes them; the
top's setup ECO gives each core port buffer whose output has less than
5 ps of setup slack at SS a larger LVT buffer on free sites beside it
(``TOP_PORT_BUFFER_MARGIN``). On the top of ``runs/top-route-11.rst`` it
sized 21 of them, and a ``BUFx4f`` in place of a ``BUFx2`` took
``core5_rd_addr[19]`` from -6.9 ps to +8.3 ps in the stage's reading. The
core outputs keep 350 ps, because they had 65 ps of
slack at the top's ports with no buffer. The read check and the done
token's register were changed under the RTL freeze so that the tile keeps
that delay with margin (:doc:`plan`, Core link inputs).

The inner edge has three kinds of link, and each gets its share of the
top's cycle.

Crossbar links
~~~~~~~~~~~~~~

A request or a response runs from a register in tile p, out of its pin,
through the spine's arbiter and 6:1 mux, into tile b and its register, in
one cycle. We split that cycle as follows.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - period less setup uncertainty
     - 844
   * - skew between inner-edge registers of different tiles
     - 50
   * - launching tile: clock to output of a scan flop at SS (about 70), an
       output buffer for the pin and the spine wire (about 45), wire in the
       port band
     - 140
   * - capturing tile: input buffer, wire in the port band, one gate of
       landing logic, setup (about 40)
     - 140
   * - spine: arbiter, mux and up to about 450 um of repeated wire
     - 514

Each tile side therefore sees an input and output delay of
844 - 140 = 704 ps. The spine's 514 ps is close to the plan's estimate of
this path, which is why the port registers stand in a band along the inner
edge and why a response may take a landing register in tile p.

Crossbar grants
~~~~~~~~~~~~~~~

The arbiters stand in the middle of the spine and register their grants. A
tile announces what its link output register will hold next
(``pwr_next_*``, ``bret_next_*``, crossbar links like the rest), and
``pwr_grant`` and ``bret_grant`` come back from the arbiters' registers
through an OR of the six banks' grant bits for that port.

- An arbiter register's clock to output takes about 70 ps.
- The wire to the farthest tile's inner edge is at most about 225 um, 118 ps
  with the derate.
- The skew between the spine's registers and the tile's is 50 ps.

- The OR of the six banks' grant bits takes four gates, about 95 ps at SS.

That makes 333 ps, and we set 340 ps. The tile keeps 504 ps for the grant's
fan-out to the enables of its link output registers and to the write
buffer's count. The grants' least delay is 40 ps (below), which keeps the
tile's hold buffers off the grant paths, and with them the grant's setup
time at the tile pin, short.

Tokens, control and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``tok_*``, ``ctl_*``, ``stat_*`` and the tile's ``rst_core_n`` run between a
tile register and a register at the west end of the spine, with no logic on
the top's side.

- A top register's clock to output takes about 70 ps.
- The wire to the farthest tile's inner edge is about 470 um, 247 ps with
  the derate.
- The skew between the top's registers and the tile's is 50 ps.

That makes 367 ps, and we set 380 ps each way. The tile keeps 464 ps, enough
to carry a token from the inner to the outer edge in the same cycle.

Margin for the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Port delays count from the register nearest the mean clock arrival, timed
early, while the register that launches or takes the port's data is timed
late. On a tree of about 300 ps the 5% derate costs about 40 ps on every
port path. Sign-off keeps port registers within 5% of the period or 30 ps of
the mean, so the tile's 140 ps share must hold that margin through strong
port flops and pin drivers, not through clocking the port registers early.

Other tile ports
~~~~~~~~~~~~~~~~

``tile_id`` is tied to a constant at the top, and the scan ports carry no
data in ``func``. They also come from the top with no logic on its side, so
they take the token links' 380 ps, which keeps the scan inputs and chain
ends constrained in the tile's views. At the top the scan ports are not
timed in ``func`` (see Exceptions), since a wire from the east edge to the
far tiles takes more than the cycle leaves and carries nothing while
``scan_en`` is 0. In ``shift`` every port has 4000 ps.

Least delays
~~~~~~~~~~~~

Hold across a tile's edge is split between the tile and what drives or
receives its pins, in the same way as setup. A least input delay is the time
after the mean clock arrival before which the outside never changes the pin.
A least output delay of -15 ps asks the tile to hold each output for 15 ps
after the mean, on top of the 10 ps of hold uncertainty, so for 25 ps in all.
The values rest on these figures at FF, with the 5% early derate:

- The fastest flop that can launch a link, ``SDFHx1`` (LVT), takes about
  25 ps from clock to output.
- One AND-OR gate of the spine's mux (``AO22``, ``AO32``) takes about 12 ps.
  We count no wire, since the nearest tile may sit right beside the mux.
- The top balances the six tile clock pins, and the spine's registers with
  them, within 20 ps.
- The top's tree reaches a tile clock pin up to about 35 ps after the top's
  own mean arrival, and never before it.

.. list-table::
   :header-rows: 1

   * - ports
     - least delay
     - derivation
   * - every output
     - -15 ps
     - a flop's clock to output, 25 ps, less the 10 ps of hold uncertainty
       that the output check adds
   * - crossbar inputs (``pret_*``, ``pack``, ``bwr_*``, ``brd_*``)
     - 40 ps
     - the spine's own share: its links are padded to reach a tile pin no
       earlier than this at FF (see below); from the other tile's output and
       the mux alone they would come 17 ps after the mean
   * - grants (``pwr_grant``, ``bret_grant``)
     - 40 ps
     - an arbiter register, the OR of six grant bits and the wire; the top's
       hold repair pads a grant that would come earlier at FF, as it does
       for the crossbar links
   * - tokens, control, reset, ``tile_id``, ``scan_en``, ``test_mode``,
       ``scan_in``
     - 5 ps
     - a register of the spine and a wire with no logic: 25 ps less 20 ps
   * - core link inputs (``core_*``)
     - -60 ps
     - the top's port reaches the pin through its buffer, at the top's mean
       or later, and the tile's clock pin may be 35 ps behind that mean; the
       tile also takes the 25 ps of padding that the top added behind its
       port buffers (below)

The crossbar inputs land in the bank's inner-edge registers, which have
140 ps of setup budget after the wire from the pin. With a least input delay
of 15 ps, the routed tile padded them for hold and then missed setup at SS by
8.7 ps at 41 of them (``runs/tile-route-2.rst``). The spine has room for hold
buffers and the inner edge has none, so the spine pads its links to 40 ps,
and the top's hold check at the tile pins, against the tile's fast view,
holds it to that.

At -35 ps the top padded the core inputs for hold between its port buffer
and the tile pin: 1,295 hold buffers on the routed top of ``b384168``, one
at 935 inputs and two at 180, each a ``BUFx2`` of about 13.5 ps at FF. In
the tile a core input's net feeds both its short branches (address and
data bits into registers, hold-critical at FF) and its long ones (the read
check, setup-critical at SS). ``core_rd_addr[16]`` shows it: behind the
input buffer one branch reaches four gates with 45 to 204 ps of setup slack
and 24 ps of hold slack, the other the read check's ``AO32`` with 6.8 ps of
setup slack in the tile alone. Padding at the top lies on the stem ahead of
both, so the top's two buffers cost the read check their whole delay at SS
and left it 6.1 ps short. The tile now takes that share, 25 ps (two hold
buffers less margin), as a least input delay of -60 ps, and pads only the
branches that miss hold, where setup has room. A trial at -100 ps left the
tile's tree stage 73 ps short of hold (``runs/tile-route-2.rst``).

The tile's tree stage pads these branches itself, a unit buffer a round on
the loads of each core input's buffer that miss hold where setup has room
(``flow/tile/cts.tcl``). The repair of the endpoints alone put its buffers
at the registers' D pins, on paths that other inputs share: the write
buffer's count flops took six of them, 137 ps at SS, which every
``pwr_grant`` path to them then crossed.

The core link outputs keep the tile's -15 ps, because the tile's clock pin
is never ahead of the top's mean, where the top's own least output delay of 0
counts from. The core link inputs need 75 ps more padding at FF than the
crossbar inputs, and their 350 ps of setup budget leaves room for it.
Sign-off holds the constraints to the same values (``signoff/rde_tile.toml``).

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - level and mode
     - reason
   * - ``scan_en`` and ``test_mode`` held 0, or 1
     - both levels, ``func``, or ``shift``
     - the mode itself
   * - ``set_max_delay -ignore_clock_latency`` of one cycle of its own
       clock from ``rst_core_n`` and ``rst_fabric_n``, with
       ``set_false_path -hold``
     - top, ``func``
     - the resets are asynchronous and reach only the first stage of their
       synchronizer, and within one cycle reset starts on the edge that the
       interface specification states
   * - ``set_max_delay -ignore_clock_latency`` of 869 ps between
       ``clk_core`` and ``clk_fabric``, both ways, with
       ``set_false_path -hold``
     - top, ``func``
     - register writes, acknowledges and status snapshots cross by
       handshake, and each held word settles within a core cycle, well
       before its request is synchronized
   * - ``set_false_path`` from ``scan_in`` and to ``scan_out``
     - top, ``func``
     - a scan input reaches a register only through the scan mux of a scan
       flop, which ``scan_en`` holds closed in this mode (the scan stage
       connects each scan input to a scan-in pin alone, and the floorplan
       check traces every chain from its port), and a chain end carries a
       register that no receiver reads while ``scan_en`` is 0
       (:doc:`interface`). Both are timed in ``shift``
   * - the same with 10000 ps
     - top, ``shift``
     - while shifting, scan flops load their scan inputs, so a crossing
       ends only at a synchronizer, and the tester need not keep the two
       clocks in phase

The timing views of the tile are written from the functional constraints
without their ``set_driving_cell`` line. The timing model of the router in
use came out the same with the line kept, and leaving it out keeps the views
free of it with a model that would count the driver into every arc.
