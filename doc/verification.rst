Verification
============

The top-level testbench ``tb/birzai_rde_tb.sv`` drives six wavefront core
models, a slice parser, a display sink and an AHB-Lite master, and checks
every read against the data that the row above wrote, the display order,
the register responses and the reset behaviour of :doc:`interface`. It was
written from the specification, apart from the RTL. Correct models of the
two SRAMs stand behind the wrappers (``tb/models``), because the platform's
models OR each write into the old word. The tiles are tested where they
stand, through the top.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - 12 dependent rows of 120 columns on six cores, rows 1 to 5 started
       ``WIDTH / 6`` columns behind the row above, reading and writing in
       the same window; prints the throughput figures and gives the
       activity for power (``+columns`` and ``+rows`` set another width)
   * - ``reset_core``
     - core reset alone in mid-traffic, accesses in the first cycle after
       it, register defaults
   * - ``reset_fabric``
     - fabric reset alone at eight phases of a register write, readback
   * - ``reset_async`` (seeds 3 and 11)
     - core reset at a random point of the cycle in mid-traffic; no ready or
       valid output high in reset; first-cycle accesses after it
   * - ``pictures``
     - pictures back to back with the last row slow and the next first row
       fast, a picture one CTU wide, width changes with flush; then, after a
       core reset with the engine idle, the width change: ``WIDTH`` lowered
       from 4 to 1 while a dependent row is out and its core holds its
       requests, and raised from 1 to 4 after a flush with the next row
       start waiting, each hand-out judged against ``min(2, WIDTH)`` of the
       width as it stands
   * - ``links``
     - side words in the specified order, a context read waiting on a
       context write, the 9-cycle read latency on every bank, one read at a
       time from core 0 and at full rate from core 3 (a full-width row alone,
       ``tb/rde_tb_read_path.svh``); two ports sharing a bank while each
       reads another, writes changing bank at every column (review R15)
   * - ``readahead``
     - reads issued before their data exists after reset and after a flush
       with the row counter at 0; directed requests fixed to the cycle at
       banks 3 and 0 (below)
   * - ``registers``
     - register map, ERROR cases, error injection on every port (wrong row,
       bad kind, column and word out of range, duplicate done token), a
       release behind a full read table; a row start taken from two cycles
       before to two cycles after a flush is applied, with ``ENABLE`` set
       and clear (review R19); the read checks below
   * - ``ret_ready``
     - a core that holds ``ret_ready`` until its next write is accepted;
       ``OUTSTANDING`` + 1 reads accepted with ``ret_ready`` held low
       (review R18); ``disp_ready`` held low for 1, 2 and 17 cycles with
       tokens waiting (below); then, after a core reset with the engine
       idle, the release wait: core 0 holds ``ret_ready`` low with four
       context words of row 6 not yet returned while it takes, writes and
       finishes rows 12, 18 and 24 that read nothing, so a release waits for
       a reorder entry while the port's next row is due; every row must
       complete and be displayed, and ``core0_rd_ready`` must stay low while
       the release holds the last read credit (the hand-out bound is off
       while ``ret_ready`` is held, because the held done token delays the
       port's next row)
   * - ``corners``
     - two independent rows after reset with the lower one faster, a first
       row after a flush; a release waiting for its context set with
       ``OUTSTANDING`` - 1 reads behind it (review R16); requests that
       follow a completing write, three ports reading bank 3 under the
       fairness check, a core's next row handed out before the last column
       of its previous row is counted, and reversed rows counted at bank 2
       (all below)
   * - ``wrap``
     - rows 4060 to 4099, dependent across 4079 to 0, and queued bank
       lookups on rows with high row-number bits

Every core model asserts rule 2 of :doc:`interface` on its own traffic, and
the display sink asserts that an offered display token stays offered and
unchanged until it is taken.
The RTL asserts that a bank grant selects its SRAM in the next cycle, that
the 256x64 pair takes one access a cycle, that queues never overflow, and
that the crossbar grants only items that wait in their output registers.

Results
-------

Figures from ``signoff run signoff/birzai_rde.toml --only
bench,coverage,mutants`` and the same run of ``signoff/rde_tile.toml``, at
commit ``cf06cd7`` of branch ``mut-r4``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``border_read_cycles`` x ``outstanding``
     - 40 x 4 = 160
     - 180
   * - ``border_write_cycles`` x ``outstanding``
     - 40 x 4 = 160
     - 180
   * - mutants caught, top (all, control)
     - 30 of 30, 19 of 20
     - 85%, 70%
   * - mutants caught, tile (all, control)
     - 30 of 30, 20 of 20
     - 85%, 70%
   * - lines and branches covered, top
     - 99.7%, 99.4%
     - 90%, 90%
   * - lines and branches covered, tile
     - 100%, 99.7%
     - 90%, 90%

At commit ``a4db9cd`` of branch ``mutants`` the same runs gave 41 x 4 for
the writes, 27 of 30 and 17 of 20 at the top and 28 of 30 and 20 of 20 at
the tile.

Before the row alone of the ``links`` run (commit ``0b190f0``) the top caught
26 of 30 and 17 of 20, with top 8 among the survivors. The tile caught 28 of
30 and 20 of 20 in both runs. The twelve runs took 44.4 s in all at the top,
against 42.0 s before, on a shared machine, and sign-off notes every total
over 40 s. The late-column, column-count and display cases take ``corners``
from 18,925 to 33,798 core cycles and ``ret_ready`` from 10,444 to 11,885.
With them ``signoff run signoff/birzai_rde.toml --only bench,mutants`` took
62 s for the twelve runs (58 s in the last whole run before them), and the
workload's figures stayed at 40, 40 and 4. The RTL is frozen
(``doc/plan.rst``, RTL freeze), and CI's ``bench-top`` step runs the
coverage check with the bench and the mutants.

Gate-level runs
---------------

The sign-off command runs every bench run on the tile's synthesized and
final netlists, from three random starts and from all ones. The first whole
run of the routed tile failed all of them (``runs/tile-route-2.rst``): the
bench's checkers and core models started at the first clock edge, before
any reset had acted, and a start token that a random state left on a core
port read as a row handed out of order. They now start once the reset
monitor has seen the first reset act. The crossbar's own simulation-only
checks then failed from one random start, because ``run`` comes through
unreset registers and read low and then high again while reset was still
held; they now count reset as seen once ``run`` has been low for eight
cycles.

The top's gate-level runs then failed from the third random start, at the
second ``clk_core`` edge, in the write-grant check of a core port inside
``u_tile5``. The tile's reset passes through four unreset registers, and
from that start it read high for one edge and low for the next, which armed
the tile's checks while the top's grant registers still held a grant from
the random state. Reset then stayed high from the third edge until the real
reset ended, at 54.3 ns. The tile's checks now also count reset as seen
only after eight cycles of it, and a grant forced high without an item
after reset still fails them. With ``--only gatesim`` at commit ``9e7f831``
the top passes 24 of 24 runs, and with ``--only bench,gatesim`` on the same
RTL the tile passes 15 of 15 and 24 of 24.

Read checks
-----------

The ``registers`` run ends with one row alone for each outcome of the read
check in :doc:`interface` (Errors). Its reads go one at a time, with its
writes held until they have returned, and every read is held to 9 cycles
from acceptance to return. The specification bounds only a border read, so
for the other reads the 9 cycles are the bench's own bound.

.. list-table::
   :header-rows: 1

   * - case
     - expected response
     - measured
   * - kind 2, kind 3, a row two above, the active row, the row below,
       column ``WIDTH``, border word 19, context word 8, a read from a first
       row, a read with no active row
     - 256 bits of zeros on ``ret_data`` within 9 cycles, in place, and only
       the port's ``PORT_ERROR`` bit set
     - zeros after 3 cycles
   * - a context read from an independent row
     - as above, behind the row's context release
     - zeros after 8 cycles
   * - good context and border reads of a dependent row
     - the words written, within 9 cycles, no ``PORT_ERROR`` bit
     - 8 cycles

Display back pressure
---------------------

The ``ret_ready`` run ends with eight done tokens collected behind a held
display, so that the reorder buffer holds tokens throughout. ``disp_ready``
is then driven low for 1, 2 and 17 cycles, each after one cycle high, then
high for two cycles in a row and low for one more. The test counts the
edges with ``disp_valid`` high and ``disp_ready`` low, which must be 21, and
the transfers, which must be 5. It looks only at the ports, so it does not
depend on how the output registers are loaded or gated.

- The sink fails the run when an offered token changes or ``disp_valid``
  falls before the token is taken.
- The scoreboard takes a token only at an edge with both ``disp_valid`` and
  ``disp_ready`` high, and checks that it is the next row's done token, so a
  token lost, taken twice or out of order fails.

A copy of the RTL whose output register also loads while ``disp_ready`` is
low (``rde_reorder_buffer.v``, the enable of ``u_output_gate``) fails the
test alone at its first held cycle (``disp_token changed from
24c0000100060000 to 4d41000100061001 while disp_ready was low``). In the
whole ``ret_ready`` run the sink check already fails it at the random
display stalls of the first part, at 4.1 us. The RTL passes both.

Release wait and width changes
------------------------------

The release wait ends the ``ret_ready`` run and the width change the
``pictures`` run, each after a core reset, because sign-off takes at most 12
runs. Both tests (``+test=release_wait`` and ``+test=width_change`` alone)
fail on the RTL of ``795fa84``, which lacked the two repairs of
``c8f7388``. In the release wait the token relay's assertion fires when
row 24's start token meets row 18's waiting release, and with assertions
off the engine stops (``hang: no transfer for 4000 core cycles``). In the
width change the lowered width leaves row 7 waiting for row 6's done token (``row 7 not handed out 40 cycles after its conditions held``), and,
in a copy with that part left out, the raised width lets row 13 out before
row 12 has completed a column. On the repaired RTL row 7 is handed out 15
cycles after row 6 completes its column, and row 13 15 cycles after row 12
completes its second.

- The release wait shows the reorder bound at the pins alone: rows 7 to 24
  read nothing, so the test checks that no read is accepted while the
  release holds the last credit, and not the count of releases in flight.
- The scoreboard takes a new width when the AHB write ends, a few cycles
  after the engine does. Both tests hold core 0's requests through the
  write, so a column completed during a ``WIDTH`` write is not judged.
- The raised-width case starts from the first row after a flush. After rows
  of width 1 the slots of columns 1 to 3 never hold a completed row above,
  so a dependent row at width 4 could not complete those columns.

Surviving mutants
-----------------

Sign-off's draw at commit ``a4db9cd`` (``signoff run ... --only
bench,coverage,mutants`` on both levels) left top 6, 9, 10, 94, 98, 102 and
105 and tile 2, 26 and 100. The
checks for top 8, 9, 98 and 105 were run against the sign-off command's own
mutant build (``+signoff_mutant=N``). For top 6, 10 and 102 and tile 2, 26
and 100 each mutation was made by hand in a scratch copy of the RTL, in the
one instance that the draw names, and the new checks were run on that copy
and on the RTL. The copies are not kept. A tile mutant was made in
``u_tile0`` alone, while sign-off's mutated tile stands in all six tile
instances and its runs start from random register values, so our copy is
a smaller change than sign-off's.

With the new cases, ``signoff run signoff/birzai_rde.toml --only
bench,mutants`` caught 28 of 30 and 19 of 20 at the top. Its draw numbers
top 6, 10 and 102 as top 5, 9 and 103. Top 103 was caught by ``corners``,
and top 5, 9 and 94 survived. The same run of ``signoff/rde_tile.toml``
caught 29 of 30 and 20 of 20 at the tile, with tile 2 the only survivor.
There tile 26 was caught by ``corners``, and tile 100 is another site of
that draw (``rde_slot_lookup.v:33``), caught by ``readahead``, so the
column-end flag mutant below was checked on our copy alone.

With the directed rounds of ``readahead`` (commit ``cf06cd7``), ``signoff
run signoff/birzai_rde.toml --only bench,coverage,mutants -j 4`` caught 30
of 30 and 19 of 20 at the top, two of them (top 23 and 25, control 91) by a
hang of ``reset_async``. Its draw numbers top 6, 10 and 105 as top 5, 9 and
106, and ``readahead`` caught all three. Top 94 (``rde_core_port.v:447``,
``!release_issue`` stuck at 0) is the only survivor. Sign-off's top 5 holds
bit 3 of ``request`` at 0 in ``request & after_last``, where our copy
inverted bit 3 of ``after_last``. Both drop port 3 from the places after a
last winner of port 0, 1 or 2, and ``readahead`` catches both.
The same run of ``signoff/rde_tile.toml`` caught 30 of 30 and 20 of 20 at
the tile. Tile 2 was caught by ``readahead``, tile 1 was proved equivalent
and tile 16 set aside by rule (an SRAM address bit), and both were redrawn.
The bench took 67 s for the twelve runs at the top and 82 s at the tile,
against 62 s before the rounds, on a machine shared with other jobs (load
about 8 on 15 cores), so the tile's figure says more of the load than of
the bench. Sign-off notes both totals as over 40 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - outcome
   * - top 8, ``rde_read_match.v:29``
     - in tile 3, a read of slot 29 from port 3 that finds its queue empty
       is taken as not eligible and waits two cycles in the queue
     - caught by the row alone in the ``links`` run
   * - top 94, ``rde_core_port.v:420``
     - tile 4's read ready no longer counts a release that waits for a read
       entry
     - equivalent
   * - top 98, ``rde_scoreboard.v:88``
     - in tile 0, slot 0 shows complete one cycle after the grant of its
       last write instead of at once
     - caught by the completing-write reads in ``corners`` (first return
       14 cycles after the write, against 13)
   * - top 9, ``rde_bank_queue.v:63``
     - row bit 6 of the last write queued by port 4 in tile 2 reads wrong,
       so a write that continues the one before waits for its own lookup
     - caught by the completing-write writes in ``corners`` (no write 11
       cycles after the completing write)
   * - top 105, ``rde_bank_grant.v:180``
     - bank 3 ranks reads by port number after its first idle cycle
     - caught by the fairness check in ``corners`` (a read of core 4
       overtaken 4 times by core 3 with one read at the bank)
   * - top 102, ``rde_dispatcher.v:215``
     - a row handed to core 3 while the last column of the core's previous
       row is still owed counts that column as its own
     - caught by the late-column rows in ``corners`` (row 124 handed out
       after one column of row 123)
   * - tile 100, ``rde_core_port.v:265``
     - in core port 0, the word-14 mark of acknowledgement place 3 of bank 2
       is written by the writes of the other three places and not by its
       own, so a column is counted early and a later one not at all
     - caught by the reversed rows when run alone (row 1 handed out before
       row 0 completed 2 columns); the whole ``corners`` run fails earlier
   * - top 6, ``rde_round_robin.v:14``
     - port 3 loses its place in one of tile 3's eight read arbitrations
     - caught on our copy by the round-robin rounds in ``readahead``
   * - tile 2, ``rde_bank_grant.v:30``
     - the wrong SRAM group is held back from the next cycle's writes of
       port 1
     - caught on our copy by the lost-pair rounds in ``readahead``
   * - tile 26, ``rde_bank_queue.v:63``
     - row bit 4 of entry 2 of port 2's write queue reads 1, so a write
       that continues the one in entry 2 waits one cycle for its own lookup
     - caught by ``corners`` in sign-off's draw, where every tile carries
       it. Our copy, with it in tile 0 alone, passes (below)
   * - top 10, ``rde_response_fifo.v:116``
     - tile 0's return announcement misses an entry behind a held head
     - caught on our copy by the held-return round in ``readahead`` (a
       read of core 3 never returns)

The completing-write cases stop a row before word 14 of one column, and the
independent row below either reads that column or writes it, so its
requests wait in the bank. From the acceptance of word 14 the first three
reads return 13, 14 and 15 cycles later, and the writes that the grants of
the queued writes let in are accepted 10, 11, 12 and 13 cycles later. Only
those offsets are checked, because the fourth read (a side word) and the
other writes move with the traffic before the case.

The fairness check is armed while three rows on cores 3, 4 and 5 read one
pair of columns each in bank 3, with all data complete. A read of port q
overtakes a read of port p at a bank when it is accepted in the same cycle or
later and returns first. With round robin q can overtake at most once for
each read of p at that bank, and the check allows twice that for cycles in
which p loses its SRAM. On the RTL no read was overtaken more often than
that count of reads.

Top 102
~~~~~~~

The dispatcher counts a column of a row when the grant of its word-14 write
reaches it as a pulse from the port. A row's done token reaches it a few
cycles ahead of the pulse of the row's last column, so the core's next row
can be handed out first. The pulses still owed by the earlier row are then
kept in ``owed`` and counted off before the new row's (line 215). The mutant
takes one off ``owed`` at every hand-out to core 3 that has no pulse in its
own cycle, so the earlier row's last pulse counts as a column of the new
row. The row below is then handed out after one column instead of two.

The test (``test_late_column``, ``tb/rde_tb_progress.svh``) runs once for
each core k. A dependent row goes to core k, five independent rows follow,
so that core k's next row goes out on the cycles after the done token, and
that next row is independent and slow. The dependent row below it is on a
free core, so it waits only for the slow row's second column, which the
scoreboard counts from the word-14 writes taken at the pins. The rows are 6
columns wide and have no random gaps. After the fairness check, at 36
columns and with gaps, core 3's next row went out only once the last column
of the earlier row had been counted, and the mutant passed. On the scratch
copy the test alone fails with ``row 46 handed out before row 45 completed 2
columns`` and the whole ``corners`` run with ``row 124 handed out before row
123 completed 2 columns``. The RTL passes both.

Tile 100
~~~~~~~~

A core port keeps, for each bank, one flag for each of its ``OUTSTANDING``
(4) write acknowledgements in flight, set when the write is its column's
word 14. The mutant inverts ``flag_write[3]`` in the load of bank 2's flags
(line 265), so place 3 is loaded by the writes of places 0 to 2 and keeps
that value for its own write. A word 13 at place 3 followed by a word 14 at
place 0 then gives two pulses, and a word 14 at place 3 gives none. Every
such early count is followed by a missed one, in the same row or in the
core's next row, so the dispatcher's count is off by one only in between.
A row in column order writes bank 2 from its fifth column on, after the two
columns that the dispatch rules wait for, and no run in column order showed
the difference.

The test (``test_column_counts``) writes rows in reverse column order, 5
down to 0, at a width of 6, so that a row's first two columns are those of
bank 2. Two pictures of six such rows, the first row on core 0, go out on
free cores, and every dependent row waits for two columns of the row above.
A row moves its port two places on at each bank, so the two rows of a core
start at different places. An early count fails the scoreboard's hand-out
check, and a missed one should hold the row below past the 40 cycles of the
dispatch check. On the scratch copy the first reversed row of core 0 already
has its second column counted early, and the test alone fails with ``row 1
handed out before row 0 completed 2 columns``. The RTL passes. We did not
see the case of a missed count, so whether the second picture catches the
mutant from every starting place is not shown.
In the whole ``corners`` run the scratch copy fails earlier, in the
completing-write reads (``read 1 of column 0 returned 16 cycles after the
completing write, expected 14``), because the changed counts move the
traffic before that case.

Tile 26
~~~~~~~

The mutant makes a write of port 2 in bank 0 that follows the write in
queue entry 2 lose its chain flag when its row has bit 4 clear, so it waits
one cycle for its own lookup after that write is granted. It shows only
when port 2 has writes queued behind each other in bank 0, and only when
the queued writes take entries 2 and 3 in that order. A completing-write
case that stops core 1 before word 14 of column 1 and queues the writes of
core 2 behind it (bank 0, slot 1) catches it when run alone: the RTL takes
the four writes 10, 11, 12 and 13 cycles after the completing write, and
the scratch copy 10, 11, 13 and 14. Within the ``corners`` run, after the
other cases, the RTL took them 10, 11, 16 and 17 cycles after it, so the
case is not fixed to the cycle there and is not part of the bench.
Sign-off's mutated tile stands in all six tile instances, and with it the
``corners`` run fails, both in the last whole run and in the run with the
new cases. With the mutant in tile 0 alone the run passes, so the bench
catches tile 26 only through another tile, and we have no case for tile 0
alone.

Top 8
~~~~~

A border read on an idle engine returns 8 cycles after its acceptance at the
ports: the return register loads at edge t+7 of the pipeline table in
:doc:`plan`, and ``ret_valid`` is sampled high at edge t+8. The two cycles of
the mutant therefore take the read to 10, past the specification's 9. The
probe row of the ``links`` run reads every slot of every bank one read at a
time, but from core 0 alone, so the mutant passed every run. The ``links``
run now ends with a full-width row
alone on core 3, which reads the border that the row before it left, at full
rate and with its writes held until every read has returned. Its reads follow
each other through the bank and the return link without waiting, and every
one of its 3,420 border reads is held to 9 cycles. On the RTL all of them
return in 8. With the mutant, column 175 (slot 29 of bank 3), word 0, returns
after 10 cycles and the run fails.

Top 94
~~~~~~

The mutant turns line 420 of ``rde_core_port.v`` into ``release_pending_next
= release_start``. Its only load is ``core_rd_ready`` (line 428), loaded with
``(reads_open_next < LIMIT) && !release_pending_next``. The mutant changes no
output, by induction from reset:

- The two designs differ only in a cycle with ``release_pending`` high and
  ``release_issue`` low. Since ``release_issue = release_pending &&
  !table_full`` (line 337), ``table_full`` is high in that cycle, so all
  ``OUTSTANDING`` (4) reorder entries are busy.
- ``reads_open`` (line 419) counts up on ``read_accept`` and ``release_start``
  and down on ``entry_free``. The reorder table takes an entry on
  ``read_accept`` or ``release_issue`` and frees one on ``entry_free``. A read
  is counted from its acceptance and holds an entry from then on, and a release
  is counted from its start and holds an entry from its issue. So after reset
  ``reads_open`` is at least the number of busy entries plus
  ``release_pending``. It could be larger only if a second release started
  while one waits, and the port checks a row's done token only once its
  release has left, so its next row, and that row's release, cannot start
  before. The 4-bit count therefore stays at 5 or less and never wraps.
- In the cycle of the first point ``reads_open`` is therefore at least 5. The
  ready of that cycle was loaded at the last edge from ``reads_open_next < 4``
  with the same count, so it is low and no read is accepted. At most one entry
  frees, so ``reads_open_next`` is at least 4 and both designs load
  ``core_rd_ready`` with 0.

Every register thus takes the same value in both designs in every cycle. The
sign-off prover gives up on this mutant because the proof needs the count
bound, which holds only from reset.

The line numbers above are those of the port before its read ready was
rebuilt from prepared outcomes. In the RTL of commit ``cf06cd7`` the
mutated term is on line 447, and ``release_pending_next`` loads the three
outcomes of ``core_rd_ready`` (lines 448 to 450), each with its own count
against ``LIMIT``. We did not redo the argument for that form.

Directed requests at banks 3 and 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top 6, top 10 and tile 2 change what happens in one cycle at one bank, which
the core models' own traffic does not time. The ``readahead`` run therefore
ends with directed requests (``test_bank_rounds`` in
``tb/rde_tb_arbitration.svh``). A core model can hold the reads of its row
and send single extra reads that the test hands it. These are checked
against the data of their headers but are not counted in the row's plan.
Its writes are released one at a time through ``hold_write``. A read or
write given at one test step is accepted at the second edge after it, so
requests of one step meet at their links and banks in the same cycle.

Four dependent rows of 44 columns are staged on cores a to a + 3. Row a
stops its writes before column 42, in bank 3, and the three rows below stop
their reads before columns 24, 12 and 0 with every earlier column written.
Each of them can then read a window of the row above that is complete and
not yet overwritten, and each window holds one column pair of bank 3. The
window of core a + 1 also holds columns of banks 0, 1 and 2. Every round is
a plan of requests by step. The test fails when a request is not accepted
at its planned offset, when a write is not the planned one, or when a read
does not return after its expected number of cycles. A plan that drifts
therefore fails instead of judging another case. The rounds run on three
stagings (a = 1, 5 and 3), and each staging leaves the next row on the
next staging's core a. Run alone (``+test=bank_rounds``) they take 14,837
core cycles from power-on, and the ``readahead`` run with them 20,760 core
cycles (5.0 s on our scratch build, compiled without optimization). With
the two stagings of commit ``cf06cd7`` these were 10,568 and 16,488, and
``readahead`` took 2.7 s in sign-off's bench.

.. list-table::
   :header-rows: 1

   * - round
     - requests
     - expected returns
   * - round robin, from the input registers
     - a read of one staged core at bank 3, then reads of the other two
       accepted together, with a write of row a granted in their arbitration
       cycle (none, pair 0, pair 1 or the side pair). The reads use a pair
       that the write leaves free
     - the core first after the last winner after 8 cycles, the other after
       9
   * - round robin, from the queues
     - as above, with all three cores reading together. The first winner
       becomes the last winner, and the other two are granted from their
       queues with the write in that cycle
     - 8, 9 and 10 cycles in round-robin order
   * - lost pair, same pair
     - a read and a write of row a that want one pair meet, and row a's next
       write wants the same pair in the next cycle (pair 0 and pair 1)
     - the read after 9 cycles, ahead of that write
   * - lost pair, then a side write
     - a read loses pair 0 to a write of row a, whose next write is a side
       word, and a side read of another core reaches the bank a cycle later
     - both reads after 9 cycles. The side read waits only for the second
       beat of the side write, which was granted at once
   * - held return
     - core a + 1 reads banks 0, 1, 0 and 2 in four cycles, and its first
       read of bank 0 waits a cycle behind a read of core a + 2. The return
       link of a + 1 serves banks 0, 1 and 2 in turn, so its second word of
       bank 0 stays two cycles as the bank's return head. A second read of
       a + 2 reaches bank 0 in the first of these cycles, none in the
       second, and a read of a + 3 in the cycle after
     - each word at its own port, with the latencies measured on the RTL
       (8 to 10 cycles)

Each staging puts each of its three reading cores first after the last
winner in each of the eight read arbitrations. With two stagings (commit
``cf06cd7``) a probe in a scratch copy of the RTL printed the requests and
grants of tile 3's bank in every cycle. Each of the eight arbitrations was
taken six times in the rounds, once with each port first after the last
winner, and each write was granted in the cycle of its arbitration. Port 2
was then first only where the round robin wraps past port 5, so a copy that
dropped port 2 from the ports after the last winner passed. The third
staging puts ports 1 to 5 first after a last winner of a lower number.

On the three stagings we dropped each port in turn from ``request &
after_last`` of each of the eight arbitrations of tile 3, the form of
sign-off's top 5, in a scratch copy switched by plusargs. All 40 copies of
ports 1 to 5 fail the rounds. The 8 of port 0 pass, because bit 0 of
``after_last`` is 0 for every one-hot last winner, so that change is
equivalent.

:doc:`interface` states round robin between ports at one bank, so the order
of the first two rounds is the interface's. For a read and a write that
want one SRAM pair it leaves the order free. The lost-pair rounds hold the
bank to its own rule (``rde_bank_grant.v``): a read that lost its pair to a
write is granted in the next cycle, and only writes to that pair are held
back. The return latencies of the held-return round are those of the RTL,
as the 9 cycles of the read checks are the bench's own bound. What that
round judges is that every word reaches its own port.

Top 6, top 10 and tile 2
~~~~~~~~~~~~~~~~~~~~~~~~

- Top 6 drops port 3 from the first place after the last winner in one of the
  eight read arbitrations of tile 3, the one taken when a write has the side
  pair and an input register wins.
- Top 10 (line 116) drops bit 0 of ``buffer_count`` from ``held_waiting``.
  In a cycle with the head held, exactly one entry in the buffer and no push,
  the announcement then names the response in the read register, or
  nothing, instead of the buffered entry. When the head is taken, the named
  port's return arbiter grants the bank for the buffered entry of another
  port.
- Tile 2 inverts bit 1 of ``hold_group`` where port 1's write group is
  compared with it. After a read lost pair 0 to a write, port 1's side writes
  are held back in the next cycle instead of its pair 0 writes, and after a
  lost pair 1 none of its writes are held back. The read can then lose again.

Each mutation was made by hand in a scratch copy of the RTL and switched on
by a plusarg, top 6 in ``u_tile3.u_bank.u_grant.u_read_not2_with``, top 10
in ``u_tile0.u_bank.u_response_fifo`` and tile 2 in the bank grant of every
tile, as sign-off's mutated tile stands in all six. The copy kept the RTL's
own checks. The directed rounds alone (``+test=bank_rounds``) of commit
``cf06cd7`` gave:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - RTL
     - ``BENCH PASS``
   * - top 6
     - ``bank 3 round robin after core 2, reads in the input registers,
       write to pair 2: core 3's read of row 2 column 18 word 3 returned
       after 9 cycles, expected 8``
   * - top 10
     - core 3's second read of bank 0 never returned, and the round failed
       200 cycles later (``1 directed requests not accepted or not
       returned``, a first wording of the message). The word went to port 4, and the RTL's checks in
       the response FIFO, the crossbar and port 4's reorder table also
       failed (run with ``+verilator+error+limit+1000`` so that the bench
       went on)
   * - tile 2
     - ``bank 3: core 2's read of pair 0 lost to a write, followed by a
       write of the side pair: core 3's read of row 2 column 18 word 16
       returned after 10 cycles, expected 9``

On the three stagings (commit ``9afce35``) the same copies fail in the same
rounds, top 6 and tile 2 with the same messages (top 6's now says ``reads
from inputs``), and top 10 with ``bank 0: a return head held two cycles with one response
behind it: core 3's read of row 2 column 12 word 1 not returned after 200
cycles``. The RTL passes.

Sign-off's figures below are those of commit ``cf06cd7``, with two
stagings. The three stagings were run only on our scratch build, and
sign-off was not run again on them.

Flat timing and clock skew
--------------------------

Sign-off times the top with the tile's Liberty view, so it sees neither the
paths inside a tile nor the tiles' registers in its clock figures. Two
checks of our own cover the flat design. Both read the top's netlist,
written from its final database, with the routed tile's netlist linked into
each of the six instances. The top's parasitics come from its own SPEF, or
are extracted from the final database with the platform's rules, and each
instance reads the tile's SPEF by path (``read_spef -path u_tileK``). The
platform has one set of extraction rules, so each SPEF serves both corners.

.. list-table::
   :header-rows: 1

   * - check
     - measures
     - target
     - run
     - test
   * - ``flat-timing``
     - worst setup and hold slack and TNS in ``func`` and ``shift``, at SS
       and at FF, one session for each mode and corner
     - 0 ps
     - ``make flat-timing``
     - ``make test-flat-timing``
   * - ``clock-skew``
     - insertion delay, skew across the design for each clock, and skew
       inside each tile instance, at SS in ``func``
     - 650 ps, 120 ps, 60 ps
     - ``make clock-skew``
     - ``make test-clock-skew``
   * - ``view-readback``
     - the tile's SS and FF views against its netlist and SPEF alone, at
       every port and the clock pin (:doc:`integration`, Tile timing views)
     - 10 ps either way
     - ``make view-readback``
     - ``make test-view-readback``

``make timing-checks`` runs both. The inputs are make variables
(``FLAT_TOP_DB``, ``FLAT_TILE_NETLIST``, ``FLAT_TILE_SPEF``,
``FLAT_TOP_SPEF``) that default to ``build/birzai_rde/layout/final.odb``, ``build/rde_tile/layout/final.v``
and ``final.spef``, and ``build/birzai_rde/layout/final.spef`` where the top
writes one. A missing input stops the run. Sessions are independent, so
``make -j2`` runs two side by side.

Constraints
~~~~~~~~~~~

Each session reads the top's constraints of its mode, then
``constraints/flat_tiles.sdc``. The tile's own constraints add three things to
the top's:

- The 10% derates on the SRAMs, whose views are typical only. These are
  carried over in ``constraints/flat_tiles.sdc``.
- Case analysis on ``scan_en`` and ``test_mode``. The top holds the same
  ports, which reach the tiles through buffers alone, so no copy is needed.
  Each session counts every load of each tile's ``scan_en`` and
  ``test_mode`` and every scan enable (``SE``) in the tile, and the check
  stops if one of them does not carry the mode's value.
- Port budgets, which the real paths replace.

Port budgets count from the mean clock arrival at the registers, and in a
flat run that mean is taken over the tiles' registers too. Port paths
therefore read differently from the top's sign-off, and the report gives the
worst setup and hold slack of each interface apart. It also gives the
crossbar crossings between every ordered pair of tiles (review R10), as
tables of setup slack at SS and hold slack at FF.

Interfaces
~~~~~~~~~~

Each path falls in the first interface of this list that takes it. Ports
are sorted by the name patterns ``FLAT_CORE_PORTS`` and ``FLAT_WEST_PORTS``,
and a tile pin is a crossbar pin when ``FLAT_CROSSING_INPUTS`` or
``FLAT_CROSSING_OUTPUTS`` names it.

.. list-table::
   :header-rows: 1

   * - interface
     - paths
   * - core inputs
     - from a ``core{k}_*`` input
   * - west and other inputs
     - from ``row_start_*``, ``disp_*``, ``ahb_*``, ``rst_*``, ``scan_*`` or
       ``test_mode``
   * - core outputs, west and other outputs
     - from a register to an output of the same patterns
   * - crossbar into tiles
     - from a register, through a tile's crossbar input, to a register
   * - other links into tiles
     - the same through any other tile input (grants, tokens, control, reset)
   * - crossbar out of tiles
     - from a tile register, through a tile's crossbar output, to a top
       register or clock gate
   * - other links out of tiles
     - the same through any other tile output
   * - top registers
     - between the top's own registers and clock gates
   * - inside the tiles
     - from a tile's register to an end in the same tile

The list covers every path that starts at a sorted port or a register. A
port that no pattern takes, a pattern that takes no port and a path from any
other startpoint are printed as unclassified, and the check then stops with
exit 2, as it does for a report without a figure for every interface.

``make interface-slack`` prints the same interfaces for each mode and corner
beside sign-off's, from a run of its slack group (``SIGNOFF_SLACK_DIR``,
default ``build/signoff/birzai_rde``). Sign-off's table of endpoints gives
the worst path of each endpoint with its startpoint, and the script sorts
these by the same rules and checks that their worst setup and hold are the
ones that the run's ``report.json`` states. An interface that is never the
worst at any endpoint shows no sign-off figure, and sign-off has none for
the inside of a tile. Sign-off's paths end at the tile pins, where the flat
check follows them to the tile's registers.

Hold padding
~~~~~~~~~~~~

``make hold-padding`` follows each core input from its port through
buffers and inverters to the first pins that its net reaches (a tile pin, a
register or other logic), on the top netlist and parasitics of the flat
check and the tile's view of each corner. Hold repair names its buffers
``hold<N>`` (``PADDING_NAMES``). The count prints the hold buffers by input
group and by core, each counted once, with the sum of their own cell delays,
early at FF and late at SS. An end of an unknown kind stops it with exit 2.

Clock arrivals
~~~~~~~~~~~~~~

The arrival at a flop or SRAM clock pin is that of the rising edge, midway
between its early and late arrival, at SS with the constraints' 5% derates
on cells and nets, measured from the clock port. This is how sign-off takes
clock latency. Clock gates are no sinks. Insertion delay is the largest
arrival. Skew is the spread of arrivals of one clock across the design, and
inside each tile instance. The check also prints, without judging it, the
latest late arrival less the earliest early one.

Misses and exit codes
~~~~~~~~~~~~~~~~~~~~~

Each script (``scripts/checks/flat_timing.py`` and ``clock_skew.py``) exits
0 on a pass, 1 on a miss and 2 when it cannot run: a missing or cut report,
an unparsed line, a case value that does not reach a tile, or a fault of the
script itself. A miss prints a line ``MISS KEY FIGURE``, with keys such as
``flat-timing-func-SS-setup`` or ``clock-skew-u_tile3-clk_core``. The make
targets run each script through ``scripts/checks/run_check.py``, which passes
exit 1 only when every missed key stands in ``signoff/pending`` (a key
without a colon, its figure in the reason), and never passes exit 2.

Tests
~~~~~

The tests time a small top (``tests/cases/timing``) with two instances of a
small tile, each with a hand-written SPEF, through the same session script,
and take about 35 seconds in all. CI runs them with ``make test-timing-checks``.

.. list-table::
   :header-rows: 1

   * - case
     - expected
   * - the good tile
     - both checks pass
   * - 40 buffers between two registers of the tile
     - ``flat-timing`` exits 1 on ``flat-timing-func-SS-setup``
   * - one register clocked through four more buffers
     - ``clock-skew`` exits 1 on ``clock-skew-u_tile0-clk_core``
   * - one tile's ``scan_en`` driven by a register, so that case analysis
       does not reach it
     - ``flat-timing`` exits 2
   * - a session report that stops early, an arrival line without figures
     - exit 2
   * - the setup miss through the runner, not listed and listed as pending
     - exit 1, then 0; a cut report exits 2 even where its key is listed
   * - the good case's worst path of each interface
     - the expected start and end in each, ``none`` where the small top has
       no such path
   * - a port outside the patterns, an unknown interface, a missing one
     - ``flat-timing`` exits 2
   * - a hand-written sign-off table of the small top beside its session
     - ``interface-slack`` prints its figures in the expected rows; an
       unsorted startpoint, an unknown line and a wrong stated worst exit 2
   * - a core input through a port buffer and two hold buffers to a tile
     - ``hold-padding`` counts two; an end of no known kind and a cut report
       exit 2

Development run
~~~~~~~~~~~~~~~

The top is not routed yet, so these are figures of a development run on
the routed tile's ``final.v`` and ``final.spef`` and a top global-route
database built against an earlier tile view, with the top's parasitics
estimated from its placement (``make -j2 timing-checks
FLAT_INPUTS=build/inputs``). They are not sign-off figures. Each session
took 23 to 33 s and 2.8 GB, and both checks 51 to 63 s from a clean folder.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, TNS (ps)
     - hold WNS, TNS (ps)
     - ``clk_core`` register paths, setup and hold (ps)
   * - ``func``, SS
     - -251.5, -19,375
     - -157.8, -5,644
     - -130.3, -19.4
   * - ``func``, FF
     - -18.1, -29
     - -110.7, -24,451
     - +265.1, -40.1
   * - ``shift``, SS
     - +4909.7, 0
     - -157.8, -5,699
     - +8950.7, -19.4
   * - ``shift``, FF
     - +5296.9, 0
     - -110.7, -24,508
     - +9346.1, -40.1

The register paths that miss run between the top and a tile. At SS a tile
register that the top reads (``u_tile2/busy`` to ``u_core_control.idle``)
misses setup by 130.3 ps, and at FF a top register that a tile reads
(``u_core_control.clear_error`` to ``u_tile3/clear_error``) misses hold by
40.1 ps. Both follow from the clock arrivals below. The worst setup and hold
ends of all are port paths (``disp_ready`` into a clock
gate enable, and ``disp_valid`` and ``row_start_ready``), whose budgets count
from a mean arrival that the tiles' registers now dominate. The worst
crossing misses setup at SS by 53.7 ps (``u_tile2`` to ``u_tile3``), and the
worst crossing hold at FF is +80.5 ps. The largest insertion delay is
555.4 ps, at an SRAM of ``u_tile5``. Skew is 322.8 ps across the design,
because the top's registers are clocked about 255 ps ahead of the tiles' in
this database (mean arrivals of 245 ps and 500 ps), and 60.8 ps inside each
tile, from a reorder-table register to an SRAM clock pin.
