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
     - 48 dependent rows of 24 columns on six cores, reading and writing in
       the same window; prints the throughput figures and gives the
       activity for power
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
       fast, a picture one CTU wide, width changes with flush
   * - ``links``
     - side words in the specified order, a context read waiting on a
       context write, the 9-cycle read latency on every bank
   * - ``readahead``
     - reads issued before their data exists after reset and after a flush
       with the row counter at 0
   * - ``registers``
     - register map, ERROR cases, error injection on every port (wrong row,
       bad kind, column and word out of range, duplicate done token), a
       release behind a full read table
   * - ``ret_ready``
     - a core that holds ``ret_ready`` until its next write is accepted
   * - ``corners``
     - two independent rows after reset with the lower one faster, a first
       row after a flush
   * - ``wrap``
     - rows 4060 to 4099, dependent across 4079 to 0, and queued bank
       lookups on rows with high row-number bits

Every core model asserts rule 2 of :doc:`interface` on its own traffic.
The RTL asserts that a bank grant selects its SRAM in the next cycle, that
the 256x64 pair takes one access a cycle, that queues never overflow, and
that the crossbar grants only items that wait in their output registers.

Results
-------

Figures from ``signoff run`` with ``--only lock,design,bench,mutants`` at
commit ``abd476a``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``border_read_cycles`` x ``outstanding``
     - 40 x 4 = 160
     - 180
   * - ``border_write_cycles`` x ``outstanding``
     - 41 x 4 = 164
     - 180
   * - mutants caught, top (all, control)
     - 26 of 30, 17 of 20
     - 85%, 70%
   * - mutants caught, tile (all, control)
     - 28 of 30, 20 of 20
     - 85%, 70%

``signoff run --only coverage`` at the top gave 99.7% of lines and 99.3% of
branches at commit ``8c9c820`` (RTL of ``abd476a``), against 90%. Coverage
joins CI at RTL freeze, which has not been declared.

Surviving mutants
-----------------

These mutants survive and no test catches them. Each is listed with the
reason that we found no check the specification supports.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why it survives
   * - top 94, ``rde_core_port.v`` release issue term
     - a release is held one cycle longer while the read table is full
     - ``rd_ready`` is already low whenever this happens, so nothing at the
       ports changes; the prover gave up on it
   * - top 8, ``rde_read_match.v`` pending select
     - a read arriving at an empty queue takes the queued path
     - costs two cycles; the read still returns within 9
   * - top 98, ``rde_scoreboard.v`` pending count
     - a waiting read is granted a cycle later
     - the specification bounds only uncontended reads
   * - top 10, ``rde_response_fifo.v`` count term
     - a one-cycle gap on the return link under contention
     - no bound on contended returns
   * - top 9 and tile 26, ``rde_bank_queue.v`` last entry
     - a write is not seen to continue the previous one, a one-cycle gap
     - too small for the throughput check to see
   * - top 6, top 105 and tile 2, grant fairness
     - the order between ports, or between a read and a write on one SRAM
     - the specification leaves that order free
