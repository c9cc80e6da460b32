Top of f7c4c9f: slack by interface, flat and sign-off, and hold padding at the core inputs
==========================================================================================

We timed the kept top of ``runs/top-route-5.rst`` (routed database of
``f7c4c9f``, tile of ``runs/tile-route-5.rst``) again with the flat check,
which now reports each interface apart, and ran sign-off's slack group on the
same layout. Both are set side by side below with ``make interface-slack``.
The commands were these.

- ``make flat-timing`` with the top's final database, the tile's
  ``final.v`` and ``final.spef`` and the top's parasitics extracted from
  the database. The four sessions took 88 to 125 s each and 7 min 18 s in
  all, in 3.5 GB at most.
- ``signoff run signoff/birzai_rde.toml --only slack -j 3``, which took
  65 min. Its verdict is OPEN on ``setup/func/SS`` (-11.8 ps, listed in
  ``signoff/pending``) and every other slack item passed.
- ``make interface-slack`` and ``make hold-padding`` (18 s for both
  corners) on those results.

Slack by interface
------------------

The flat figures follow each path to the tile's own registers. Sign-off's
end at the tile pins, against the tile's Liberty view, and its table gives
only the worst path of each endpoint, so an interface that is never the
worst at any endpoint has no sign-off figure (``-``).

.. list-table:: ``func``, worst slack (ps)
   :header-rows: 1

   * - interface
     - SS setup, flat
     - SS setup, sign-off
     - FF hold, flat
     - FF hold, sign-off
   * - core inputs
     - -18.6
     - +7.6
     - +40.5
     - +5.9
   * - core outputs
     - +33.1
     - +69.4
     - +43.8
     - +113.9
   * - crossbar into tiles
     - +6.3
     - +21.5
     - +39.2
     - +24.6
   * - crossbar out of tiles
     - +112.7
     - +122.6
     - +88.8
     - ``-``
   * - other links into tiles
     - +13.7
     - +25.4
     - +28.6
     - +26.1
   * - other links out of tiles
     - +29.7
     - +45.8
     - +69.1
     - +84.8
   * - west and other inputs
     - -31.4
     - -11.8
     - +11.2
     - +10.9
   * - west and other outputs
     - +38.1
     - +102.0
     - -25.9
     - +47.4
   * - top registers
     - +19.9
     - +35.2
     - +6.7
     - +6.8
   * - inside the tiles
     - +33.9
     - ``-``
     - +4.5
     - ``-``

The full output, with SS hold, FF setup and both corners of ``shift``, is
``build/checks/flat_timing/interface_slack.txt``. In ``shift`` every setup
figure exceeds 4.7 ns and the hold figures match those of ``func``, except
sign-off's west inputs at FF (+7.7 ps, ``scan_in[46]`` to ``u_tile2``).

These lines of the flat sessions give the two port misses.

.. code-block:: text

   interface setup core_in -18.64 core3_rd_addr[16] u_tile3/u_core_port.read_failed$_SDFF_PP0_/D
   interface setup west_in -31.40 disp_ready u_reorder_buffer.u_skid_gate.u_cell/ENA
   interface hold west_out -25.89 u_reorder_buffer.output_token[18]$_DFF_P_/QN disp_token[18]

What the table shows:

- The core inputs miss setup by 18.6 ps at SS in the flat check, which
  ``doc/constraints.rst`` makes the judge of the core links, on the read
  address into the tile's read check. Sign-off sees +7.6 ps at the same pin.
  Part of the 26 ps between them is the clock reference (the top's
  registers stand 17.0 ps ahead of R at SS, and sign-off's input delays
  count from them), and part is the tile's view against its netlist and
  parasitics. We did not part the two. This miss was hidden in the earlier
  report, whose group of input paths showed only ``disp_ready`` (-31.4 ps).
  It is covered by ``flat-timing-func-SS-setup`` in ``signoff/pending``, but
  that entry's reason does not name it.
- At FF the flat check gives the core inputs 34.6 ps more hold than sign-off,
  as expected from the two clock references (``doc/constraints.rst``, Core
  links).
- At SS the flat check gives less setup slack on every interface, by 9.9 ps
  (crossbar out of tiles) to 63.9 ps (west outputs). The two count port
  budgets from different means, and the flat paths run on to the tiles'
  registers where sign-off's stop at a view. We did not part these causes.
- The display port's hold miss at FF (-25.9 ps) is a flat figure only.
  Sign-off has +47.4 ps on the same path.

Hold padding on the core inputs
-------------------------------

Hold repair left 954 buffers (``hold<N>``) between the 2,334 core input ports
and the tile pins, of 7,795 in the whole top. Every input reaches exactly one
tile pin, through its port buffer and up to two hold buffers. The delays are
the buffers' own cell delays, without their wires.

.. list-table:: Hold buffers by input group (``make hold-padding``)
   :header-rows: 1

   * - input
     - ports
     - hold buffers
     - per input
     - delay at FF, early (ps)
     - delay at SS, late (ps)
   * - ``core_wr_data``
     - 1,536
     - 412
     - 0 to 2
     - 5,738.0
     - 13,223.5
   * - ``core_done_token``
     - 384
     - 311
     - 0 to 2
     - 4,226.9
     - 9,768.2
   * - ``core_wr_header``
     - 192
     - 114
     - 0 to 1
     - 1,597.6
     - 3,679.4
   * - ``core_rd_addr``
     - 192
     - 94
     - 0 to 2
     - 1,283.2
     - 2,902.6
   * - ``core_done_valid``, ``core_ret_ready``, ``core_start_ready``,
       ``core_rd_valid``, ``core_wr_valid``
     - 30
     - 23
     - 0 to 2
     - 300.2
     - 689.5
   * - all
     - 2,334
     - 954
     -
     - 13,145.9
     - 30,263.3

By core the count is 116, 125, 132, 233, 209 and 139 (``core0`` to
``core5``). The longest padding is two buffers, 25.8 ps at FF and 59.9 ps
at SS (``core0_rd_addr[6]``). ``core3_rd_addr[16]``, the flat setup miss
above, also carries one hold buffer (``hold53649``, 25.6 ps at SS).

Not checked
-----------

- Sign-off's interface figures are endpoint worsts. Where a top register
  takes paths of two interfaces, only the worse shows.
- The flat check's interfaces are exact for each query, but a path that
  passes two tile edges (in and out of a tile and into another) counts in
  each interface that it meets. None was seen as a worst path.
- The padding delays leave out the wires between the buffers, and the
  padding at the tile's side of the pins was not counted.
