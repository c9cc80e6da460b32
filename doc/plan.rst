Birzai-RDE plan
===============

Birzai-RDE is the row-distribution engine of a six-core HEVC Main 10
decoder. It keeps the bottom border of each CTU row (four luma and two chroma
lines, 10-bit samples, and the side data of every 4x4 unit) and the row-start
entropy contexts until the core that decodes the row below has read them,
numbers CTU rows and hands them to the cores in wavefront order, and returns
the cores' completion tokens in row order for display. This document is the
specification of the design: its structure, pipeline, floorplan, clocking,
power and test plan. What is seen at the ports and registers is specified in
:doc:`interface`, and the review of this plan is in :doc:`design_review`.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - tile
     - ``rde_tile``
     - ``u_tile0`` to ``u_tile5``
     - one core port and one bank, 4 x ``fakeram_256x128``, 2 x ``fakeram_256x64``
   * - top
     - ``birzai_rde``
     - 1
     - crossbar, row dispatcher, reorder buffer, registers, reset synchronizers

The six tiles are identical hardened blocks. A tile takes no parameter
override, and its index arrives on the tie-off pins ``tile_id``. The sizing
parameter ``OUTSTANDING`` of the tile RTL is the number of reads and,
separately, of writes that one core port may have in flight. It sizes the
port's reorder table and the bank's per-port read and write queues. The
specification's range is 2 to 8.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - uncertainty (setup, hold)
   * - ``clk_core``
     - 869 ps
     - 10 ns
     - 25 ps, 10 ps (shift 75 ps, 10 ps)
   * - ``clk_fabric``
     - 2.5 ns, asynchronous
     - 10 ns
     - 75 ps, 10 ps

Mode ``shift`` holds ``scan_en`` and ``test_mode`` high. Timing is signed off
at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip
variation on cells and wires, and 10% on the SRAMs, whose Liberty view is
typical only.

Everything but the AHB slave and its half of the register crossing runs on
``clk_core``. The crossing is a request and acknowledge handshake of a held
word, with two-flop synchronizers on the request, the acknowledge and the
core-reset status.

Resets
~~~~~~

Each reset is synchronized on both edges in its own domain. The core reset
passes a two-flop synchronizer and a distribution register in the top, then
a landing register in each tile and one for the top's own logic, so every
core-domain register enters and leaves reset on the same edge, the 4th after
``rst_core_n`` changes. The landing register resets the logic and gates every
core-side ``ready`` and ``valid`` output. We gate with the synchronized reset
rather than the raw input because an asynchronous change of a handshake
output could reach a receiver that is still running inside its setup window.
The fabric reset passes a two-flop synchronizer and a landing register. The
logic uses synchronous resets, since no ASAP7 scan flop has an asynchronous
one. In test mode the synchronizers are bypassed, and their flops are not
scanned.

Requests and storage
--------------------

A border is 19 words of 256 bits per CTU column: 10 luma words (4 lines x 64
samples x 10 bits), 5 chroma words (2 lines of Cb and Cr) and 4 side-data
words (16 units of 4x4 at 64 bits). A context set is 8 words. Rows count
modulo 4080, a multiple of the 6 cores and banks and of the 16 reorder buffer
entries, so that the row above row 0 is row 4079 and a row number always maps
to the same core, bank and buffer entry. A 12-bit count modulo 4096 would
put rows 4092 and 0 on the same context slot while both are active.

Each bank has four 256x128 SRAMs (two pairs, each 256 bits wide) and two
256x64 SRAMs (one pair, 128 bits wide).

- The border of column ``c`` is kept in bank ``(c >> 1) mod 6``, slot
  ``((c >> 1) / 6) * 2 + (c & 1)``. 180 columns give 30 slots per bank.
- Sample words 0 to 14 of slot ``s`` are kept in 256x128 pair ``s & 1`` at
  row ``(s >> 1) * 15 + word``, which reaches row 224.
- Side words 15 to 18 and context words use the 256x64 pair as 128-bit rows,
  two beats per word: side rows ``(s * 4 + word - 15) * 2 + beat`` (0 to
  239) and context rows ``240 + word * 2 + beat`` (240 to 255). The pair is
  exactly full.

Cores send a border's words as 0, 15, 1, 16, 2, 17, 3, 18, 4 to 14, so that
no two side words follow each other on a link and the single-port 256x64
pair is never asked for two beats in one cycle.

Scoreboard
~~~~~~~~~~

Each bank keeps, for each of its 30 border slots, the row it holds and a
count of the words written, and for its context slot a valid bit, the row, a
count and a consumed bit. Reset and flush set every border slot to hold the
row before the next row complete, and clear the context slot. A border slot
therefore has no free state. With a free state, two rows that start slices
after a reset could take one slot in either order, and the upper row's write
would then never become eligible. The eligibility rules are in
:doc:`interface`. The scoreboard is read and updated at the grant, and the
SRAM write lands one cycle later (two for a 256x64 word's second beat), so a
read granted in a later cycle sees the new data.

Pipeline
--------

Reads and writes have their own links from the port to the bank. Only the
read data shares the 256-bit return link. Every path between tiles starts
at a register and ends at a register, and no ready crosses the die (see the
crossbar under Units).

.. list-table:: Read without contention (t is the accepting edge)
   :header-rows: 1

   * - edge
     - read
     - place
   * - t
     - check, address map and reorder tag in the accepting cycle; the
       request lands in the read request register
     - tile p
   * - t+1
     - broadcast read link, bank decoded in the spine; the request lands in
       bank b's input register for port p
     - spine, tile b inner edge
   * - t+2
     - bank read grant among the per-port queue heads and input registers
     - tile b
   * - t+3
     - SRAM select and address
     - tile b
   * - t+4
     - SRAM data into the read register (side word: first beat)
     - tile b
   * - t+5
     - bank response register (side word: second beat straight from the
       SRAM, beside the first)
     - tile b, inner edge
   * - t+6
     - return link under a registered grant; data lands in tile p's
       landing register
     - spine, tile p inner edge
   * - t+7
     - read return register loads from the landing register or the reorder
       table; ``ret_valid`` rises
     - tile p, outer edge

- A border word, sample or side, is on ``ret_data`` 7 cycles after
  acceptance, within the specification's 9. The grant reaches SRAM select
  in one cycle.
- The read credit loop, from one acceptance to the acceptance that the freed
  reorder entry allows, is 8 cycles, because ``rd_ready`` looks ahead to an
  entry that frees in the same cycle.
- A context release takes a reorder entry and a read credit from its start
  token, like a read, although nothing is returned. It waits in the bank's
  per-port read queue, which holds ``OUTSTANDING`` entries, until the context
  set is complete, and the port's later reads to that bank queue behind it.
  Without the credit a blocked release and ``OUTSTANDING`` reads would
  overflow that queue. Its entry frees when the bank has answered it and it
  reaches the head of the reorder table.
- A write lands in a two-entry link buffer, is checked and mapped into an
  announced register S, moves to the link's output register O, crosses to
  the bank under a registered grant, waits in its per-port queue and is
  granted. The bank acknowledges it at its grant with a one-cycle pulse on a
  point-to-point wire to its port. Writes are limited by their own count of
  ``OUTSTANDING`` unacknowledged writes, with a loop of about 8 cycles, and
  never wait on ``ret_ready``.

Throughput and OUTSTANDING
~~~~~~~~~~~~~~~~~~~~~~~~~~

A port that is limited by its credits moves 19 words in ``19 x L /
OUTSTANDING`` cycles, L being the read loop, so the product of cycles per
border and ``OUTSTANDING`` is about ``19 x L``. The specification's limit of
180 therefore asks for a mean loop of at most 9.5 cycles under load.

A bank returns one word per cycle, since each bank has one 256-bit return
link. Columns ``2k`` and ``2k+1`` share bank ``k mod 6``. In a steady
wavefront adjacent rows run about ``WIDTH / 6`` columns apart, which is
``WIDTH / 12`` banks, so the number of rows that read one bank at once
depends on the width. Rows that kept that spacing exactly would meet as
follows, and n of them on one bank would get a word every n cycles each, or
``19 x n`` cycles per border:

- two rows, three apart, when ``WIDTH / 12`` is 2 or 4 modulo 6 (24, 48,
  96, 120 and 168 columns), 38 cycles;
- three rows, two apart, when it is 3 modulo 6 (36, 108 and 180 columns),
  57 cycles, a product of 228 at an ``OUTSTANDING`` of 4;
- all six rows when ``WIDTH`` is a multiple of 72 (72 and 144 columns), 114
  cycles.

Two ports on one bank ask for at most ``2 x 4 / 8`` = 1 word per cycle at
an ``OUTSTANDING`` of 4, so two-way sharing costs nothing beyond the credit
bound. Three- and six-way sharing are a limit of the bank mapping, and the
engine meets 180 at those widths only while the rows do not hold their
alignment.

We therefore set ``OUTSTANDING`` to 4 and took one cycle out of the read
path to bring L to 8. At 24 columns the workload measured 40 cycles per
border read and 41 per border written at 4 (products 160 and 164), 36 at 6
(216) and 41 at 5 (205). 5 would come nearest the specification's estimate
of 43,000 cells a tile (about 43,500), and 4 gives about 40,000.

The product decodes 8K pictures, 7680 samples or 120 CTUs of 64 wide, so
the sign-off workload runs at 120 columns and its figures are the ones that
the limits hold. It runs 12 rows. Rows 1 to 5 start ``WIDTH / 6`` columns
behind the row above, and the later rows start when their cores are free.
``make bench-widths`` runs the same workload with 36 rows at the other
widths, with these results:

.. list-table:: Workload against width at an ``OUTSTANDING`` of 4
   :header-rows: 1

   * - columns
     - rows on one bank if aligned
     - cycles per border read, written
     - product
     - columns done above a starting row
     - ports on a reading port's bank (mean)
   * - 24
     - 2
     - 41, 41
     - 164
     - 2.0
     - 1.31
   * - 36
     - 3
     - 41, 41
     - 164
     - 3.8
     - 1.44
   * - 72
     - 6
     - 43, 44
     - 176
     - 9.8
     - 1.69
   * - 108
     - 3
     - 41, 41
     - 164
     - 15.9
     - 1.52
   * - 120
     - 2
     - 40, 40
     - 160
     - 18.1
     - 1.39
   * - 144
     - 6
     - 41, 42
     - 168
     - 21.8
     - 1.56
   * - 180
     - 3
     - 40, 40
     - 160
     - 28.0
     - 1.48

The sign-off run (12 rows at 120 columns) gives 40 and 40. One row alone
takes 38.0 cycles per border read at every width, which is the credit bound
``19 x 8 / 4``. The rows did not keep their alignment: a reading port shared
its bank with 0.3 to 0.7 other ports on average, and the aligned figures of
57 and 114 cycles were not reached. The widths of six-way sharing still give
the largest figures (176 at 72 columns). A wavefront that held its alignment
at the widths of three- and six-way sharing would take 57 or 114 cycles per
border, over the limit.

Units
-----

Bank (tile)
  For each source port, a read queue (header and tag) and a write queue
  (header and data), each ``OUTSTANDING`` deep, in arrival order. Because a
  port never has more requests in flight than its queue holds, the bank's
  input registers always drain in the next cycle. The bank grants one read
  and one write in a cycle when they use different SRAMs (pair 0, pair 1, or
  the 256x64 pair, which takes one beat per cycle). A read of a side or
  context word is not granted while the 256x64 pair is busy, and neither is
  a write: context sets are written as eight 256x64 words in a row, and a
  write granted behind another would put its first beat on the other's
  second beat. A response FIFO
  of four entries feeds the crossbar, and a read is granted only when the
  FIFO has room for every read in flight. Queue entries are loaded through
  clock gates, not held by enable muxes. The write data input register
  loads every cycle, because a gate there would take its enable straight
  from the inner edge (review R14).

Core port (tile)
  Registers every core link on entry and exit, checks each request and done
  token against the row that it relayed (see :doc:`interface`), maps the
  address to bank and slot, and issues reads and writes in arrival order on
  their own links. A read is checked and mapped in its accepting cycle and
  goes straight into the read request register. The reorder table at the tile's inner edge returns reads
  in request order. The port relays row-start tokens to its core and done
  tokens to the reorder buffer, sends a progress pulse when the write of a
  column's word 14 is acknowledged, and sends a context release for the row
  above when it relays a row that neither depends on it nor is a first row.

Crossbar (top)
  A read request is broadcast from its port to every bank, with the bank
  decoded in the spine, and lands in the bank's input register for that
  port, so the read link needs no arbiter. Each bank has a 256-bit write
  link and each port a 256-bit return link, each with a round-robin arbiter
  whose grant is a register. A source (a port's write output or a bank's
  response output) feeds the six links of its kind and announces the item
  that its output register will hold next. The register loads that item
  when any of the six arbiters grants it, or when it is empty. Every arbiter
  therefore takes all grants of each source (``taken``), and predicts the
  register from the announcement when the source is taken or empty and from
  the register itself otherwise, so the grant for a cycle is known at its
  start. The arbiters stand together in the middle of the spine, and each
  link's AND-OR mux in a band in front of its destination tile. A source
  takes its grant straight into its output register's load enable. Nothing
  else crosses the die without landing in a register.

Row dispatcher (top)
  Numbers rows, marks the first row after a reset or flush, and gives row
  ``r`` to core ``r mod 6`` once that core has reported its previous row done
  and the row above has completed two columns (or all of a narrower picture,
  or is done). It never hands out a row that the reorder buffer could not
  hold.

Reorder buffer (top)
  16 entries indexed by row modulo 16. Emits display tokens in row order.

Registers (top)
  The AHB-Lite slave on ``clk_fabric``. Configuration lives in the core
  domain and is reset by ``rst_core_n``.

Floorplan
---------

- Tiles 0 to 2 stand on the north edge (west to east) and tiles 3 to 5 on
  the south edge, each at its core's links. South tiles are mirrored (MX), so
  the tile height is an even number of rows.
- Inside a tile the core-link registers lie along the outer edge. The six
  SRAMs stand in three facing pairs with the bank datapath in the channel
  between each pair's pin edges. Queues, the response FIFO and the reorder
  table lie between the SRAMs and the spine-side pins. Port wires between
  the two edges pass over the SRAMs on M5 and M6.
- The spine between the two rows of tiles holds the crossbar, and at its
  west end the dispatcher, reorder buffer, registers and the clock and reset
  entry. Row starts, display tokens, AHB, clocks and resets enter on the west
  edge, test pins on the east edge.
- Tiles route M1 to M6. The top routes to M7 and carries power on M8 and M9.
- Channels between tiles are at most 12 um.

Main sizes
~~~~~~~~~~

- Tile: 7,918 um2 of cells after synthesis and 7,022 um2 of SRAM. At the
  specification's 62% after placement the outline is 149.04 x 170.10 um
  (630 rows, an even count for the mirrored copies), and the placed tile
  uses 62.5% (``runs/place-2.rst``).
- Die: three tile widths and two 10.4 um channels across (467.9 um), two
  tile heights and the spine down (480.3 um).
- Spine: 140 um. Its busiest cut, through the first channel, is crossed by
  about 5,100 nets at the first global route, and M2, M4 and M6 give about
  30 usable tracks per micron after power (``runs/top-place-1.rst``).

Clocks in the layout
--------------------

``clk_core`` enters on the west edge at the spine and runs as a trunk along
the spine's centre line to balanced taps at the six tile clock pins (middle
of each tile's inner edge) and the spine's register groups. Insertion delay
is at most 650 ps to every flop and SRAM pin, and skew at most 120 ps across
the block and 60 ps in a tile. Clock cells are LVT or RVT. Clock gates are
ICG cells behind the wrapper ``rde_clock_gate``, with ``scan_en`` on the test
enable.

Power
-----

Tiles have M1 and M2 rails and M5 and M6 straps, with supply pins on M6. The
top has the same lower grid in the spine and an M8 and M9 mesh over the die,
joined to the tiles' M6 pins through M7. Supplies are fed at package bump
sites about 50 um apart per rail. The specification's static IR-drop limit of
2% per rail is shared out as 0.3% inside a tile and 1.7% at the top, since
the drops of the two levels add.

The M8 mesh is fitted to the floorplan, not to a round pitch. Each port band
(4.32 um, south and north of the tile rows) must hold an M8 strap of each
net, because the top grid's M7 in a band is only as tall as the band and
cannot reach a strap over the tiles. A pair of 1.6 um straps needs 1 um
between them and would not fit in a band with its margins. We therefore use
0.96 um straps 0.56 um apart (2.48 um a pair, 0.5 um is the rule below 1 um
of width), centred in the south band at 0.92 um. The die is 517.86 um tall,
so the north band starts 513.54 um above the south one, and 85 pitches of
6.04 um (513.4 um) put the last pair 0.78 um inside the north band. The
metal per net, 0.96 um in 6.04 um, equals that of the 1.6 um straps on a
10 um pitch used before. The grid script stops if the last pair leaves the
band. With the old mesh (VDD at 2.0 + 10k um, VSS at 7.0 + 10k um) the last
VSS strap would have stood at 517.0 um, off the die, and the north band
reached ground only along its own rails: sign-off read 14.3% on VSS. SRAM power is the specification's estimate
(1.8 mW per 256x128 and 1.1 mW per 256x64).

Cells and test
--------------

The allowed cell list is built from the installed kit at build time by
``scripts/cells/cell_list.py``, which only removes cells: logic cells below
unit drive (the ``xp`` sizes, the hold buffers among them), combinational
cells with four or more series transistors in a stack (read from the kit's
cell netlists), and SLVT flops, latches and clock cells. LVT is the base
flavour. SLVT serves critical combinational paths only, at most 25% of
combinational instances.

Scan chains hold at most 1,200 flops and stay within one clock domain. A
tile has 16 chains and the top 4 of its own, declared in the RTL. Reset
synchronizer flops are not scanned.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The whole
sign-off run of the routed tile (``runs/tile-route-2.rst``) asked for no
change to the design's logic: its misses were met by the tile's constraints,
the bench, and a simulation-only check of the crossbar that judged the
state before reset had acted from a random start. The top has not been
routed yet (``runs/top-route-2.rst``), and its crossings between far tiles
may still call for a change. From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit, and coverage
(90% of lines and branches, the top's bench over the whole design) is part
of CI.

Changes since the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - logic
   * - the tile's simulation-only checks arm after eight cycles of reset
     - the top's gate-level runs failed from a random start, on a reset
       pulse that the top's unreset synchronizer registers gave before the
       real reset (``doc/verification.rst``)
     - none (``ifndef SYNTHESIS`` only)
   * - a FLUSH written while ``ENABLE`` is set ends with ERROR and changes
       nothing (``rtl/rde_core_control.v``)
     - the directed test ``flush_enabled`` hung the engine: a row start
       taken as the flush acted was handed out as neither first nor flushed
       (review R19)
     - top only
   * - the read check takes its row terms from registers, with one flag
       (``reads_allowed``) for an active row that is not a first row, and
       the read and write readies select between counts prepared from
       registered state, and the done token register loads whenever it
       is free (``rtl/rde_core_port.v``, ``rtl/rde_port_checker.v``,
       ``rtl/rde_token_relay.v``)
     - the own flat timing check of the routed top missed setup by 36.2 ps
       at SS, worst from ``core3_rd_addr[13]`` to
       ``u_tile3/u_core_port.read_failed``, because the whole read check
       sat between the core pins and the first register
     - tile only, and the read latency is unchanged
   * - a core port checks a row's done token only once the row's context
       release has left (``rtl/rde_core_port.v``)
     - the directed test ``release_wait``: a release that waited for a
       reorder entry was overwritten by the next row's, and the engine
       stopped
     - tile only; start tokens are offered as before
   * - the dispatcher counts each row's completed columns against
       ``min(2, WIDTH)`` of the width as it stands, with the width copied
       into the dispatcher and the owed columns registered
       (``rtl/rde_dispatcher.v``)
     - the directed test ``width_change``: a ``WIDTH`` write while a row was
       out held a dependent row back until the done token, or let it out
       before any column
     - top only

Core link inputs
~~~~~~~~~~~~~~~~

We time every core link input of the tile to its first register on the
synthesized netlist at SS, without wires, against the tile's input delay of
385 ps (``make input-depth``, or with ``DEPTH_NETLIST`` for another
netlist). The delay counts from the input delay, so it includes the port's
driver, and the slack is the margin at 385 ps. The last three rows name
registers behind the read address that the worst path of the group hides.

.. list-table:: Core link inputs to their first register, synthesized tile at SS
   :header-rows: 1

   * - input
     - worst register after the change
     - cells before, after
     - delay before, after (ps)
     - slack before, after (ps)
   * - ``core_rd_addr``
     - ``prd_bank``
     - 10, 9
     - 383.2, 377.9
     - 58.3, 74.2
   * - ``core_rd_valid``
     - reorder table ``entry_ready`` (before: ``core_rd_ready``)
     - 7, 7
     - 341.5, 278.2
     - 88.4, 150.8
   * - ``core_ret_ready``
     - ``reads_open`` (before: ``core_rd_ready``)
     - 7, 7
     - 321.2, 290.6
     - 108.6, 138.4
   * - ``core_wr_valid``
     - write buffer ``count`` (before: ``core_wr_ready``)
     - 9, 5
     - 307.5, 202.0
     - 123.2, 227.2
   * - ``core_done_valid``
     - ``core_done_ready`` (before: ``done_held``)
     - 4, 3
     - 302.5, 98.4
     - 126.6, 350.3
   * - ``core_start_ready``
     - ``reads_allowed`` (before: ``active_row_above``)
     - 4, 4
     - 276.7, 302.1
     - 152.5, 127.0
   * - ``core_done_token``
     - ``done_token``
     - 1, 1
     - 35.4, 34.9
     - 393.7, 394.1
   * - ``core_wr_header``, ``core_wr_data``
     - write buffer entries
     - 0, 0
     - 1.8, 1.8
     - 429.2, 429.2
   * - ``core_rd_addr``
     - ``read_failed``
     - 7, 5
     - 344.4, 307.9
     - 104.6, 140.2
   * - ``core_rd_addr``
     - ``prd_valid``
     - 8, 6
     - 368.5, 299.3
     - 72.7, 142.6
   * - ``core_rd_addr``
     - ``prd_req``
     - 7, 8
     - 301.6, 325.0
     - 150.0, 116.5

The change keeps the check in the accepting cycle:

- The read checker gets one registered flag in place of the active row's
  valid and first-row bits, so the row is met by one compare with the
  registered row above. Kind bit 0 alone chooses between the border and the
  context fields, because kinds 2 and 3 fail anyway, and the column is
  compared with the width in two halves at bit 4.
- The bank of a border read is summed one-hot from the 2-bit digits of the
  column pair, in place of a table on seven bits.
- For each outcome of the read valid and the return ready, the read count
  and the next ``core_rd_ready`` are prepared from registered state, and the
  same is done for the write count, the landing buffer's count and
  ``core_wr_ready``. The pins then only select.
- The done token register loads whenever it is free, so that its 64
  enables come from ``core_done_ready`` and not from ``core_done_valid``.
  The token is read only once ``done_held`` is set, so a value loaded while
  no token is offered is never used. In the first routed top with the read
  check changed, ``core3_done_valid`` was the worst core input (-22.7 ps in
  the flat check), through the enables of that register.
- The start link and the write header and data are unchanged. They keep
  130 ps or more before wires.

We synthesized five versions of this change, which differ in the form of
the bank map and of the column compare. Across them the readies gained
every time (``core_wr_valid`` 179 to 227 ps, ``core_rd_valid`` 270 to
310 ps), and the read check mostly did (``prd_valid`` 290 to 367 ps,
``read_failed`` 270 to 343 ps). The bank map did not. ``prd_bank`` came out
between 356 and 402 ps against 383 ps before, so it stays the deepest path
from the core pins, at 9 or 10 cells, and the kept version's 22 ps gain
there is within what synthesis moves between small edits.

We also tried registering the read header on entry, with a copy of the state
that its check reads, and checking it a cycle later. No logic then sits
between the core pins and a register, but the read loop grows to 9 cycles,
and the workload measured 46 cycles per border read and written, a product
of 184 over the specification's 180. That version was not kept.

.. list-table:: Bench figures of the workload at 120 columns
   :header-rows: 1

   * - figure
     - before
     - after
     - registered header (not kept)
   * - ``border_read_cycles``
     - 40
     - 40
     - 46
   * - ``border_write_cycles``
     - 40
     - 40
     - 46
   * - ``outstanding``
     - 4
     - 4
     - 4
   * - border read latency, most seen
     - 8
     - 8
     - 9
   * - runs passed
     - 12 of 12
     - 12 of 12
     - 11 of 12 (workload fails its throughput bound)

The tile and the top have not been laid out again with this RTL, so the
flat check's miss has not been measured again. Sign-off's bench and
coverage checks pass on the tile (100% of lines, 99.7% of branches) and on
the top (99.7% of lines, 99.4% of branches), with the same figures as
the bench above. Its check of the final netlist against the RTL needs the
routed tile and the tile's views, and did not run at either level.
