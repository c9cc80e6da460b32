Tile clock tree and routing, first runs
=======================================

The tile was taken from its placement through the clock tree, global and
detailed routing, fillers and the GDS merge with ``make tile-final`` at commit
``0da4fd8``, and the result was checked with
``signoff run signoff/rde_tile.toml --only timing,layout``. Setup is repaired
at SS and hold at FF in one session, on extracted parasitics after detailed
routing. The SRAM paths rest on typical-only views with a 10% derate, so they
are estimates.

.. image:: tile-route-1.png
   :width: 360

The outer edge (core links) is at the top of the picture and the inner edge
(spine) at the bottom. M3 and M4 wires are shown, the rails and straps are not.

Results
-------

=================================  ==============================================
Figure                             value
=================================  ==============================================
Stage reached                      final DEF and GDS
Outline                            149.364 x 169.560 um, 620 rows
Utilization after routing          68.3% (cells, taps, SRAM)
Clock buffers                      968, and 124 copies of clock gates
Port buffers                       1,161 on inputs, 1,004 on outputs
Hold buffers (``BUFx2``)           22,092
Insertion delay at SS              280 to 301 ps at the flops (tree builder)
Skew at SS, registers and SRAMs    107 ps with the 5% derates, about 77 ps
                                   without
Global route overflow              0 (350 gcell edges over the adjusted
                                   capacity, all within the full one)
Router violations                  0
Wire                               637,687 um, 693,234 vias, M2 to M6
Setup at SS (router)               WNS -71.8 ps, TNS -19,383 ps
Hold at FF (router)                WNS +1.2 ps
=================================  ==============================================

Sign-off
--------

Timing and layout checks of the same DEF and GDS (``signoff run
signoff/rde_tile.toml --only timing,layout``)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rd_addr[16]
    FAIL  slack        34 of 36 items passed
            fail setup/func/SS: -0.071678 ns (at least 0), bwr_valid to u_bank.u_write_in_gate.u_cell/ENA;
                 797 of 28649 endpoints miss, by 17.98 ns in all
            fail setup/func/TT: -0.007547 ns (at least 0), bwr_valid to u_bank.u_write_in_gate.u_cell/ENA
    PASS  corners      11 of 11 items passed
    PASS  routing      5 of 5 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed

Hold passes at every corner and in both modes, and slew, capacitance and the
port buffers but one pass. The workload runs on the final netlist, and the
static drop is within the tile's 0.3%, with the SRAM power as the
specification estimates it. The ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` items had not reported when this record was written.

How we got there
----------------

=========================================  ========  ==========  ========  ==========
Run                                        WNS (ps)  TNS (ps)    hold      router
                                                                 (ps)      DRC
=========================================  ========  ==========  ========  ==========
tree, setup then hold repair (RVT), tree   -82.8     -21,014     +0.9      not run
stage
SRAMs placed exactly, global route         -93.8     -21,974     -4.1      no access
gate copies, SRAMs on tracks, global       -57.4     -23,838     -0.7      2
route estimates
two sites between SRAM pairs, extracted    -67.3     -40,146     +1.8      0
SRAM clocks free-running, LVT padding,     -73.6     -18,912     -0.2      0
port buffers, extracted
more slew margin, hold aimed 2 ps past     -70.9     -20,671     +2.2      0
zero, ``scan_en`` buffered
test pins freed while repairing slew       -71.8     -19,383     +1.2      0
=========================================  ========  ==========  ========  ==========

- The first tree met its own skew (22 ps at SS) but clocked the write gate
  ``u_bank.u_write_in_gate`` 118 ps before the mean, so its enable from
  ``bwr_valid`` missed setup by 83 ps. Letting the tree builder copy clock
  gates toward their registers took a trial tree to -40 ps, but in the
  last tree this gate was not copied, and it is back at -74 ps.
- Every input has a least delay of 0 from the mean clock arrival, so each
  port register needs about 25 ps of padding at FF (the capture register's
  late clock against the reference's early one, and 10 ps of uncertainty).
  The same padding costs four to five times as much at SS, where the
  crossbar inputs keep only 140 ps. About 800 ends of ``bwr_*``,
  ``brd_*`` and ``pret_*`` miss setup by up to 45 ps for it. Padding with
  ``BUFx2_ASAP7_75t_L`` in place of the RVT buffer, whose delay grows more
  from FF to SS, took a quarter off the total negative slack in a trial.
- The detailed router found no access to 1,346 SRAM pins, which the exact
  placement had left off the M4 tracks. Without ``-exact`` the macro
  placer puts the pins on tracks. Neighbouring SRAM pairs 20 nm apart then
  broke M4 spacing, and two sites between the pairs cleared it.
- The first routed tile failed the workload on its final netlist: a read
  returned 0. Five of the six SRAMs had been hung on leaf nets behind clock
  gates. Each SRAM now takes the nearest leaf net with no gate ahead of it.
- Sign-off found 116 ports that met logic with no buffer, so every port
  now gets one before the tree.
- Sign-off then found 33 pins over the slew limit at SS, most of them the
  ``SE`` pins of the reorder table's clock gates. Under case analysis the
  ``scan_en`` nets counted as constants, and repair left them alone. The
  test pins are now freed while repair_design runs.

Not met or not checked
----------------------

- Setup at SS, for the write gate's enable and the crossbar inputs above.
  Neither can be closed in the layout with the present budgets.
- The SRAM clock pins arrive up to about 45 ps after the register mean,
  because the nearest free-running leaf is up to 41 um away, and the skew
  across registers and SRAMs is then 77 ps against the 60 ps of the plan.
  A buffer of its own at each SRAM's pin, fed from one level higher in the
  tree, did not help in a trial (354 ps at SS).
- One port, ``core_rd_addr[16]``, lost its buffer in a later repair.
- ``drc`` and ``lvs`` were not run, since the sign-off run was limited to
  timing and layout.
