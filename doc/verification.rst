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
       fast, a picture one CTU wide, width changes with flush
   * - ``links``
     - side words in the specified order, a context read waiting on a
       context write, the 9-cycle read latency on every bank; two ports
       sharing a bank while each reads another, writes changing bank at
       every column (review R15)
   * - ``readahead``
     - reads issued before their data exists after reset and after a flush
       with the row counter at 0
   * - ``registers``
     - register map, ERROR cases, error injection on every port (wrong row,
       bad kind, column and word out of range, duplicate done token), a
       release behind a full read table; a row start taken from two cycles
       before to two cycles after a flush is applied, with ``ENABLE`` set
       and clear (review R19)
   * - ``ret_ready``
     - a core that holds ``ret_ready`` until its next write is accepted;
       ``OUTSTANDING`` + 1 reads accepted with ``ret_ready`` held low
       (review R18)
   * - ``corners``
     - two independent rows after reset with the lower one faster, a first
       row after a flush; a release waiting for its context set with
       ``OUTSTANDING`` - 1 reads behind it (review R16)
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
branches at commit ``8c9c820`` (RTL of ``abd476a``), against 90%. The RTL
is frozen (``doc/plan.rst``, RTL freeze), and CI's ``bench-top`` step runs
the coverage check with the bench and the mutants.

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
worst slack of register paths (by clock) and of input and output paths
apart. It also gives the crossbar crossings between every ordered pair of
tiles (review R10), as tables of setup slack at SS and hold slack at FF.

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
and take about five seconds. CI runs them with ``make test-timing-checks``.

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
