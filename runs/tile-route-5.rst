Tile, fifth run: shorter core inputs, rails fed at the SRAM row ends
===================================================================

This tile carries the two RTL changes of ``doc/plan.rst`` (Core link
inputs): the read check takes its row terms from registers and the readies
select between prepared outcomes, and the done token's register loads
whenever it is free. Its grid carries the M2 rails of every row segment that
ends at an SRAM's halo out to the next strap (``runs/tile-route-4.rst``).

Two builds were made from the new netlist at 8 threads:

.. list-table:: Setup at SS alone after the ECO stage, and the outcome
   :header-rows: 1

   * - build
     - route stage
     - ECO, SS alone
     - kept
   * - grid change and SRAM clock buffers under a strap (``flow/tile/cts.tcl``
       of ``runs/tile-route-4.rst``)
     - -27.8 ps
     - -11.9 ps at ``bret_data`` outputs from late response-FIFO registers;
       -12.9 ps with the repair's area priced as at the top
     - no
   * - grid change alone, SRAM clock buffers 2.5 um from their pin as before
     - -8.0 ps
     - -1.6 ps
     - yes (``291e733``)

The clock buffer's move is therefore not in the kept flow. With both rail
ends now fed, its old place no longer sets the drop.

Sign-off
--------

The whole run of the kept tile (commit ``deecc5d``; the tile's files are
the same at ``f7c4c9f``) gave, among its lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 748 s
   PASS  ir           2 of 2 items passed, 2687 s
   PASS  clocks       10 of 10 items passed, 3298 s
   PASS  bench        15 of 15 items passed, 3539 s

- Setup +6.3 ps at SS, hold +3.9 ps at FF, shift met.
- Static drop 0.22% on VDD and 0.26% on VSS (limit 0.3%, was 0.305% on
  VDD).

.. list-table:: Core link slack of the routed tile alone at SS (ps), tile
   constraints, worst path of each group
   :header-rows: 1

   * - input
     - slack
   * - ``core_rd_addr``
     - +39.8
   * - ``core_rd_valid``
     - +57.7
   * - ``core_ret_ready``
     - +75.4
   * - ``core_wr_valid``
     - +62.5
   * - ``core_wr_data``
     - +114.2
   * - ``core_start_ready``
     - +119.4
   * - ``core_done_valid``
     - +152.3

On the tile of ``runs/tile-route-3.rst`` sign-off had read two core inputs
at -5.5 ps before its ECO stage. The hold padding on the core inputs was not
counted before and after.
