Design review
=============

The plan was reviewed before any design work by reading it against the
requirements, and again after the first runs. Each row gives the failing
case, its severity, the fix that the design carries and the test or run
that covers it. Bench runs are named by their ``+test`` argument (see
``design.json``); models are described in :doc:`models`.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Reads and writes share one ``OUTSTANDING`` count. In the wavefront a
       port reads and writes a border per CTU, which gives 44 to 48 cycles
       per border each way against 30.
     - high
     - Separate read and write counts, each ``OUTSTANDING``, and per-port
       read and write queues in every bank.
     - ``workload`` (figures), model ``rde_bank_pipeline``
   * - R2
     - One request link per port and one grant per bank per cycle: at least
       38 cycles per border.
     - high
     - A read link beside the write link, and a bank grants one read and one
       write per cycle on different SRAMs.
     - ``workload``
   * - R3
     - The first row of a new picture overtakes the previous picture's last
       row and overwrites a slot that row has not read. A picture one CTU
       wide never releases row 1.
     - high
     - A border write is eligible only on the row above's complete border or
       its own row in progress. Every row writes every column. Release on
       two columns, all of a narrower row, or done.
     - ``pictures``, model ``rde_messages``
   * - R4
     - Back-to-back side words put two addresses on the single-port 256x64
       pair in one cycle.
     - high
     - One beat per cycle on the pair, no grant into a busy pair, and cores
       interleave side and sample words.
     - ``links`` (latency and data), RTL assertion on the pair, model
       ``rde_bank_pipeline``
   * - R5
     - The scoreboard had no empty state, so a read-ahead of row 0 returned
       unwritten data.
     - high
     - Reset and flush set every slot to the row before the next one, and a
       first row reads nothing (S1).
     - ``readahead``, ``xcheck``
   * - R6
     - A core reset alone left the fabric's copy of the configuration stale,
       and a fabric reset during a write could mix two words.
     - high
     - Configuration lives in the core domain. The crossing's held word is
       not reset. A write during core reset ends with ERROR.
     - ``reset_core``, ``reset_fabric``, ``registers``
   * - R7
     - A request with a wrong row is never eligible and stops the block. A
       duplicate done token shifts display order.
     - medium
     - Each port checks requests and done tokens against its relayed row,
       flags failures and returns zeros or drops them.
     - ``registers`` (error injection)
   * - R8
     - A core that holds ``ret_ready`` low until its next write is accepted
       deadlocks the port through a shared count.
     - medium
     - Reads and writes have their own counts. Writes never wait on
       ``ret_ready``.
     - ``ret_ready``
   * - R9
     - Synchronous reset acts at the next edge, so registered ready and
       valid outputs stay high while reset is asserted.
     - medium
     - Outputs gated by reset, from the synchronized reset (S5).
     - ``reset_async``, ``reset_core``
   * - R10
     - Read return from bank 5 to port 0 across the spine misses the cycle at
       SS.
     - high
     - Reorder table at the port's inner edge, crossbar without
       combinational round trips (R12).
     - Top placement, ``runs/top-place-1.rst`` and later records
   * - R11
     - The IR-drop share of the top can be missed with bumps 50 um apart.
     - medium
     - Split 0.3% tile and 1.7% top, bumps at their real size, gated queue
       entries.
     - Static IR run at each level (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - After a reset or flush, rows 0 and 1 both start slices and row 1
       takes a free slot first. Row 0's write then finds a slot that holds
       neither its row nor the row above, and hangs.
     - high
     - Border slots have no free state: reset and flush set each to hold the
       row before the next row complete.
     - ``corners`` (first part), model ``rde_messages``
   * - S2
     - The first row after a flush releases a context set that the flush
       cleared. The release never becomes eligible and later reads of that
       port queue behind it.
     - high
     - The dispatcher marks the first row after a reset or flush, and its
       port sends no release and accepts no read.
     - ``corners`` (second part), ``pictures``, model ``rde_messages``
   * - S3
     - Row numbers wrap at 4096, not a multiple of 6, so rows 4092 and 0
       share a context slot while both are active and can deadlock.
     - high
     - Rows count modulo 4080.
     - ``wrap`` (rows 4060 to 4099, dependent across 4079 to 0)
   * - S4
     - A border write can overtake an accepted read of the same column, and
       the read then never becomes eligible.
     - medium
     - Rule 2 for cores: the first write of a column waits for all read
       data of that column. Asserted in every core model of the testbench.
     - every run (core model assertion)
   * - S5
     - Gating ready and valid outputs with the raw asynchronous reset
       changes them at any time at receivers that still run.
     - medium
     - Both reset edges synchronized; the landing register resets the logic
       and gates the outputs.
     - ``reset_async``, ``reset_core``
   * - S6
     - Side words already take the 9 cycles, so the reserved landing
       register would break the read latency.
     - medium
     - The second beat goes straight from the SRAM into the response
       register: side words take 8 cycles.
     - ``links`` (latency), RTL assertion

Model counterexamples
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - A row's last word-14 write is granted after its done token, and its
       progress pulse is counted for the next row on the port, so a
       dependent row is handed out one column early.
     - medium
     - Progress pulses count against the row that made them.
     - ``workload`` and ``pictures`` with the dispatch check; model
       ``rde_messages`` (``FILTER_STALE_PROGRESS``)
   * - M2
     - A core that reads nothing sends its done token while the release of
       the row above still waits, and the port loses the row to release.
     - medium
     - The release is held apart from the active row and issued ahead of
       the row's reads, and the port checks the row's done token only once
       the release has left.
     - ``corners``, ``ret_ready``; model ``rde_messages``
       (``DONE_AFTER_RELEASE``)
   * - M3
     - A busy 256x64 pair held back only reads, so two context writes in a
       row selected it twice in one cycle.
     - high
     - A busy pair holds back writes too.
     - RTL assertion on the pair; model ``rde_bank_pipeline``
       (``BUSY_STALLS_WRITES``)

Layout review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R12
     - At the first top placement the crossbar's ready handshakes made a
       round trip from a tile to the middle of the spine and back within the
       cycle, about 100 ps short at far tiles after repair. The return data
       waited for arbitration and a select fanout to 256 bits in series with
       the die crossing (65 ps short). A further read stage would raise the
       read loop to 10 cycles and the product of cycles and outstanding
       reads to 192, over 180.
     - high
     - Read requests are broadcast to the banks with no arbitration. Write
       and return links have registered arbiters that predict each source's
       output register from a one-item announcement, so no ready crosses
       the die. Writes gain one cycle; reads keep theirs.
     - Top placement after the change, ``workload`` figures
   * - R13
     - The workload (six wavefront cores, 24 columns) measured 36 cycles per
       border each way at ``OUTSTANDING`` 6, a product of 216 against 180.
       Each core runs ``WIDTH / 6`` columns behind the one above, so two
       cores often read one bank, which returns one word per cycle. A port
       there gets half a word per cycle whatever its credits, so the product
       is about ``38 x OUTSTANDING``. A credit-bound port's product is
       ``19 x`` its read loop, which was 9 cycles with no contention.
     - high
     - ``OUTSTANDING`` set to 4, a read checked and mapped in its accepting
       cycle (loop 8), and a response FIFO that lets a bank stream one read
       a cycle. Measured: 40 and 41 cycles (products 160 and 164). A tile
       then has about 40,000 cells against the estimate of 43,000.
     - ``workload`` (figures)
   * - R14
     - After the tile's clock tree the write data register's clock gate was
       clocked about 118 ps ahead of the register mean, and its enable came
       straight from ``bwr_valid`` at the tile's inner edge. The enable
       missed setup by 72 ps at SS, and no tree kept that gate late.
     - medium
     - The bank's write data register loads every cycle. The link carries
       zeros when it has no write, and the data is read only in the cycle
       after ``bwr_valid``, so behaviour at every port is unchanged. The
       extra clock power is that of 256 flops a bank.
     - ``runs/tile-route-1.rst``; bench ``links`` and ``workload``

Crossbar and credit review
--------------------------

The registered arbiters with announcements and the broadcast reads (R12)
came after the plan's review, so we checked four cases against them. Each
test runs inside an existing sign-off run, named in brackets, since the
bench has its twelve runs. Each check was seen to fail once on a scratch
copy of the RTL or the bench with the hazard put in, which was not kept.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 22 16 16

   * - id
     - case
     - severity
     - fix
     - test or run
     - result
   * - R15
     - A source's output register feeds six links and moves on any of their
       grants. An arbiter that predicted it from its own last grant alone
       would not see the load when another link took the register, with two
       ports reading one bank, or a port whose writes change bank between
       words. The plan said "its own last grant", and the RTL gives every
       arbiter all grants of the source (``taken``).
     - medium
     - Plan wording. The RTL is unchanged.
     - ``shared_banks`` (``links``): 24 rows of 24 columns, each taking its
       columns in pairs from two banks with reads alternating word by word,
       odd rows paired one bank over, so that two ports share a bank and each
       reads another. Writes change bank at every column and at the context
       set. Data and order are checked by the core models, and the watchdog
       catches a word that stays.
     - Passes. Run alone: 2,822 cycles in which two ports share a bank and
       each reads another, 562 bank changes in writes, 6,203 cycles. A bank's return
       register went to another port in the next cycle 3,643 times, and a
       write register to another bank 83 times. With the arbiters' own grant
       alone (scratch copy) data and order stay right, because an arbiter
       that sees no load of its own reads the register itself, which then
       holds the other link's item. Each change of destination loses a
       cycle instead: no take in the next cycle, 7,000 cycles for the test,
       and 52 cycles per border in the workload, which fails its throughput
       check (208). With no grant at all the crossbar's assertion fails at
       the first write, and without the RTL checks the test hangs. On the
       routed top of ``6155f5d`` (slow corner alone, ECO stage's
       extraction) a grant register reaches another arbiter's grant
       register with +58.3 ps of setup slack, since the arbiters stand
       together in the middle of the spine, and the far tiles' ``pwr_grant``
       pins with +5.6 ps (``u_tile2``).
   * - R16
     - A context release waits in the bank's per-port read queue and
       returns nothing. Without a read credit, a blocked release and
       ``OUTSTANDING`` reads to the same bank would overflow that queue.
     - high
     - The RTL gives the release a reorder entry and a credit. Stated in
       the plan and the interface.
     - ``release_credit`` (``corners``): row A writes its context set late
       and slowly, and the independent row below reads A's border from
       column 0, in the bank of A's context slot. The queue's overflow
       assertion is in the RTL.
     - Passes: the release waited 845 cycles with 3 reads behind it and no
       data returned. With the release holding no credit (scratch copy, one
       more reorder entry) the bank queue's assertion fails in port 1's read
       queue of bank 0, while the workload still passes.
   * - R17
     - Adjacent rows of a steady wavefront run about ``WIDTH / 6`` columns
       apart, so the number of ports sharing one bank depends on the width
       (two at 24 and 120, three at 36, 108 and 180, six at 72 and 144). The
       workload measured 24 columns only.
     - medium
     - The workload runs at the product's 120 columns, and the plan gives
       throughput against width, with three- and six-way sharing as a limit
       of the bank mapping.
     - ``workload`` (12 rows at 120 columns, rows 1 to 5 started
       ``WIDTH / 6`` behind), ``make bench-widths`` (36 rows at 24 to 180
       columns)
     - 40 and 40 cycles per border at 120 (product 160). From 40 to 44 at
       the other widths, the most at 72 columns (176). The rows did not keep
       their alignment, and the aligned figures of 57 and 114 cycles were
       not reached.
   * - R18
     - A reorder entry frees when its word moves into the return register.
       With ``ret_ready`` held low one word waits there and four more reads
       are accepted, five against the ``OUTSTANDING`` of the interface.
     - low
     - The interface states the bound as it is, ``OUTSTANDING`` + 1 accepted
       and not returned while a word waits on ``ret_data``. The requirements
       ask for no harder bound.
     - ``return_bound`` (``ret_ready``): ``ret_ready`` held low on a reading
       port for 200 cycles, reads counted at the port
     - 5 reads accepted and not returned, ``rd_ready`` low. Held to
       ``OUTSTANDING`` as the interface stated before (scratch copy of the
       bench), the test fails on the RTL with the same 5.

Register review
---------------

A directed simulation showed that a flush written while ``ENABLE`` is set
can meet a row start. We put the case in the bench, saw it fail on the RTL,
and changed the register logic.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 22 16 16

   * - id
     - case
     - severity
     - fix
     - test or run
     - result
   * - R19
     - ``STATUS.IDLE`` is registered, so a flush written with ``ENABLE``
       set is taken when the engine takes a row start in the cycle before
       the flush is applied. The dispatcher hands that row out in the cycle
       in which the flush reaches the banks, as neither a first row nor a
       flushed one, and its context read or release is never granted.
     - high
     - A ``FLUSH`` write while ``ENABLE`` is set ends with ERROR and changes
       nothing, as one while ``IDLE`` is clear does
       (``rde_core_control.v``). Rule 7 already asks software to clear
       ``ENABLE`` first.
     - ``flush_enabled`` (``registers``): a dependent row start taken from
       two cycles before to two cycles after the flush is applied, with
       ``ENABLE`` set and with it clear, then a flush and a picture
     - Passes. Before the fix the flush with the row start one cycle ahead
       ended with OKAY, and the row hung on core 3 with 4 reads outstanding
       until the watchdog stopped the run after 4,000 cycles without a
       transfer.

Third closure review
--------------------

The sixth routed top was read against the requirements and the plan, with
its record, the pending list, the constraints notes, the grid script and the
die picture. The results name the layouts of this round
(``runs/top-route-7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 22 16 16

   * - id
     - case
     - severity
     - fix
     - test or run
     - result
   * - E1
     - The M8 mesh was a 10 um pitch from 2.0 um, so the north port band
       had no ground strap above it and the south band no supply strap.
       The band's M7 stops at the tile edge, so its ground rails reached
       the mesh only along the band: 14.3% drop on VSS.
     - high
     - M8 pairs fitted to the die (``doc/plan.rst``, Power): 0.96 um straps
       0.56 um apart on a 6.04 um pitch, one pair inside each band.
     - Sign-off ``ir`` on the new grid, drop map of both bands before and
       after (``make top-drop-map``)
     - VSS 15.02% on the old mesh, 0.62% on the new one (first layout),
       VDD 0.41% and 0.31%; kept layout in ``runs/top-route-7.rst``
   * - E2
     - The top padded hold on the core inputs between its port buffer and
       the tile pin, on the stem that feeds both the tile's short branches
       and its read check, and cost ``core_rd_addr[16]`` its setup.
     - high
     - The tile's least core input delay is -60 ps, so the tile pads its
       short branches, and its core input delay 400 ps
       (``doc/constraints.rst``, Least delays and Core links).
     - Hold buffers on the core inputs per level, flat check and sign-off
       slack at every core input
     - The cause holds (fan-out of ``core_rd_addr[16]`` in
       ``runs/top-route-7.rst``). Hold buffers on the core inputs: top
       1,295 to 0, tile 3,061 to 5,041. The flat check still misses at
       ``core_rd_addr[16]`` (-5.8 ps on the kept layout), where the port
       buffer and the flat derates cost 45 ps against the tile's 35 ps; a
       tile built for 400 ps stopped the top's route stage
   * - E3
     - The registers' branch was a chain of buffers side by side, 89% cell
       delay, so the registers came 23.6 ps further ahead of R at FF than
       at SS. The pending row said no delay could centre both corners,
       though the spread was inside the 30 ps window.
     - medium
     - A chain of wire stages set by bisection at R's centre between SS
       and FF, on placement and again on the global routes.
     - Own clock check at SS and FF, the chain's cell and wire delay
     - Pass: +14.5 ps at SS and +8.3 ps at FF on the kept layout, +1.9
       and -5.2 ps on the first (was +5.8 and -17.8 ps)
   * - E4
     - A release run that starts after layout work in the same session
       cannot end in it.
     - high (schedule)
     - Closure and release are separate pieces of work, and the release
       run opens a session of its own.
     - The release record
     - open: the release run follows this round
