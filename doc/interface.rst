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

Each reset is synchronized in its own domain on both edges. The core side
is in reset from the 4th rising edge of ``clk_core`` at which ``rst_core_n``
is sampled low until the 4th rising edge at which it is sampled high again
(``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles). The fabric
side is in reset from the 3rd rising edge of ``clk_fabric`` at which
``rst_fabric_n`` is sampled low until the 3rd edge at which it is sampled
high.

While the core side is in reset, every core-domain ``ready`` and ``valid``
output is low: ``core{k}_wr_ready``, ``core{k}_rd_ready``,
``core{k}_ret_valid``, ``core{k}_start_valid``, ``core{k}_done_ready``,
``row_start_ready`` and ``disp_valid``. So no transfer is accepted while the
logic behind a port is in reset. In the cycles between ``rst_core_n``
falling and the core side entering reset the engine runs normally, and
transfers in those cycles complete normally. The outputs are gated by the
same synchronized reset that resets the logic, never by the raw input,
because an asynchronous change of a ``valid`` or ``ready`` output could reach
a running receiver inside its setup window.

A core reset alone does the following:

- every core-domain register returns to its reset value: queues, reorder
  tables and the reorder buffer are emptied, reads and writes in flight are
  lost, the row counter returns to 0, ``CTRL`` and ``WIDTH`` return to
  their defaults and the per-port error flags clear;
- every border slot is set to hold row 4079 complete and every context slot
  is set free (see `Scoreboard`_), so row 0, the next row, can write;
- the SRAM contents are not cleared and are never read before being
  rewritten;
- the fabric side keeps running. ``STATUS.CORE_IN_RESET`` reads 1 while the
  core side is in reset, and ``STATUS.CORE_WAS_RESET`` is set.

A fabric reset alone resets only the AHB slave and the fabric half of the
register crossing. ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY while
the fabric side is in reset. The core side keeps running with its
configuration unchanged. A register write whose crossing had started when
the fabric reset came is applied whole or not at all, because the held word
is not reset.

In mode ``shift`` (``test_mode`` high) both reset synchronizers are
bypassed and the resets act directly.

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
     - free for the core; the display token is the done token unchanged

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
with ``ahb_hreadyout`` low, then both high.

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
     - [7:0] picture width in CTU columns, reset 180. A write of 0 or of
       more than 180 ends with ERROR and changes nothing.
   * - 0x008
     - ``CMD``
     - WO
     - core
     - [0] ``FLUSH``, [1] ``CLEAR_ERRORS``. Reads return 0.
   * - 0x00C
     - ``STATUS``
     - RO, [1] W1C
     - both
     - [0] ``CORE_IN_RESET``, [1] ``CORE_WAS_RESET``, [2] ``IDLE``,
       [13:8] ``PORT_ERROR`` (one bit per core port), [27:16] ``NEXT_ROW``
   * - 0x010
     - ``ID``
     - RO
     - fabric
     - 0x5244_4501

Other offsets read 0 and ignore writes, with an OKAY response.

``CTRL``, ``WIDTH`` and ``CMD`` live in the core domain. A write to one of
them crosses to the core side by a request and acknowledge handshake, and
``ahb_hreadyout`` stays low until the acknowledge returns. Reads of ``CTRL``,
``WIDTH`` and ``STATUS`` take a snapshot of the core side through the same
handshake. The fabric half of ``STATUS`` (bits 0 and 1) is read directly.

- A write to ``CTRL``, ``WIDTH`` or ``CMD`` while the core side is in reset
  ends with ERROR and changes nothing. An access that is waiting for the
  acknowledge when the core side enters reset ends with ERROR.
- A read of ``CTRL``, ``WIDTH`` or ``STATUS`` while the core side is in
  reset ends with OKAY at once. The core fields read 0 and
  ``STATUS.CORE_IN_RESET`` reads 1.
- The fabric side learns that the core side is in reset, or out of it,
  within 3 ``clk_fabric`` cycles, through a synchronizer. An access to a core
  register that starts in that window is handled as if the core side were
  running: it waits for the acknowledge and, since none comes, ends with
  ERROR, reads included.
- ``CORE_WAS_RESET`` is set when the core side enters reset and is cleared
  by writing 1 to ``STATUS`` bit 1. It is reset by ``rst_fabric_n``.
- ``IDLE`` is set when no row is handed out and not displayed, and every
  core port and bank is empty.
- ``NEXT_ROW`` is the number that the next row will get.
- ``FLUSH`` is carried out only when ``IDLE`` is set. Otherwise the write
  ends with ERROR and nothing changes. A flush sets every border slot to hold
  row ``NEXT_ROW`` - 1 complete and every context slot free, and marks the
  next row as a first row. The row counter is unchanged.
- ``CLEAR_ERRORS`` clears every ``PORT_ERROR`` bit.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``scan_en``
     - in
     - scan shift enable; 0 in mode ``func``
   * - ``test_mode``
     - in
     - test mode; 0 in mode ``func``, bypasses the reset synchronizers
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - scan chains, N = 100: bits 0 to 3 are the top's own (3 holds the
       fabric registers), bits ``4 + 16k`` to ``19 + 16k`` tile k's.
       ``scan_out`` carries nothing while ``scan_en`` is 0

Operation
---------

Row dispatch
~~~~~~~~~~~~

The engine takes row start tokens from the slice parser in order and gives
row ``r`` to core ``r mod 6``. The first row after a core reset is row 0.
Row ``r`` is handed to its core (``core{k}_start_valid`` rises) when all of
these hold:

- ``CTRL.ENABLE`` is set;
- core ``r mod 6`` has sent the done token of its previous row, or has had
  no row since reset;
- fewer than 16 rows are handed out and not yet displayed;
- the row does not depend on the row above, or the row above has completed
  ``min(2, WIDTH)`` columns, or has sent its done token. A column counts as
  completed when the write of its word 14 has been granted in the bank.

A first row (the first after a core reset or a flush) is handed out as if it
did not depend on the row above, with ``first`` set and ``depends`` clear.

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

Scoreboard
~~~~~~~~~~

Each border slot holds a row number and a count of words written (0 to
19); it is complete at 19. The context slot holds a valid bit, a row number,
a count of words written (0 to 8, complete at 8) and a consumed bit. After a
core reset every border slot holds row 4079 complete; after a flush it holds
row ``NEXT_ROW`` - 1 complete. Both leave every context slot invalid.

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
     - returns the word; word 7 marks the set consumed
   * - context release of row ``q``
     - as a context read
     - marks the set consumed; nothing is returned to the core

A row therefore never overwrites a border that the row below it has not
read, including across picture and slice boundaries. A write that is
granted is seen by every read granted in a later cycle.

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
earlier reads to that bank and ahead of its later ones.

Returns
~~~~~~~

Read data returns on ``core{k}_ret_data`` in the order in which the reads
were accepted, whichever banks answer them. A core port holds at most
``OUTSTANDING`` reads that have been accepted and not returned, and at most
``OUTSTANDING`` writes that have been accepted and not granted in their
bank. ``OUTSTANDING`` is 4. ``core{k}_wr_ready`` never depends on ``core{k}_ret_ready``.

Without contention a border read returns within 9 cycles: if
``core{k}_rd_valid`` and ``core{k}_rd_ready`` are high at edge ``t``,
``core{k}_ret_valid`` is high at edge ``t + 9`` at the latest, provided
``ret_ready`` is high, no other read or write meets it at a link or bank,
and the data is eligible.

Rules for cores
---------------

The engine's ordering relies on these rules.

1. A core sends a border's words in the order 0, 15, 1, 16, 2, 17, 3, 18,
   then 4 to 14, on both links, and a context set's words in the order 0 to
   7.
2. A core sends the first write of a column only after the data of every
   read of the same column has been returned to it. A write that overtakes a
   read of the same slot makes the slot hold the new row, and the read then
   never becomes eligible.
3. Every row writes the border of every column 0 to ``WIDTH`` - 1, and
   exactly one context set.
4. A row that depends on the row above reads that row's context set once.
   A row that does not never reads contexts.
5. A first row reads nothing.
6. A core sends its done token after the last write of its row has been
   accepted, and only once.
7. Software clears ``CTRL.ENABLE``, waits for ``STATUS.IDLE`` and writes
   ``CMD.FLUSH`` whenever the picture width changes, and then writes
   ``WIDTH``.

Errors
------

Each core port checks every request and done token against the row that it
handed to its core (the active row, from the start token until the done
token). A request or token fails the check when:

- its kind is 2 or 3;
- no row is active at the port;
- a write names a row other than the active row;
- a read names a row other than the active row minus 1, or the active row
  is a first row;
- a context read comes from a row that does not depend on the row above;
- a border word has a column of ``WIDTH`` or more, or a word above 18;
- a context word has a word above 7;
- a done token names a row other than the active row.

A failing request or token sets the port's sticky ``PORT_ERROR`` bit. A
failing read is accepted and returns a word of zeros in its place in the
read order. A failing write or done token is accepted and dropped. No port
stops on an error.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write of one border slot
     - the read of row ``q`` and the write of row ``q`` + 1 are both
       eligible once the slot holds row ``q`` complete; the order is free
       in the engine, and rule 2 makes the core send the write after the
       read has returned
   * - a read and a write granted in one cycle
     - they use different SRAMs. If they name the same slot, the read
       returns the old row's word and the slot then holds the new row
   * - a read and a write that want one SRAM in the same cycle
     - either may go first; the order is free
   * - two reads or two writes from different ports at one bank
     - round robin between ports; no order between ports
   * - a context write and a release of one slot
     - a release of row ``q`` waits until the set of row ``q`` is complete;
       a context write of a later row waits until the set is consumed
   * - two banks answering one port
     - the port returns the data in request order
   * - a done token while reads of the row are outstanding
     - accepted; outstanding reads still return
   * - an AHB access while the core side is in reset
     - writes to core registers end with ERROR; reads end with OKAY and
       core fields 0
   * - a flush while not idle
     - ends with ERROR; nothing changes
   * - a row start while the engine is disabled
     - held in the engine's input register until ``ENABLE`` is set
