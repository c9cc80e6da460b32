Runs
====

One row for each run that decided something; its record stands beside this
table. Timing is the worst setup slack and total negative slack at SS with
5% OCV and the setup uncertainty. Figures before the clock tree use ideal
clocks, and those through an SRAM rest on its typical-only view.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - `tile-place-1 <tile-place-1.rst>`_
     - ``10376a9``
     - ``rde_tile``
     - detailed placement
     - +38.2
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 149.04 x 170.10 um, 62.5% used
   * - `top-place-1 <top-place-1.rst>`_
     - ``a397fcf``
     - ``birzai_rde``
     - placement, first global route
     - -277.6
     - -356,611
     - not run
     - 0 gcell edges
     - not routed
     - 467.856 x 507.33 um, 4,626 um2 of cells
   * - `place-2 <place-2.rst>`_
     - ``abd476a``
     - ``rde_tile``
     - detailed placement
     - +38.2
     - 0
     - not run
     - not run
     - not run
     - 149.04 x 170.10 um, 62.5% used
   * - `place-2 <place-2.rst>`_
     - ``abd476a``
     - ``birzai_rde``
     - detailed placement
     - +53.8
     - 0
     - not run
     - not run
     - not run
     - 467.856 x 480.330 um
   * - `top-route-1 <top-route-1.rst>`_
     - ``46ae321``
     - ``birzai_rde``
     - global route (stops before the detailed route)
     - -114.2
     - -2,687
     - -50.6 ps at FF (core link inputs)
     - 3 regions
     - not routed
     - 467.856 x 480.330 um
   * - `tile-route-1 <tile-route-1.rst>`_
     - ``0da4fd8``
     - ``rde_tile``
     - final DEF and GDS
     - -71.8
     - -19,383
     - +1.2 ps at FF
     - 0 gcell edges
     - 0 router violations
     - 149.364 x 169.560 um, 68.3% used
   * - `top-route-2 <top-route-2.rst>`_
     - ``c9cd527``
     - ``birzai_rde``
     - global route (stops before the detailed route)
     - -141.6
     - -99,843
     - -85.9 ps at FF (core link inputs)
     - 281 regions
     - not routed
     - 468.180 x 509.220 um
   * - `tile-route-2 <tile-route-2.rst>`_
     - ``09057b3``
     - ``rde_tile``
     - final DEF and GDS, whole sign-off run: SIGNOFF PASS
     - +6.5 (sign-off), -10.3 (router)
     - 0 (sign-off)
     - +3.6 ps (sign-off)
     - 0 gcell edges
     - 0 router violations, sign-off drc passed
     - 149.364 x 169.560 um
   * - `top-route-3 <top-route-3.rst>`_ (second layout, limits lifted)
     - ``06a1212``
     - ``birzai_rde``
     - detailed route, first pass only; extraction refused
     - -76.0 (global route)
     - -4,153 (global route)
     - -112.4 ps at FF (global route)
     - 600 regions (no reserve)
     - 1,445,244 router violations
     - 468.180 x 509.220 um
   * - `top-route-3 <top-route-3.rst>`_ (slices, limits lifted)
     - ``9b8e3b5``
     - ``birzai_rde``
     - detailed route, first pass only; extraction refused
     - -240.2 (global route)
     - -222,077 (global route)
     - -23.9 ps at FF (global route)
     - 20,000 regions or more (0.25 reserve)
     - 1,111,343 router violations
     - 468.180 x 509.220 um
   * - `top-route-3 <top-route-3.rst>`_ (kept)
     - ``5ca047f``
     - ``birzai_rde``
     - detailed route, converged; extraction refused
     - -14.6 (last global route)
     - -57.1 (last global route)
     - -14.7 ps at FF (last global route)
     - 5 regions (0.10 reserve)
     - 1,526 router violations
     - 468.180 x 509.220 um
   * - `top-route-3 <top-route-3.rst>`_ (ports and straps mended)
     - ``1efa165``
     - ``birzai_rde``
     - final DEF and GDS; whole sign-off run: see the record
     - +16.6 (router's extraction)
     - 0
     - -22.8 ps at FF (router's extraction)
     - 12 regions (0.10 reserve)
     - 1 router violation
     - 468.180 x 509.220 um
   * - `tile-route-3 <tile-route-3.rst>`_ (core inputs at 385 ps, held outline)
     - ``d00239c``
     - ``rde_tile``
     - final DEF and GDS, whole sign-off run: 27 passed, ``ir`` failed
     - +7.1 (sign-off)
     - 0
     - +3.0 ps (sign-off)
     - none
     - 0 router violations
     - 149.364 x 169.560 um
   * - `top-route-4 <top-route-4.rst>`_ (port buffers spread by the placer)
     - scripts of ``244f4d5`` without its band placement (scratch folder)
     - ``birzai_rde``
     - detailed route
     - -357.7 (router's extraction, both corners)
     - -2,582
     - +6.9 ps at FF
     - 42 regions (0.10 reserve)
     - 0 router violations
     - 468.180 x 517.860 um
   * - `top-route-4 <top-route-4.rst>`_ (kept: buffers under their ports, ECO stages)
     - ``6155f5d``
     - ``birzai_rde``
     - final DEF and GDS; whole sign-off run on ``1171f08``: see the record
     - +2.5 (sign-off; -13.0 in the ECO stage's reading)
     - 0 (sign-off)
     - +6.0 ps at FF (sign-off)
     - 4 regions (0.10 reserve)
     - 0 router violations
     - 468.180 x 517.860 um
   * - `tile-route-4 <tile-route-4.rst>`_ (rails fed at SRAM row ends)
     - ``ir-r2`` branch scripts at ``3cd5090``, netlist of ``d00239c``
     - ``rde_tile``
     - final DEF; sign-off groups ir, slack, electrical, placement, routing, grid
     - +3.3 (sign-off)
     - 0 (sign-off)
     - +1.2 ps at FF (sign-off)
     - 0
     - 0 router violations
     - 149.364 x 169.560 um
   * - `tile-route-5 <tile-route-5.rst>`_ (signed off)
     - ``deecc5d`` (tile files as at ``f7c4c9f``)
     - ``rde_tile``
     - final DEF and GDS; whole sign-off run: SIGNOFF PASS
     - +6.3 (sign-off)
     - 0 (sign-off)
     - +3.9 ps at FF (sign-off)
     - 0
     - 0 router violations
     - 149.364 x 169.560 um
   * - `top-route-5 <top-route-5.rst>`_ (three clock branches, eco_shift)
     - ``f7c4c9f``
     - ``birzai_rde``
     - final DEF and GDS; whole sign-off run unfinished when recorded
     - -19.7 (ECO stage's reading at SS alone)
     - -34.9
     - +6.7 ps (ECO stages, both modes)
     - 6 regions (0.10 reserve)
     - 0 router violations
     - 468.180 x 517.860 um
   * - `top-route-6 <top-route-6.rst>`_ (gates at their registers, SLVT kept to logic)
     - ``b384168``
     - ``birzai_rde``
     - final DEF and GDS; no sign-off run on it
     - -6.8 (ECO stage's reading at SS alone)
     - -35.5
     - +9.2 ps func, +7.3 ps shift (ECO stages)
     - 6 regions (0.10 reserve)
     - 0 router violations
     - 468.180 x 517.860 um
   * - `top-route-7 <top-route-7.rst>`_ (ground in the port bands, the tile's own hold padding, a registers' branch of wire)
     - ``add2aa0``
     - ``birzai_rde``
     - final DEF and GDS; sign-off groups by ``--only``
     - -15.2 (sign-off, ``core1_rd_addr[16]``)
     - -116.9
     - met at FF in both modes (sign-off)
     - 8 regions (0.10 reserve)
     - 0 router violations
     - 468.180 x 517.860 um
   * - `top-route-8 <top-route-8.rst>`_ (the tile's scan-input hold step legalized in place, whole sign-off runs)
     - ``6e008c4``
     - ``birzai_rde``
     - final DEF and GDS; whole sign-off run at each level, top ``lvs`` and ``drc`` again by ``--only`` on the GDS with the tile drawn
     - -11.7 (sign-off, ``core0_rd_addr[16]``)
     - -77.3
     - met at FF in both modes (sign-off)
     - 8 regions (0.10 reserve)
     - 0 router violations
     - 468.180 x 517.860 um
   * - `top-route-9 <top-route-9.rst>`_ (both levels rebuilt on the repaired RTL of ``c8f7388``, whole sign-off runs)
     - ``6a035c7``
     - ``rde_tile``
     - final DEF and GDS; whole sign-off run (second, on ``ac2015f``)
     - +7.9 (sign-off)
     - 0
     - +5.0 ps at FF in both modes (sign-off)
     - not reported
     - 0 router violations
     - 149.364 x 169.560 um, 10,366 um2 of cells
   * - `top-route-9 <top-route-9.rst>`_
     - ``6a035c7``
     - ``birzai_rde``
     - final DEF and GDS; whole sign-off run
     - -119.6 (sign-off, ``u_tile2/pret_data[151]``)
     - -3,412
     - +1.5 ps (sign-off)
     - 7 regions at the final global route
     - 0 router violations
     - 468.180 x 517.860 um
   * - `top-route-10 <top-route-10.rst>`_ (the causes of top-route-9 mended: shift ECO held off the functional nets, grants at 340 ps with the core inputs padded on their branches, repair margins, clock slew before setup repair; whole sign-off runs)
     - ``58ac677``
     - ``rde_tile``
     - final DEF and GDS; whole sign-off run
     - +8.3 (sign-off)
     - 0
     - +1.0 ps at FF in both modes (sign-off)
     - not reported
     - 0 router violations
     - 149.364 x 169.560 um, 10,064 um2 of cells
   * - `top-route-10 <top-route-10.rst>`_
     - ``58ac677``
     - ``birzai_rde``
     - final DEF and GDS; whole sign-off run
     - +8.8 (sign-off, ``u_tile4/core_rd_addr[19]``)
     - 0
     - +7.8 ps at FF (sign-off)
     - 6 regions after the repair rounds on global routes
     - 0 router violations
     - 468.180 x 517.860 um
   * - `top-route-11 <top-route-11.rst>`_ (the top that make lays out on the tile of top-route-10: constraints read after the extracted wires in the ECO stages, core port buffers sized, core-clock input hold padded against R; whole sign-off run)
     - ``5421100``
     - ``birzai_rde``
     - final DEF and GDS; whole sign-off run (SIGNOFF OPEN, placement tool row); a second whole run on a rebuilt machine before the tile's run there (SIGNOFF FAIL: levels, record), then ``--only levels,power,ir,record`` after it (4 passed)
     - +5.0 (sign-off, core inputs of ``u_tile5``)
     - 0
     - +7.7 ps at FF (sign-off)
     - 53 regions after the repair rounds on global routes
     - 0 router violations
     - 468.180 x 517.860 um, 7,839 um2 of cells
