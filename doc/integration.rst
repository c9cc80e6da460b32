Integration notes
=================

Birzai-RDE is delivered as one block, ``birzai_rde``, that holds six copies of
the hardened tile ``rde_tile``. These notes say what a chip integrator needs
beyond :doc:`interface`. The design is not signed off yet, and every figure
here names the run behind it in ``runs/``.

Placement on the die
--------------------

- The block is near square (467.9 x 507.3 um in the first placement,
  ``runs/top-place-1.rst``). Tiles 0 to 2 stand on the north edge and 3 to 5
  on the south edge, each with its core's links on the die edge above or
  below it, so a decoder core abuts its tile. The ``core{k}_*`` pins lie over
  tile k's outer edge.
- Row starts, display tokens, AHB, clocks and resets enter on the west edge.
  The scan ports are on the east edge.
- Signals route on M2 to M7. M8 and M9 carry the supply mesh, fed at bump
  sites about 50 um apart per rail.

Timing
------

- ``clk_core`` runs at 869 ps and ``clk_fabric`` at 2.5 ns, asynchronous to
  each other. Port budgets are the specification's: 350 ps on the core
  links (abutting), 430 ps on row starts, 475 ps on display tokens and
  1.1 ns on AHB, counted from the mean clock arrival at the port registers.
- The core links are registered on entry and exit inside the tiles, at the
  die edge, with no logic between pin and register except the read request,
  which is checked in the accepting cycle (see :doc:`plan`).
- The clock tree is planned for at most 650 ps of insertion delay, to match
  the cores' trees across the unretimed links. It is not built yet.

Resets and test
---------------

- ``rst_core_n`` and ``rst_fabric_n`` may be asserted and released at any
  time. Each is synchronized in the block on both edges, and the core side
  enters and leaves reset 4 ``clk_core`` cycles later (3 ``clk_fabric``
  cycles for the fabric side).
- ``test_mode`` bypasses both reset synchronizers. ``scan_en`` shifts 100
  chains of at most 1,200 flops each, at 100 MHz in mode ``shift``: chains
  0 to 3 are the top's (chain 3 on ``clk_fabric``), chains ``4 + 16k`` to
  ``19 + 16k`` tile k's. In mode ``func`` both are held 0.

Build
-----

``make`` builds every result from the committed files and the installed
tools into ``build/``. The tools that run each step are listed in
``tools/README.rst``.
