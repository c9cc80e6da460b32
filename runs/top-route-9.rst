Top, ninth routed run: both levels laid out again on the repaired RTL, and whole sign-off runs at both levels
=============================================================================================================

The RTL of ``c8f7388`` repairs two faults: a core port now checks a row's
done token only once the row's context release has left, and the
dispatcher counts each row's completed columns against ``WIDTH`` as it
stands. The tile changed by one term of the done check and the top by the
dispatcher's column counts, so both levels were synthesized and laid out
again from the start; an ECO of either netlist was not tried. All layouts
were built on a new machine at the pinned thread counts (8 for the layout
stages), from an empty build folder.

Layouts of this round
---------------------

.. list-table::
   :header-rows: 1

   * - layout
     - flow
     - change against the one before
     - outcome
   * - tile 1
     - ``795fa84``
     - repaired RTL
     - sign-off ``slack`` (``--only``): setup +2.5 ps, hold -4.5 ps at FF
       in both modes, ``core_rd_addr[24]`` to ``prd_req[21]``, 2 endpoints;
       the ECO stage read the same path at +2.3 ps
   * - top 1
     - ``795fa84``
     - on tile 1
     - final global route -72.1 ps at ``u_tile3/pwr_grant``, below the
       route stage's limit of -60 ps, stopped (the dispatcher then read
       -104.7 ps at the tree stage and was registered in ``c8f7388``)
   * - top 2
     - ``795fa84``
     - registered dispatcher counts, tile 1
     - final -54.6 ps, TNS -2,135 ps, at ``u_tile3/pwr_grant`` and the
       crossbar links into tiles 0, 2 and 5
   * - tile 2
     - ``c8fd52e``
     - port-driven D pins below 10 ps padded in the ECO stage (4 buffers)
     - sign-off ``slack``: +2.5 ps, +2.9 ps
   * - top 3
     - ``c8fd52e``
     - on tile 2
     - final global route -74.7 ps at ``u_tile3/pwr_grant``, stopped
   * - tile 3
     - trial, not kept
     - grants' budget 340 ps (the OR of six grant bits included)
     - the tile's own global route at -36.5 ps setup and -23.3 ps hold,
       stopped
   * - tile 4 (kept)
     - ``a720451``
     - grants' least delay 40 ps, budget 260 ps
     - below
   * - top 4 (kept)
     - ``6a035c7``
     - on tile 4, route stage's limit -80 ps
     - below

Tile 1 against the tile of ``7d70811`` (rebuilt on this machine, SS views,
worst arc of each port group): ``pwr_grant`` setup +46.1 / +16.1 ps (fall /
rise), ``core_ret_data`` clock to output +56 ps, ``bret_data`` +12 ps, the
crossbar inputs' setup -58 ps and the core inputs' -26 ps; the tile's clock
tree is 25 to 42 ps longer. The tile's worst grant path runs from
``pwr_grant`` into the write buffer's count flops through six hold buffers
(137 ps), which serve the core inputs with their least delay of -60 ps. A
least delay of 5 ps on the grants asked for padding that the top's grant
path (a register, the OR of six grant bits and the wire) never needs; at
40 ps ``bret_grant``'s setup time fell by 50 ps but ``pwr_grant``'s did not,
since its worst path takes the count flops' padding.

Tile
----

.. list-table:: Stage figures of tile 4 (stage logs)
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - +33.7 ps, 62.5% used, 46,372 cells, SLVT 15.9%
   * - tree
     - -2.2 ps setup, +0.5 ps hold
   * - route
     - -15.1 ps setup, +2.1 ps hold
   * - setup ECO (SS alone)
     - -1.0 ps
   * - ECO (both corners loaded)
     - +0.7 ps setup, -1.6 ps hold; 3 clock buffers sized for slew; no data
       input below its margin

The tile's first whole run (``-j 6``, beside the top's) failed on three
checks. ``design``: the bench had 14 runs, where sign-off takes at most 12;
the two new directed tests now end the ``ret_ready`` and ``pictures`` runs
(``cbce96c``). ``sdc``: the declared budget of the grants still read 5 ps
(``ac2015f``). ``clocks``: one clock pin at 60.027 ps of slew at TT against
60 ps. The ECO stage sizes a clock net's driver where a pin exceeds 66 ps at
SS, and this pin stood just under it; the tile is kept as built, because the
top was laid out on its views, and the pin is listed in ``signoff/pending``.

The second whole run (``-j 6``, ``--record``, commit ``ac2015f``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  crossings    2 of 2 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 644 s
   PASS  electrical   13 of 13 items passed, 645 s
   PASS  slack        36 of 36 items passed, 646 s
   PASS  corners      11 of 11 items passed, 646 s
   PASS  rtl          6 of 6 items passed, 831 s
   PASS  macros       11 of 11 items passed, 899 s
   PASS  coverage     3 of 3 items passed, 1102 s
   PASS  bench        15 of 15 items passed, 1126 s
   PASS  routing      5 of 5 items passed, 1432 s
   PASS  power        3 of 3 items passed, 1708 s
   PASS  exceptions   3 of 3 items passed, 1917 s
   PASS  constrained  19 of 19 items passed, 1918 s
   OPEN  clocks       8 of 10 items passed, 1918 s
           fail slew/func/TT: 60.027 ps (at most 60), u_core_port.u_write_buffer.g_entry[1].data[234]$_DFF_P_/CLK; 1 of 13870 pins over [open: the pending row]
           fail slew/shift/TT: 60.027 ps (at most 60), same pin [open: the pending row]
   PASS  sdc          20 of 20 items passed, 1921 s
   PASS  ir           2 of 2 items passed, 2012 s
   PASS  drc          3 of 3 items passed, 2013 s
   PASS  gatesim      24 of 24 items passed, 2120 s
   PASS  mutants      2 of 2 items passed, 2192 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rde_tile (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +7.9 ps at SS and hold +5.0 ps at FF in both modes; IR drop 0.20%
(1.40 mV); power 46.90 mW; clock latency 328 ps, skew 31.3 ps, port skew
14.6 ps; cell area 10,366 um2 (9,785 before), wire 664,392 um.

Top
---

.. list-table:: Stage figures of top 4 (stage logs)
   :header-rows: 1

   * - stage
     - figure
   * - tree stage
     - tile clock pins 292.9 to 295.7 ps at SS (2.8 ps); registers against
       R -0.3 ps at SS, +16.5 ps at FF
   * - global route, chain set again
     - registers against R +1.0 ps at SS, -0.9 ps at FF (8 stages)
   * - global route after two repair rounds
     - -47.0 ps at ``u_tile3/pwr_grant``
   * - final global route of the whole design
     - -74.3 ps, 7 overflow regions
   * - detailed route
     - -62.1 ps, 0 router violations
   * - setup ECO (SS alone)
     - -59.5 ps, TNS -6,937 ps
   * - functional ECO
     - -59.5 ps, 60 pins over their slew limit after the test pins' repair
   * - shift ECO
     - 0 pins over the slew limit, hold +2.2 ps in shift

The top's whole run (``-j 8``, ``--record``, commit ``6d8abf2``, beside the
tile's first run):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    7 of 7 items passed, 88 s
   FAIL  design       13 of 14 items passed, 121 s
           fail bench/runs: 14 runs (at most 12)
   PASS  equiv        6 of 6 items passed, 122 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 341 s
   PASS  bench        18 of 18 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 432 s
   PASS  gatesim      28 of 28 items passed, 722 s
   PASS  mutants      2 of 2 items passed, 1153 s
   OPEN  placement    3 of 4 items passed, 1928 s
           error legal: check_placement gave no verdict [open: the placement tool: row]
   PASS  lvs          7 of 7 items passed, 2804 s
   PASS  crossings    10 of 10 items passed, 2848 s
   PASS  electrical   13 of 13 items passed, 3137 s
   OPEN  slack        35 of 36 items passed, 3137 s
           fail setup/func/SS: -0.11957 ns (at least 0), u_tile3/bret_data[151] to u_tile2/pret_data[151]; 266 of 11079 endpoints miss, by 3.412 ns in all [open: the pending row]
   PASS  parasitics   3 of 3 items passed, 3140 s
   PASS  corners      11 of 11 items passed, 3140 s
   PASS  grid         7 of 7 items passed, 3341 s
   PASS  drc          3 of 3 items passed, 3398 s
   PASS  power        4 of 4 items passed, 3566 s
   PASS  clocks       16 of 16 items passed, 5059 s
   PASS  exceptions   3 of 3 items passed, 5059 s
   PASS  constrained  19 of 19 items passed, 5059 s
   PASS  sdc          21 of 21 items passed, 5062 s
   PASS  macros       7 of 7 items passed, 5069 s
   PASS  ir           2 of 2 items passed, 5905 s
   PASS  routing      6 of 6 items passed, 7032 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rde_tile: build/signoff/rde_tile/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL birzai_rde (not signed off): 25 passed; failed: design, levels; open: placement, slack; not applicable: frozen, antenna, rebuilt, faults, record

- ``design`` failed on the bench's 14 runs, as the tile's first run did.
  With the bench of ``cbce96c`` (12 runs) ``--only
  lock,design,bench,coverage,mutants,gatesim`` (own ``--out``, ``-j 6``)
  passed all six. Top mutant 94 (``rde_core_port.v:447``) survives, as
  argued in ``doc/verification.rst``.
- ``levels`` read the tile's first run (FAIL). On the tile's second run
  ``--only levels`` (own ``--out``) gives ``OPEN levels: rde_tile:
  build/signoff/rde_tile/report.json says OPEN [open: listed at the block's
  level]``.
- ``slack``: setup -119.6 ps at SS on the crossbar links, 266 endpoints;
  hold +1.5 ps. The worst path leaves ``u_tile3``'s ``bret_data[151]``
  430 ps after the tile's clock pin and reaches ``u_tile2``'s
  ``pret_data[151]`` 711 ps later through six buffers (slews up to 182 ps),
  the mux's ``AO32`` and ``OR3``.
- ``ir``: 1.13% on VDD (7.91 mV, in ``u_tile2``), 1.22% on VSS (8.57 mV),
  against 1.7%. ``power``: 306.6 mW for the block on the workload, each
  tile counted with the 46.9 mW of its own run.
- ``clocks``: port skew 7.4 ps at SS against 43.5 ps; clock slew 38.3 ps at
  TT.

Own checks on the kept databases
--------------------------------

``make own-checks`` on the final databases of tile 4 and top 4, run beside
the sign-off runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make timing-checks``)
     - func SS setup -134.1 ps, TNS -11,877 ps (miss): ``u_tile3``'s
       response FIFO to ``u_tile2``'s reorder table. By interface at SS:
       crossbar into tiles -134.1 ps, other links into tiles (grants)
       -62.2 ps, west outputs -30.4 ps, top registers -24.2 ps, core
       inputs -23.0 ps, west inputs -10.6 ps; core outputs +22.2 ps,
       crossbar out of tiles +15.0 ps, inside the tiles +21.5 ps. Hold met
       in both modes (+5.0 ps at FF, +22.0 ps at SS); setup at FF +166.1 ps
   * - clock skew and R (``make clock-skew``)
     - pass: R 599.7 ps at SS, 373.3 ps at FF; every register +1.3 / -1.0 ps,
       top registers -2.8 / -7.1 ps against R (within 15 ps); insertion
       636.0 ps at SS, 400.5 ps at FF (650 ps); skew across the block
       55.5 ps at SS, 48.4 ps at FF; in a tile 31.2 ps at SS, 24.1 ps at FF
   * - scan shift (``make scan-shift``)
     - 100 of 100 top chains, 16 of 16 tile chains
   * - equivalence (``make equiv``)
     - both levels equivalent
   * - view read-back (``make view-readback``)
     - pass at SS and FF
   * - four-state reset (``make xcheck``, ``xcheck-case``)
     - pass; the bad case fails as it must
   * - floorplan check
     - pass at both levels
   * - audit on the final netlists
     - 0 off-list; SLVT 11.7% tile, 2.2% top

The flat check's crossings, setup at SS, launching tile down, capturing tile
across (ps):

.. code-block:: text

                u_tile0   u_tile1   u_tile2   u_tile3   u_tile4   u_tile5
   u_tile0            -      62.4     -50.3      62.1     -76.5     -99.2
   u_tile1         82.9         -     -35.6      55.5      68.2     -36.1
   u_tile2       -101.9     104.5         -    -114.9      67.9     110.6
   u_tile3         16.8      -8.5    -134.1         -       8.5     -90.2
   u_tile4         65.8      40.4     -54.3     103.9         -     -42.0
   u_tile5        -38.1      69.0      88.8     -31.5     113.0         -

Not done
--------

- The top misses setup at SS by far more than the kept top of
  ``runs/top-route-8.rst`` (-11.7 ps). Its worst paths are the crossbar's
  links between tiles far apart, where the top's buffered wire and mux took
  711 ps on the worst path against the spine's 514 ps (doc/constraints.rst,
  Crossbar links), and the grants into ``u_tile3``. The flow's own readings
  (-59.5 ps after the ECO) lie 60 ps above sign-off's on these links. Only
  the grants' least delay and the route stage's limit were changed this
  round; the links' buffering in the spine was not worked on.
- One clock pin of the tile at 60.027 ps of slew at TT (pending).
- The placement ``tool:`` row stands, retried with ``signoff`` 1.6d.
- The trial that raised the grants' budget to 340 ps is not in the tree:
  the tile could not meet it.
