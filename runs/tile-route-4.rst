Tile, fourth run: static drop at the SRAM row ends
==================================================

The layout of ``runs/tile-route-3.rst`` missed the static drop limit on VDD
(0.305% against 0.3%) at the side SRAM's clock buffer, a BUFx12 at the west
end of a row segment in the channel between the side SRAMs. The rails stop
where a segment meets an SRAM's halo, and that end lay 2.17 um past the last
VDD strap, so the buffer drew its current through the 18 nm M2 rail alone.
The east ends of those rows, and of the rows above the side SRAMs, had the
same weakness (up to 2.5 um).

Two changes were made:

- The grid stage (``flow/tile/pdn.tcl``) carries each M2 rail that ends at a
  halo out to the next strap of its net, and joins it there with the stack
  that pdngen puts at every other crossing (271 joins on VDD, 275 on VSS). A
  strap within 0.5 um of an SRAM is skipped to keep the M4 pads off the pin
  access. Every end left alone has a strap of its net within 0.98 um of it.
- The clock tree stage (``flow/tile/cts.tcl``) puts each SRAM's clock buffer
  under the first VDD strap that keeps it 1 um clear of its row's end.

The tile was rebuilt from the same netlist, with ``THREADS=4`` (the earlier
run had 8), in 694 s from floorplan to views. The placement differs from
that run, and the tree has one more level.

=================================  ==============================================
Stage                              result
=================================  ==============================================
Placement                          46,413 cells, 62.4% used, setup +46.7 ps
Clock tree (router's timing)       setup -2.2 ps, hold +2.0 ps
Detailed route (router's timing)   setup -2.6 ps (TNS -9.2), hold -1.1 ps
Routed database, SS alone          setup +3.2 ps, no repair round needed
Both corners, final stage          setup -9.1 ps (TNS -1,191), hold -1.4 ps
Router violations                  0
=================================  ==============================================

The final stage's reading with both corners loaded has its worst ends at
inner-edge outputs (``prd_req[18]``), as in the earlier record. Sign-off
times one corner at a time and passed.

Sign-off
--------

``signoff run signoff/rde_tile.toml --only ir`` (2,145 s) and ``--only
slack,electrical,placement,routing,grid`` (1,780 s) ran side by side::

    FAIL  ir           2 of 3 items passed, 2145 s
            fail pending/drop/VDD: nothing fails under the pending row rde_tile:ir:drop/VDD: remove the row
    PASS  placement    4 of 4 items passed, 108 s
    PASS  grid         7 of 7 items passed, 328 s
    PASS  routing      5 of 5 items passed, 1150 s
    PASS  electrical   13 of 13 items passed, 1776 s
    PASS  slack        36 of 36 items passed, 1780 s
    figures: ... setup_slack_ns=0.003293 hold_slack_ns=0.00119

The drop passed, so the row in ``signoff/pending`` is removed. The worst
drop is now 1.463 mV (0.209%) on VSS, and 1.37 mV on VDD, both at
``clkbuf_3_3__f_clk_core`` (95.80, 7.83) in a full-width row. The side
SRAM's buffer stands at (70.69, 100.71) and sees 0.64 mV.

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/tile-route-3.rst`` (``d00239c``)
     - this run
   * - worst static drop
     - 0.305% on VDD (2.13 mV), at the side SRAM's clock buffer (69.07, 101.25)
     - 0.209% on VSS (1.46 mV), at ``clkbuf_3_3__f_clk_core`` (95.80, 7.83)
   * - setup, hold (sign-off ``slack``)
     - +7.1 ps, +3.0 ps
     - +3.3 ps, +1.2 ps
   * - wire
     - 644,382 um
     - 658,980 um

Setup and hold slack are lower than the earlier run's, though both pass.
The whole sign-off run was not repeated on this layout. The drc, lvs,
clocks, gatesim and equivalence checks, and the top built on these views,
have not been run.
