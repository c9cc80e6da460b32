Protocol models
===============

The border protocol of Birzai-RDE is checked in two Murphi models before
its RTL is written. The message model follows every request, grant,
response, token and flush between the cores, the ports, the banks, the
dispatcher and the reorder buffer. The bank pipeline model follows one bank
cycle by cycle, from its input registers to its response FIFO. Both run with
``make model`` (the Rumur checker, outside CI). A Python reference model
gives the data, the display order and the throughput figures that the
testbench compares with.

Both models check four properties:

- Ownership. A border slot is never overwritten while a read of the row
  above still waits for it, and no SRAM pair takes two accesses in a cycle.
- Data. Every read returns the word that the row above wrote, never an
  unwritten SRAM word or a mix of two rows.
- Order. Each port returns reads in request order, and display tokens leave
  in row order.
- Deadlock. No state is stuck, and from every state all rows handed out can
  still be displayed (message model) or every port can still finish its row
  (pipeline model).

A message or grant that a state does not expect is an error in both models
(for example a response for a reorder entry that waits for nothing, a done
token for a row that is not active, an ack with no write outstanding, or a
queue or FIFO overflow). Every model also carries cover statements for the
collisions it is meant to reach, and a cover that is never hit fails the run.

Message model
-------------

``models/rde_messages.m`` holds the cores, ports, banks, border and context
slots, the reorder tables, the dispatcher and the reorder buffer. Each core
runs the row program of the rules for cores: a dependent row reads the
context set of the row above and then the border of every column, and every
row writes columns 0 and 1, its context set and then the remaining columns.
A write of a column waits until every read of that column has returned. The
slice parser offers each row with either ``depends`` value, and a row that
does not depend on the row above may still read its border (a new slice).
A flush can come in any idle state, and a core reset in any state, with the
SRAM contents kept.

The model is scaled down with the properties of the full size kept. The row
modulus is a multiple of the core count and of the reorder buffer size, so a
row number always maps to one core, bank and buffer entry.

.. list-table::
   :header-rows: 1

   * - item
     - full size
     - model
   * - cores, ports and banks
     - 6
     - 2
   * - row modulus
     - 4080
     - 4
   * - reorder buffer entries
     - 16
     - 4
   * - picture width
     - 1 to 180 columns
     - 3 columns (columns 0 and 1 in bank 0, column 2 in bank 1)
   * - words per border
     - 19
     - 2 (the second stands for word 14)
   * - words per context set
     - 8
     - 2
   * - ``OUTSTANDING``
     - 6
     - 2

Bank pipeline model
-------------------

``models/rde_bank_pipeline.m`` is one bank with two source ports, clocked
one edge per rule. It holds the bank read and write input registers, the
per-port read and write queues, the scoreboard, the read stages (grant at
E3, SRAM select at E4, read register at E5), the write stages (grant at E3,
SRAM write at E4, second beat at E5), the contents of both 256x128 pairs and
of the 256x64 pair, and the response FIFO. Each edge the model chooses which
port's next request reaches each input register, whether the crossbar takes
the FIFO head, and which of a read and a write wins an SRAM pair that both
want.

The only stalls are those of the plan: a request that the scoreboard does
not allow, a grant into the 256x64 pair while it is busy with a second beat,
a read and a write of one pair in one cycle, and a read grant without FIFO
room for every read in flight. The only bypasses are a grant straight from
the input register when that port's queue is empty, and the second beat of
a side or context read going straight into the response. Each port runs rows
of two columns of three words (words 0, 15 and 14, so a side word sits
between two sample words) and a context set of two words. A dependent row
reads the context set and both borders of the row above, a row that does not
depend sends a release, and the first row after reset reads nothing.

.. list-table::
   :header-rows: 1

   * - item
     - full size
     - model
   * - source ports
     - 6
     - 2
   * - ``OUTSTANDING``
     - 6
     - 3 (so that the reads in flight can fill the FIFO)
   * - border slots
     - 30
     - 2 (one in each 256x128 pair)
   * - response FIFO
     - 4
     - 4
   * - row modulus
     - 4080
     - 4

Results
-------

Measured with ``make model RUMUR="rumur --threads 4"`` on this machine
(shared with other jobs). Times are the checker's run and exclude the C
compile, which takes about three minutes for the message model. Most of the
time goes to the liveness check, which runs on one thread.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - time
     - result
   * - ``rde_messages``
     - 603 bits
     - 8,762,796
     - 49,914,705
     - 178 to 181 s
     - no error, every cover hit
   * - ``rde_bank_pipeline``
     - 480 bits
     - 504,551
     - 8,058,656
     - 91 s
     - no error, every cover hit

``make model`` fails on an error, a cover that is never hit, a missing
checker or a run past ``MODEL_TIME_LIMIT`` (300 s). ``MODEL_DIR`` points it
at another copy of the models. With ``BUSY_STALLS_WRITES`` set to ``false``
in such a copy it fails:

::

   The following is the error trace for the error:

           two accesses to one SRAM pair in a cycle

   MODEL rde_bank_pipeline FAIL: see build/models/rde_bank_pipeline.log

With three cores and a width of two columns the message model had not
ended after seven minutes (over 70 million states, with the core reset left
out and with six or with three reorder buffer entries), so it was cut down
to two cores.

What the models leave out
-------------------------

- Three or more ports at one bank. With two ports the round robin has no
  third party, and a port's previous row is always two rows back.
- Pictures wider than three columns, and a width change between pictures
  (software flushes before one).
- The 19 words of a border and the 8 of a context set. The message model
  keeps a first and a last word, the pipeline model keeps one side word
  between two sample words.
- Error traffic. The cores keep every rule, and a port that flags a request
  is a model error. The error-injection runs of the testbench cover the
  checks of the ports.
- The crossbar and the link registers in the message model, where a request
  goes from the core straight into the bank queue, and a response straight
  into the reorder table. The pipeline model has no crossbar either, so the
  link latency and the return arbitration are left to the testbench.
- The read latency and the throughput. The models check order and safety,
  and the reference model gives the bounds.
- AHB registers, the register crossing and the reset synchronizers. A core
  reset acts in one step in the message model.
- Fairness. The deadlock check asks that all rows can still finish, not that
  they finish under every schedule.

Decisions
---------

Writing the models needed these rules. They are rules of the design and the
specification should carry them.

- A port passes a row's done token on only after the row's context release
  has left. The start token goes to the core at once, and the read ready
  stays low while the release waits. A done token that comes earlier is
  taken and held, with the row still active and ``core{k}_done_ready`` low.
  A core that reads nothing therefore cannot finish its row while the
  release waits for a reorder entry, and the port is not handed its next
  row, whose release would take the place of the waiting one.
- A port clears the progress flag of every write it holds when it accepts
  the done token. Only word-14 writes of the active row pulse
  ``tok_progress``.
- The busy 256x64 pair holds back writes as well as reads. A context set is
  written as eight 64-pair words in a row, so a context set takes 16 cycles
  in the bank, and a context read 2 cycles a word.
- When a read and a write want one SRAM pair in a cycle, either may win.
  The models were checked with both outcomes, so the order is free in the
  engine.
- The input register stands in for a port's queue head only while that
  queue is empty, so a port's requests to one bank keep their order.
- A release takes a reorder entry and a place in the response FIFO like a
  read, and it frees its entry without raising ``ret_valid``.
- The FIFO room check counts the reads in the grant, SRAM and read-register
  stages and the entries in the FIFO, and does not count on a FIFO entry
  leaving in the same cycle.
- A done token may come while the row's writes still wait in a bank, so a
  display token does not mean that the row's border has landed. Only
  ``STATUS.IDLE`` says that every write has been granted.

Counterexamples
---------------

Each counterexample can be brought back by setting the named constant to
``false``, and each has a testbench case. The states to the error depend on
how the checker's threads interleave and change from run to run.

.. list-table::
   :header-rows: 1

   * - constant
     - model
     - error
     - states to the error
   * - ``FILTER_STALE_PROGRESS``
     - ``rde_messages``
     - dependent row handed out before the row above completed two columns
     - 76,539
   * - ``DONE_AFTER_RELEASE``
     - ``rde_messages``
     - done token while the release for the row above still waits
     - 5,117
   * - ``BUSY_STALLS_WRITES``
     - ``rde_bank_pipeline``
     - two accesses to one SRAM pair in a cycle
     - 433

Early dispatch on a stale progress pulse (two cores, 44 steps):

1. Row 0 runs on port 0. Its core sends its last write, and then its done
   token, while the word-14 write of column 2 still waits in bank 1.
2. The dispatcher hands row 2, which does not depend on row 1, to port 0
   and starts to count port 0's progress pulses for row 2.
3. Bank 1 grants row 0's word-14 write, and port 0 pulses ``tok_progress``.
   The dispatcher counts one column of row 2.
4. Row 2 completes its column 0. The count reaches two and the dispatcher
   hands out row 3, which depends on row 2, with one column of row 2
   completed.

The reads of row 3 still wait in their banks until the data is there, so no
wrong data is returned, but ``core{k}_start_valid`` rises before the
specification allows. The test is ``tests/cases/stale_progress.json``, in which slow
banks hold a row's last writes past its done token and the testbench checks
the dispatch condition at every start token.

Release overtaken by the done token (two cores, 27 steps):

1. After reset row 0 (a first row) goes to port 0 and row 1, which does not
   depend on row 0, to port 1. Port 1 must release row 0's context set.
2. Both ports relay their start tokens at once. Core 1 reads nothing and
   sends its eight writes. Bank 0 grants those of columns 0 and 1 once row 0
   has completed these columns, which leaves the port room for the rest.
3. Core 1 sends its done token, with the release for row 0 not yet sent.
   Port 1 passes the token on at once and clears its active row, so the
   dispatcher could hand port 1 its next row, whose release would take the
   place of the waiting one.

With ``DONE_AFTER_RELEASE`` set, port 1 holds the done token and core 1
stays on row 1 until the release has left. In the RTL the release waits like
this when the port's reorder table is full, either with earlier releases that
wait for incomplete context sets or with reads whose words the core has not
taken because it holds ``core{k}_ret_ready`` low. The test is
``tests/cases/release_before_start.json`` at ``OUTSTANDING`` 2, with a
watchdog on the context slot of the row above.

Double select of the 256x64 pair when only reads stall (one bank, 14
steps):

1. Row 0 (first row) on port 0 writes context word 0 and then word 1 in the
   next cycle.
2. Word 0 is granted at E3 and writes its beats at E4 and E5.
3. Word 1 is granted one cycle later, because the busy pair held back only
   reads, and writes its first beat at E5, on top of word 0's second beat.

The test is the bank-level run of context sets written back to back, with
the assertion that no SRAM pair is selected twice in a cycle and a readback
of every context word.

Reference model
---------------

``model/rde_model.py`` reads a traffic description and prints what the
testbench's results are compared with:

::

   python3 model/rde_model.py tests/cases/workload.json
   python3 model/rde_model.py --reads tests/cases/workload.json

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``START row R core K depends D first F release L``
     - one per row, in dispatch order, as the core start token carries it
   * - ``READ core K row R kind T of_row Q column C word W data X``
     - with ``--reads``, one per read in the order the core sends them, and
       the 256-bit test data of the word (lane 7 first)
   * - ``DISPLAY ...``
     - display tokens in order
   * - ``READS N releases M digest H``
     - read and release counts, and a digest of all read data
   * - ``BOUND``, ``EXPECT``, ``LIMIT``
     - cycles per border per port for ``border_read_cycles`` and
       ``border_write_cycles``

A case file is a JSON object:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``name``, ``comment``
     - names the case and says what it tests
   * - ``width``
     - picture width, 1 to 180 columns
   * - ``rows``
     - rows in the case
   * - ``outstanding``
     - ``OUTSTANDING`` of the build, 2 to 8
   * - ``depends``
     - 0, 1, or one flag per row
   * - ``reads_border``
     - one flag per row for rows that do not depend on the row above but read
       its border; the default is ``depends``
   * - ``start_row``
     - row number of the first row, 0 after reset
   * - ``flush_before``
     - row indices before which software flushes
   * - ``core_cycles_per_column``
     - the core's own time per CTU column, 0 for a core that never waits

The bound for reads is the read credit loop of 9 cycles over the
``OUTSTANDING`` reads that share it, for the 19 words of a border, and never
below the 19 cycles that 19 words need on one link:
``max(19, ceil(19 * 9 / OUTSTANDING))``, so 29 at 6 and 86 at 2. Writes use
the 5-cycle credit loop from acceptance to the ack's landing at the port,
which gives 19 at 6 and 48 at 2. ``EXPECT`` is the larger of the bound and
the core's own time per column. ``LIMIT`` is the specification's product of
180 over ``OUTSTANDING``, 30 at 6 and 90 at 2. A measured figure should lie
between ``BOUND`` and ``LIMIT``, and the model fails a case whose bound is
above its limit.

``make model-check`` runs the model on every ``tests/cases/*.json`` and fails
on any error. It also runs every malformed case in ``tests/cases/model/``
and fails unless the model rejects it with status 3. Given a width of 0 in
place of a traffic case (``MODEL_CASES=/tmp/bad_width.json``), the check
fails:

::

   MODEL ERROR /tmp/bad_width.json: width 0 is outside 1 to 180
   MODEL-CHECK FAIL: /tmp/bad_width.json
   make: *** [models/model.mk:49: model-check] Error 1
