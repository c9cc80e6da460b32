Birzai-RDE interface
====================

Birzai-RDE keeps the bottom border of every CTU row of a picture until the
core that decodes the row below has read it. Six decoder cores each have a
core port. A core writes the border of its row (19 words of 256 bits per CTU
column) and one set of row-start entropy contexts (8 words), and reads the
border and contexts of the row above. The engine also numbers CTU rows, hands
them to the cores in wavefront order and returns the cores' completion tokens
in row order for display. Registers are reached over AHB-Lite on the fabric
clock.

Everything in this document is seen at the top-level ports of
``birzai_rde``. All core-domain ports are sampled and driven on the rising
edge of ``clk_core``. A transfer on a valid/ready link completes in a cycle
in which both ``valid`` and ``ready`` are high at the rising edge. A source
keeps ``valid`` and its payload stable until the transfer completes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk_core``
     - in
     - core clock, 869 ps (1.1507 GHz) in mode ``func``
   * - ``rst_core_n``
     - in
     - core-domain reset, active low, asynchronous to both clocks
   * - ``clk_fabric``
     - in
     - fabric clock for the AHB slave, 2.5 ns, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - in
     - fabric-domain reset, active low, asynchronous to both clocks

The two clocks may have any phase. Other periods in mode ``func`` are not
specified.

Either reset may be asserted and released at any time and in either order.
The logic behind them resets synchronously, so both clocks must run while
their resets are low. What a reset of one domain alone does is given under
`Resets`_.

Core ports
----------

Each of the six cores has its own set of links. ``k`` is 0 to 5.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core{k}_wr_valid``, ``core{k}_wr_ready``
     - in, out
     - 1, 1
     - border and context write link
   * - ``core{k}_wr_header``
     - in
     - 32
     - write header (`Headers`_)
   * - ``core{k}_wr_data``
     - in
     - 256
     - write data
   * - ``core{k}_rd_valid``, ``core{k}_rd_ready``
     - in, out
     - 1, 1
     - read request link
   * - ``core{k}_rd_addr``
     - in
     - 32
     - read request (`Headers`_)
   * - ``core{k}_ret_valid``, ``core{k}_ret_ready``
     - out, in
     - 1, 1
     - read return link
   * - ``core{k}_ret_data``
     - out
     - 256
     - read data, in request order
   * - ``core{k}_start_valid``, ``core{k}_start_ready``
     - out, in
     - 1, 1
     - row start to the core
   * - ``core{k}_start_token``
     - out
     - 64
     - core start token (`Tokens`_)
   * - ``core{k}_done_valid``, ``core{k}_done_ready``
     - in, out
     - 1, 1
     - row done from the core
   * - ``core{k}_done_token``
     - in
     - 64
     - done token (`Tokens`_)

Headers
~~~~~~~

The write header and the read request have the same fields.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - kind
     - 0 border word, 1 context word, 2 and 3 are errors on both links
   * - 13:2
     - row
     - row number, 0 to 4079: the row written, or the row whose data is read
   * - 21:14
     - column
     - CTU column, 0 to ``WIDTH`` - 1 (ignored for context words)
   * - 26:22
     - word
     - 0 to 18 for a border word, 0 to 7 for a context word
   * - 31:27
     - reserved
     - ignored

A border is 19 words per CTU column: words 0 to 9 hold the bottom four luma
lines (64 samples of 10 bits per line, 4 lines per CTU), words 10 to 14 the
bottom two chroma lines, and words 15 to 18 the side data of the 16 4x4
units (64 bits each). The engine does not interpret the data. A context set
is 8 words.

Tokens
~~~~~~

Rows are numbered 0 to 4079 and wrap from 4079 to 0. 4080 is a multiple of
6 (banks and cores) and of 16 (reorder buffer entries), so a row number
always maps to the same core, bank and buffer entry. The row above row 0 is
row 4079.

.. list-table:: Row start token (``row_start_token``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - depends
     - the row depends on the row above (wavefront dependency)
   * - 15:1
     - reserved
     - ignored
   * - 63:16
     - payload
     - passed to the core unchanged

.. list-table:: Core start token (``core{k}_start_token``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - row
     - row number given by the engine
   * - 12
     - depends
     - as given in the row start token, but 0 for a first row
   * - 13
     - first
     - the first row after a core reset or a flush
   * - 15:14
     - zero
     -
   * - 63:16
     - payload
     - from the row start token

.. list-table:: Done token (``core{k}_done_token``) and display token (``disp_token``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - row
     - the row that is done
   * - 63:12
     - payload
     - free for the core. The display token is the done token unchanged.

Row and display tokens
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``row_start_valid``, ``row_start_ready``
     - in, out
     - 1, 1
     - row starts from the slice parser
   * - ``row_start_token``
     - in
     - 64
     - row start token
   * - ``disp_valid``, ``disp_ready``
     - out, in
     - 1, 1
     - display tokens, in row order
   * - ``disp_token``
     - out
     - 64
     - display token

Registers (AHB-Lite)
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3 each
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
   * - ``ahb_hrdata``
     - out
     - 32

The slave takes a transfer in the address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. ``ahb_hsize``, ``ahb_hburst``
and ``ahb_hprot`` are ignored and every access is a 32-bit access to the word
at ``ahb_haddr[11:2]``. The slave does not read ``ahb_htrans[0]``, and takes
a sequential transfer like a non-sequential one. Nor does it read the byte
address ``ahb_haddr[1:0]`` or the write data above bit 7
(``ahb_hwdata[31:8]``), because no register has a writable field there. An
ERROR response takes two cycles, as AHB-Lite defines it: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high. In every cycle in which the slave
has no data phase it drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - core
     - [0] ``ENABLE``, reset 0. Rows are handed to cores only while set.
   * - 0x004
     - ``WIDTH``
     - RW
     - core
     - [7:0] picture width in CTU columns, reset 180. A write whose bits
       7:0 are 0 or above 180 ends with ERROR and changes nothing.
   * - 0x008
     - ``CMD``
     - WO
     - core
     - [0] ``FLUSH``, [1] ``CLEAR_ERRORS``, either or both in one write.
       Reads return 0.
   * - 0x00C
     - ``STATUS``
     - RO, [1] W1C
     - both
     - [0] ``CORE_IN_RESET``, [1] ``CORE_WAS_RESET``, [2] ``IDLE``,
       [13:8] ``PORT_ERROR`` (bit ``8 + k`` for core port k),
       [27:16] ``NEXT_ROW``
   * - 0x010
     - ``ID``
     - RO
     - fabric
     - 0x5244_4501

Other offsets read 0 and ignore writes, with an OKAY response. Bits that the
table does not name read 0 and are ignored when written.

``CTRL``, ``WIDTH`` and ``CMD`` live in the core domain. A write to one of
them crosses to the core side by a request and acknowledge handshake, and
``ahb_hreadyout`` stays low until the acknowledge returns. Reads of ``CTRL``,
``WIDTH`` and ``STATUS`` take a snapshot of the core side through the same
handshake. The fabric half of ``STATUS`` (bits 0 and 1) is read directly,
as it stands at the start of the access's last cycle.

An access that crosses has 4 or 5 wait states at the functional clocks, or 5
or 6 when its address phase is in the last cycle of another crossing access
that ends with OKAY, because a new crossing starts only once the request and
acknowledge of the one before are both low again. After an access that ends
with ERROR the figure stays 4 or 5: the ERROR's second cycle gives the
request and acknowledge time to return low. An access that ends with ERROR
has its two ERROR cycles after these wait states. An access that does not
cross has no wait states.

- While the core side is in reset, a write to ``CTRL``, ``WIDTH`` or
  ``CMD`` ends with ERROR at once and changes nothing, and a read of
  ``CTRL``, ``WIDTH`` or ``STATUS`` ends with OKAY at once, with the core
  fields 0 and ``STATUS.CORE_IN_RESET`` 1.
- An access that waits for the acknowledge when the fabric side sees the
  core side enter reset ends with ERROR, reads included. A write that had
  already reached the core side is then undone by the reset.
- The fabric side sees the reset state of the core side through a two-flop
  synchronizer, up to 3 ``clk_fabric`` cycles after the core side enters or
  leaves reset. An access that starts in that window is handled by the state
  seen before. Just after the core side has entered reset, an access to a
  core register waits for an acknowledge that never comes and ends with
  ERROR, reads included. Just after it has left reset, the access is
  handled as in reset (writes end with ERROR, reads with OKAY and core
  fields 0).
- ``CORE_WAS_RESET`` is set when the fabric side sees the core side enter
  reset, and is cleared by a write to ``STATUS`` with bit 1 set. When both
  happen in one cycle the bit is set. A clear while the core side is still
  in reset takes effect, and only the next entry into reset sets the bit
  again. ``rst_fabric_n`` clears it. At the first edge after the fabric side
  leaves reset the bit is set if the fabric side sees the core side in
  reset, and stays clear otherwise, so a core reset that falls within a
  fabric reset is not reported. A read of ``STATUS`` taken at that edge
  still returns the bit clear.
- ``IDLE`` is set when no row is handed out and not yet displayed, no row
  start waits in the engine while ``ENABLE`` is set, the reorder buffer is
  empty, and no core port or bank holds an active row, an offered start
  token, a context release, or a read or write in flight.
- ``NEXT_ROW`` is the number that the next row handed out will get. A row
  start that waits in the engine has no number yet.
- ``FLUSH`` is carried out only when ``IDLE`` is set and ``ENABLE`` is
  clear. Otherwise the write ends with ERROR and changes nothing,
  ``CLEAR_ERRORS`` in the same write included. A flush sets every border
  slot to hold row ``NEXT_ROW`` - 1 complete and every context slot free,
  and marks the next row handed out as a first row. A row start that waits
  in the engine becomes that row. The row counter is unchanged. A flush
  with ``ENABLE`` set is refused because a row start taken in the cycle
  before the flush is applied would be handed out as the flush acts, as
  neither a first row nor a flushed one.
- ``CLEAR_ERRORS`` clears every ``PORT_ERROR`` bit. A failure that its port
  checks while the write is in progress may or may not leave its bit set,
  so that order is free. A failure checked after the write has ended sets
  its bit again (see `Errors`_ for when a port checks).
- A write to ``WIDTH`` outside the procedure of rule 7 (`Rules for cores`_)
  ends with OKAY and takes effect at once. The port checks and the
  dispatcher's column count of rows already handed out then use the new
  width.

Every access ends in one of these ways, where "core side in reset" means
as the fabric side sees it:

.. list-table::
   :header-rows: 1

   * - access
     - wait states
     - response
     - effect
   * - read of ``ID``, ``CMD`` or an unused offset
     - none
     - OKAY
     - ``ID`` reads 0x5244_4501, the others 0
   * - write to ``ID``, ``STATUS`` or an unused offset
     - none
     - OKAY
     - a write to ``STATUS`` with bit 1 set clears ``CORE_WAS_RESET``
   * - read of ``CTRL``, ``WIDTH`` or ``STATUS``, core side running
     - until the acknowledge
     - OKAY
     - snapshot of the core side
   * - write to ``CTRL``, core side running
     - until the acknowledge
     - OKAY
     - ``ENABLE`` takes bit 0
   * - write to ``WIDTH`` with bits 7:0 from 1 to 180, core side running
     - until the acknowledge
     - OKAY
     - ``WIDTH`` takes bits 7:0
   * - write to ``WIDTH`` with bits 7:0 of 0 or above 180
     - until the acknowledge
     - ERROR
     - none
   * - write to ``CMD`` with ``FLUSH`` set while ``IDLE`` is clear or
       ``ENABLE`` is set
     - until the acknowledge
     - ERROR
     - none
   * - other write to ``CMD``, core side running
     - until the acknowledge
     - OKAY
     - flush, clear of the errors, or both
   * - read of ``CTRL``, ``WIDTH`` or ``STATUS``, core side in reset
     - none
     - OKAY
     - core fields 0, ``STATUS`` bits 1:0 as they stand
   * - write to ``CTRL``, ``WIDTH`` or ``CMD``, core side in reset
     - none
     - ERROR
     - none
   * - any of the above cut by a core reset while it waits
     - until the reset is seen
     - ERROR
     - none that outlasts the reset
   * - any access cut by a fabric reset
     - until the reset
     - OKAY, which says nothing of the access
     - a write to ``CTRL``, ``WIDTH`` or ``CMD`` lands whole or not at all

``ahb_hrdata`` is defined only in the last cycle of an OKAY read.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``scan_en``
     - in
     - scan shift enable, 0 in mode ``func``
   * - ``test_mode``
     - in
     - test mode, 0 in mode ``func``. It bypasses the reset synchronizers.
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - scan chains, N = 100: bits 0 to 3 are the top's own (3 holds the
       fabric registers), bits ``4 + 16k`` to ``19 + 16k`` tile k's.
       ``scan_out`` carries nothing while ``scan_en`` is 0

Two settings are specified. Mode ``func`` holds ``scan_en`` and
``test_mode`` at 0 and mode ``shift`` holds both at 1. The chains and their
lengths are listed in :doc:`integration`.

Operation
---------

Row dispatch
~~~~~~~~~~~~

The engine takes row start tokens from the slice parser in order and gives
row ``r`` to core ``r mod 6``. The first row after a core reset is row 0.
Row ``r`` is handed to its core (``core{k}_start_valid`` rises) when all of
these hold:

- ``CTRL.ENABLE`` is set.
- Core ``r mod 6`` has sent the done token of its previous row, or has had
  no row since reset.
- Fewer than 16 rows are handed out and not yet displayed. For this count
  a row is handed out from the 2nd edge before the first edge at which its
  ``core{k}_start_valid`` is high, and a display token counts from the
  edge after its transfer.
- The row does not depend on the row above, or the row above has completed
  ``min(2, WIDTH)`` columns, or has sent its done token. A column counts as
  completed when the write of its word 14 has been granted in the bank, and
  only writes of the row above count.

The comparison takes ``WIDTH`` as it stands. A column can complete after
its row's done token, so at a hand-out the columns that the port's previous
row still owes under the current width are counted off before those of the
new row.

A first row (the first after a core reset or a flush) is handed out as if it
did not depend on the row above, with ``first`` set and ``depends`` clear.

The engine holds one row start, and ``row_start_ready`` is high whenever it
holds none, whether ``ENABLE`` is set or not. It takes at most one row start
every 3 cycles. ``core{k}_start_valid`` stays high until
``core{k}_start_ready`` takes the token, and a port offers its next row only
after the done token of the last one.

When the last condition to hold is the row start's transfer,
``core{k}_start_valid`` is high at the 4th edge after it. When it is a
display token's transfer, ``core{k}_start_valid`` is high at the 5th edge
after it. When it is the transfer of the done token of the core's previous
row, it is high at the 7th edge after that transfer, later by the cycles in
which writes accepted before the done token still wait in the port's landing
buffer, or in which the previous row's context release still waits for a
reorder entry (see `Errors`_). When it is the second column of the row
above, ``core{k}_start_valid`` is high about 15 edges after the transfer of
that column's word-14 write, if the write meets no other in its bank.

A row is handed out within 40 cycles of its conditions holding at the pins,
with three of them counted as follows:

- ``ENABLE`` counts as set from the end of the write that sets it.
- The done token of the core's previous row counts from the cycle in which
  its port checks it (`Errors`_).
- A column of the row above counts from the transfer of its word-14 write,
  or from the cycle in which that write becomes eligible in its bank, if
  that is later.

A write that sets ``ENABLE`` can let a row out before the write has ended.
Once a write that clears ``ENABLE`` has ended, no ``core{k}_start_valid``
rises until ``ENABLE`` is set again. A start token already offered stays
offered until its core takes it.

Display
~~~~~~~

Each accepted done token is held in the reorder buffer until every earlier
row is displayed, and ``disp_token`` then gives it unchanged. Display tokens
leave in row order, one per cycle at most. A done token can be accepted
while writes of its row still wait in a bank, so a display token does not
mean that the row's border has landed. Only ``STATUS.IDLE`` says that every
write has been granted.

Border and context storage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The border of column ``c`` is kept in bank ``(c >> 1) mod 6``, in slot
``((c >> 1) / 6) * 2 + (c & 1)``, so each bank has 30 border slots. The
context set of row ``r`` is kept in the context slot of bank ``r mod 6``.
Every bank is reached from every core port.

Sample words 0 to 14 of a slot go to one of the bank's two 256x128 SRAM
pairs, chosen by the column's parity. Side words 15 to 18 and context words
go to the 256x64 pair, which takes a word in two beats on two cycles and
takes no other access in the second. A context set therefore occupies that
pair for 16 cycles.

Scoreboard
~~~~~~~~~~

Each border slot holds a row number and a count of words written (0 to
19). It is complete at 19. The context slot holds a valid bit, a row
number, a count of words written (0 to 8, complete at 8) and a consumed bit.
After a core reset every border slot holds row 4079 complete, and after a
flush it holds row ``NEXT_ROW`` - 1 complete. Both leave every context slot
invalid.

Requests wait in the bank until they are eligible:

.. list-table::
   :header-rows: 1

   * - request
     - eligible when
     - effect when granted
   * - border read of row ``q``
     - the slot holds row ``q`` complete
     - returns the word
   * - border write of row ``r``
     - the slot holds row ``r`` - 1 complete, or holds row ``r`` with fewer
       than 19 words
     - the slot holds row ``r``, one more word
   * - context write of row ``r``
     - the context slot is invalid or consumed, or holds row ``r`` with
       fewer than 8 words
     - the slot holds row ``r``, one more word, not consumed
   * - context read of row ``q``
     - the context slot holds row ``q`` complete and not consumed
     - returns the word, and a read of word 7 marks the set consumed
   * - context release of row ``q``
     - as a context read
     - marks the set consumed and returns nothing to the core

A row therefore never overwrites a border that the row below it has not
read, including across picture and slice boundaries. A write that is
granted is seen by every read granted in a later cycle.

The bank counts the words of a slot and does not record which words came.
A row that writes one word of a column twice completes the slot with the
missing word's old contents, and a 20th write of that row to the slot is
never granted, which holds back every later write of its port to that bank.
A ninth context word of one row waits until the set is consumed and then
starts a new set. A context read of word 7 consumes the set, so a later read
of the same set is never granted.

Within one core port, reads to one bank are granted in the order in which
they were accepted, and so are writes. A bank grants at most one read and
one write in a cycle, and only when they use different SRAMs.

Context release
~~~~~~~~~~~~~~~

When a core port hands out a row that does not depend on the row above and
is not a first row, it sends a context release for the row above to that
row's bank, so that every context set is written once and consumed once.
The port sends the release ahead of every read of the row, and a done token
that comes first does not cancel it. In the bank it waits behind the port's
earlier reads to that bank and ahead of its later ones. The release counts
as a read in flight against ``OUTSTANDING`` (see `Returns`_) from the cycle
in which ``core{k}_start_valid`` rises until the bank has granted it and the
word of every earlier read has been offered on ``core{k}_ret_data``, so while
it waits the port accepts at most ``OUTSTANDING`` - 1 reads.

The release needs a reorder entry of its own, so it leaves for its bank only
once fewer than ``OUTSTANDING`` earlier reads and releases of the port are in
flight. The port therefore never has more than ``OUTSTANDING`` reads and
releases at the banks. When the row's done token is transferred while its
release still waits for an entry, the port holds the done token until the
release has taken one (`Errors`_), so the port's next row and the row's
display token come later by that wait.

Returns
~~~~~~~

Read data returns on ``core{k}_ret_data`` in the order in which the reads
were accepted, whichever banks answer them. A core port holds at most
``OUTSTANDING`` reads in flight, each counted from its acceptance until its
word is offered on ``core{k}_ret_data``, and at most ``OUTSTANDING`` writes
that have been accepted and not granted in their bank. ``OUTSTANDING`` is 4.
While ``core{k}_ret_ready`` is low one more word can wait on
``core{k}_ret_data``, so up to ``OUTSTANDING`` + 1 reads are accepted and not
returned. ``core{k}_wr_ready`` never depends on ``core{k}_ret_ready``.

Without contention a border read returns within 9 cycles: if
``core{k}_rd_valid`` and ``core{k}_rd_ready`` are high at edge ``t``,
``core{k}_ret_valid`` is high at edge ``t + 9`` at the latest, provided
``ret_ready`` is high, no other read or write meets it at a link or bank,
and the data is eligible.

Rules for cores
---------------

The engine's ordering relies on these rules. The port checks (`Errors`_)
catch a request that names the wrong row or an impossible address, but not
a broken order or count, which can leave a request that is never granted.

1. A core sends a border's words in the order 0, 15, 1, 16, 2, 17, 3, 18,
   then 4 to 14, on both links, and a context set's words in the order 0 to
   7, on both links. Requests of other columns and context words may come
   between them.
2. A core sends the first write of a column only after the data of every
   read of the same column has been returned to it. A write that overtakes a
   read of the same slot makes the slot hold the new row, and the read then
   never becomes eligible.
3. Every row writes each of the 19 words of every column 0 to ``WIDTH`` - 1
   exactly once, and the 8 words of exactly one context set once.
4. A row that depends on the row above reads that row's context set once,
   each word once. A row that does not never reads contexts. It may read
   the border of the row above.
5. A first row reads nothing.
6. A core sends its done token after the last write of its row has been
   accepted, and only once. It sends no request of that row afterwards.
7. Software clears ``CTRL.ENABLE``, waits for ``STATUS.IDLE`` and then
   writes ``CMD.FLUSH``, for every flush. Whenever the picture width
   changes it flushes in this way and then writes ``WIDTH``.

Errors
------

Each core port checks every request and done token against the row that it
handed to its core, the active row. A row is active at its port from the
transfer of its start token until the port has checked its done token. A
read is checked in the cycle of its transfer. A write is checked when it
leaves the port's landing buffer of two entries, which can be later than
its transfer while the port's earlier writes wait for their bank. A done
token is checked once every write accepted before it has been checked and
the row's context release, if it has one, has left for its bank.
``core{k}_done_ready`` stays low until then and for at least the cycle after
each done token.

.. list-table::
   :header-rows: 1

   * - check
     - applies to
     - fails when
   * - kind
     - writes and reads
     - the kind is 2 or 3
   * - active row
     - writes, reads and done tokens
     - no row is active at the port
   * - row of a write
     - writes
     - the row is not the active row
   * - row of a read
     - reads
     - the row is not the one above the active row (4079 above 0), or the
       active row is a first row
   * - context read
     - reads of kind 1
     - the active row does not depend on the row above
   * - border word
     - writes and reads of kind 0
     - the column is ``WIDTH`` or more, or the word is above 18
   * - context word
     - writes and reads of kind 1
     - the word is above 7
   * - done token
     - done tokens
     - the row is not the active row

The checks use the value of ``WIDTH`` at the time of the check. A request
that the core sends after its done token is checked against the active row
until the done token has been checked, and fails after that.

.. list-table::
   :header-rows: 1

   * - failing item
     - outcome
   * - read
     - accepted, returns 256 bits of zeros in its place in the read order,
       and sets the port's ``PORT_ERROR`` bit
   * - write
     - accepted and dropped, its write credit freed, and sets the bit
   * - done token
     - accepted and dropped, and sets the bit. The active row stays active
       until a done token that names it.

No port stops on an error, and an error has no effect on any other port.
The bit stays set until ``CLEAR_ERRORS`` or a core reset.

Resets
------

Each reset is synchronized in its own domain on both edges. The core side
is in reset from the 4th rising edge of ``clk_core`` at which ``rst_core_n``
is sampled low until the 4th rising edge at which it is sampled high again.
``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles, so that the
fabric side sees the reset. The fabric side is in reset from the 3rd rising
edge of ``clk_fabric`` at which ``rst_fabric_n`` is sampled low until the
3rd edge at which it is sampled high. ``rst_fabric_n`` must stay low for at
least 3 ``clk_fabric`` cycles. The slave takes its first transfer at the
edge after the one at which the fabric side leaves reset.

While the core side is in reset, every core-domain ``ready`` and ``valid``
output is low: ``core{k}_wr_ready``, ``core{k}_rd_ready``,
``core{k}_ret_valid``, ``core{k}_start_valid``, ``core{k}_done_ready``,
``row_start_ready`` and ``disp_valid``. So no transfer is accepted while the
logic behind a port is in reset. In the cycles between ``rst_core_n``
falling and the core side entering reset the engine runs normally, and
transfers in those cycles complete normally. The outputs are gated by the
same synchronized reset that resets the logic, never by the raw input,
because an asynchronous change of a ``valid`` or ``ready`` output could
reach a running receiver inside its setup window.

When the core side leaves reset at the 4th edge, ``row_start_ready`` rises
at once, so a row start can transfer at the 5th edge at which
``rst_core_n`` is sampled high. ``core{k}_wr_ready``, ``core{k}_rd_ready``
and ``core{k}_done_ready`` rise one cycle later, so a core's first request
can transfer at the 6th edge. A register access can start as soon as the
fabric side sees the core side out of reset (see `Registers (AHB-Lite)`_).

A core reset alone does the following.

- Every core-domain register returns to its reset value. Queues, reorder
  tables and the reorder buffer are emptied, and reads, writes and tokens in
  flight are lost. The row counter returns to 0, ``CTRL`` and ``WIDTH``
  return to their defaults, and the ``PORT_ERROR`` bits clear.
- A row start taken and not yet handed out is lost, and so is every row
  handed out. Each core must drop its row. A request that a core sends for
  its old row after the reset finds no active row and fails (`Errors`_).
- Every border slot is set to hold row 4079 complete and every context slot
  is set free (see `Scoreboard`_), so row 0, the next row, can write.
- The SRAM contents are not cleared. Under the rules for cores they are
  never read before being rewritten.
- The fabric side keeps running. ``STATUS.CORE_IN_RESET`` reads 1 while the
  core side is in reset, and ``STATUS.CORE_WAS_RESET`` is set.

A fabric reset alone resets only the AHB slave and the fabric half of the
register crossing. ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY while
the fabric side is in reset, so an access in progress is cut off with a
response that says nothing of it. ``CORE_WAS_RESET`` clears. The core side keeps running with its
configuration unchanged. A register write whose crossing had started when
the fabric reset came is applied whole or not at all, because the held word
is not reset.

With ``test_mode`` high both reset synchronizers are bypassed. The core side
then enters and leaves reset at the 2nd rising edge of ``clk_core`` after
``rst_core_n`` changes, and the fabric side at the 1st rising edge of
``clk_fabric``.

Where requests meet
-------------------

Border slots, context slots, SRAM pairs, reorder entries and registers are
the places where two requests can meet. The table gives the outcome of each
meeting, or states that the order is free.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write of one border slot
     - the read of row ``q`` and the write of row ``q`` + 1 are both
       eligible once the slot holds row ``q`` complete. The order is free
       in the engine, and rule 2 makes the core send the write after the
       read has returned
   * - a read and a write granted in one cycle
     - they use different SRAMs. If they name the same slot, the read
       returns the old row's word and the slot then holds the new row
   * - a read and a write that want one SRAM in the same cycle
     - either may go first, so the order is free
   * - two reads or two writes from different ports at one bank
     - round robin between ports, with no order between ports
   * - writes of two rows to one border slot
     - the later row's write waits until the slot holds the row before it
       complete, so rows write a slot in row order
   * - reads of one border slot from two ports
     - both are granted once the slot holds their row complete, in either
       order. A border read changes nothing
   * - context writes of rows ``r`` and ``r`` + 6, which share a context slot
     - the write of row ``r`` + 6 waits until the set of row ``r`` is
       consumed, so the read of word 7 of row ``r`` returns row ``r``'s word
   * - a context write and a release of one slot
     - a release of row ``q`` waits until the set of row ``q`` is complete.
       A context write of a later row waits until the set is consumed
   * - two banks answering one port
     - the port returns the data in request order
   * - a failing read among a port's reads
     - its zeros return in its place in the read order
   * - a done token while reads of the row are outstanding
     - accepted, and the outstanding reads still return
   * - a done token while writes of the row wait in the port's landing
       buffer
     - accepted, and checked after those writes
   * - done tokens of several ports in one cycle
     - all are accepted, and the display order is the row order
   * - rows ``r`` and ``r`` + 16, which share a reorder buffer entry
     - never both handed out and not yet displayed, because no more than
       16 rows are out at once
   * - a failing request and ``CLEAR_ERRORS``
     - free while the write is in progress. A failure checked after the
       write has ended sets its bit
   * - a core reset and a clear of ``CORE_WAS_RESET``
     - in one cycle the bit is set
   * - a row start and a flush, ``ENABLE`` clear
     - whether taken before or after the flush, the row start becomes the
       first row after the flush
   * - a row start and a flush, ``ENABLE`` set
     - the flush ends with ERROR and changes nothing (rule 7), and the row
       is handed out as its row start says
   * - a write that clears ``ENABLE`` and a hand-out
     - a row may be handed out before the write ends, and none after
   * - a write to ``WIDTH`` while rows are handed out
     - OKAY, and the checks and the column count use the new width at once
   * - an AHB access while the core side is in reset
     - writes to core registers end with ERROR, reads end with OKAY and
       core fields 0
   * - a flush while not idle
     - ends with ERROR, and nothing changes
   * - a row start while the engine is disabled
     - taken into the engine's input register if that is empty, and handed
       out once ``ENABLE`` is set
   * - a core reset and transfers in flight
     - every request, token and row start in the engine is lost. Transfers
       complete normally until the core side enters reset
   * - a fabric reset and a register write
     - the write lands whole or not at all, and its response says nothing of
       it
