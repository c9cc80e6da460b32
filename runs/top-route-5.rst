Top, fifth routed run: one clock reference, balanced register branches
=====================================================================

The kept layout of ``runs/top-route-4.rst`` left five classes open: the
ungated spine registers about 130 ps ahead of the gated ones (block skew
163.2 ps, and sign-off's port registers off the mean), the scan enable's
slew at 29 reorder-buffer flops, the top's SLVT share, two references for
the core-link budgets (sign-off +2.5 ps, the flat check -36.2 ps on the
same path) and sign-off's placement check stopping inside the tool. This
record covers the changes made for each, one trial layout on the earlier
tile (``wt`` trial below, top flow of ``c927c0d``) and the kept layout of
``f7c4c9f``, built on the tile of ``runs/tile-route-5.rst``.

.. image:: top-route-5.png
   :alt: Spine of the fifth routed top and the tiles' inner edges, supply mesh hidden

The picture (``make top-final-picture``) shows the spine and 20 um of the
tiles on either side; the whole die with cells shaded by kind was not made.

Clock tree
----------

The reports of the earlier trial that put delay buffers ahead of the early
leaves were not kept, so why it failed could not be read. The tree stage
(``flow/top/cts.tcl``) now splits ``clk_core`` at the port into three
branches: the tile pins, the clock gates, and the registers that no gate
drives. Each gets its own tree. The ungated branch is delayed at its root
until its mean arrival at SS meets that of the gated registers, and a common
root then takes both to the tile flops' mean plus ``TOP_REGISTER_OFFSET``.

.. list-table:: Arrival at SS by register group, flat check (ps)
   :header-rows: 1

   * - group
     - ``1171f08`` (``runs/top-route-4.rst``)
     - ``f7c4c9f``
   * - top ungated (322)
     - 380 to 420
     - 540 to 560
   * - top gated (1,585)
     - 460 to 560
     - 500 to 600 (192 at 500 to 520)
   * - tile flops (83,220)
     - 500 to 560
     - 560 to 600
   * - SRAM clock pins (36)
     - 520 to 540
     - 560 to 600
   * - skew across the block, SS and FF
     - 163.2 (miss), 113.7
     - 82.3, 78.6
   * - insertion, SS and FF
     - 546.5, 344.5
     - 595.8, 373.6

The FF histogram moves the same way (ungated 220 to 260 ps before, 320 to
340 ps now). The 192 gated registers that stay at 500 to 520 ps at SS hang
behind the reorder buffer's small gates. They set the new skew and the
display port's hold miss below.

Clock reference of the core links
---------------------------------

``doc/constraints.rst`` (Core links) now defines one reference R, the mean
arrival at the tiles' core-port registers, and ``make clock-skew`` judges
the mean over every register and over the top's registers against it, at
SS and FF, within 15 ps.

.. list-table:: Means less R (ps), flat check
   :header-rows: 1

   * - layout
     - R at SS, FF
     - every register
     - top registers
   * - ``1171f08``
     - 524.3, 327.1
     - -0.8, -2.3
     - -31.2, -30.6 (both miss)
   * - trial, offset 0
     - 521.7, 323.3
     - -0.2, -2.0
     - -8.3, -18.3
   * - ``f7c4c9f``, offset 0
     - 574.8, 357.6
     - +1.5, +0.2
     - -17.0, -28.6 (both miss)

With every register counted, the flat check stands on R at both corners.
The top's registers do not, so sign-off's budgets at the top still count
from a point 17 to 29 ps ahead of R. An offset of 10 ps, tried on the same
tile, cost the core inputs, the grants into the tiles and a gate enable
from ``disp_ready`` as much at SS, and the ECO stage left -28.2 ps, so it
was not kept. The tree stage's estimate put the registers 1.4 ps before the
tile flops, and the routed top has them 17 ps before: the estimate of the
tile's own tree, taken from its view, is the part that moved with the new
tile (R rose from 521.7 to 574.8 ps). Calibrating the target on the routed
database, in the ECO stage, is the next step.

Scan enable and SLVT
--------------------

The placement stage repairs design rules with ``scan_en`` and
``test_mode`` free and a 30 ps slew margin, and bars SLVT cells for the
port buffers, the design-rule repair and a first round of setup repair. On
the trial layout sign-off's electrical group passed 13 of 14 items, the
last being the stale pending row: the worst scan enable is at 284.8 ps at
SS (limit 320 ps).

.. list-table:: SLVT combinational cells of the routed top, by cause
   :header-rows: 1

   * - cause (instance name)
     - ``1171f08``
     - trial
     - ``f7c4c9f``
   * - setup repair buffers (``rebuffer``)
     - 13,281
     - 8,277
     - 12,088
   * - design-rule repeaters (``load_slew``, ``max_length``), resized later
     - 4,468
     - 3,970
     - 3,717
   * - synthesized logic, port buffers and later sizing
     - 5,821
     - 4,295
     - 6,135
   * - share (limit 25%)
     - 37.8%
     - 23.2%
     - 34.5%

The repeaters leave placement in LVT and RVT, and later setup repair moves
them to SLVT. The kept layout's worse setup after the tree took the share
back up. SLVT is therefore still free to every setup repair after
placement, which is the cause left. The tile's final netlist is at 15.4%,
and the block (six tiles and the top) at 18.7%.

Shift-mode hold and the reset bound
-----------------------------------

The trial's sign-off run failed shift hold at ``rst_core_n`` by 76.6 ps at
SS: the route stage's setup repair, which reads the functional constraints
with no hold on that input, had taken out the shift stage's buffers. Kept
through routing instead, seven buffers broke the reset's one-cycle bound in
the functional mode by 24.5 ps. A stage after the functional ECO
(``flow/top/eco_shift.tcl``) now repairs shift hold on the routed database.
On the kept layout it read +6.7 ps in shift with no repair needed.

Stages of the kept layout
-------------------------

======================================  ===========================================
stage                                   result
======================================  ===========================================
placement                               setup +39.0 ps
clock tree                              6 gates moved one level up, 6 + 7 delay buffers
global route (final)                    6 regions over the reserve, setup -37.7 ps
detailed route                          0 violations, setup -24.0 ps (SS alone)
ECO, setup at SS alone                  -19.7 ps, TNS -34.9 ps
ECO, hold (two corners), shift hold     +6.7 ps
======================================  ===========================================

The ECO stage's remaining setup misses at SS are the enables of the reorder
buffer's skid and output gates from ``disp_ready`` (-19.7 and -11.2 ps), a
core input (``core_rd_addr[16]``, -3.7 ps) and ``core1_ret_valid``
(-0.3 ps). The gates' clock pins sit on the gates' branch, ahead of the
registers, so an enable from a port loses that lead.

Flat check of the kept layout
-----------------------------

``make timing-checks`` at ``f7c4c9f``:

- func SS setup -31.4 ps (TNS -131.2), at ``disp_ready`` to the skid gate's
  enable. Registers +6.3 ps, outputs +33.1 ps. The core link inputs no
  longer set the worst input.
- func and shift FF hold -25.9 ps (TNS -545.7) at ``disp_token[18]``, from
  the reorder buffer's output registers, which are among the 192 early
  gated registers.
- Crossings between tiles meet setup (worst +6.3 ps) and hold.

Placement legality
------------------

The region test of the tool's check_placement counts rows from the core's
bottom edge, which the port bands' row gap defeats (``runs/top-route-4.rst``,
Placement legality). The row stays as ``tool:`` with its one-cell case, and
``make placement-check`` stands in.

Sign-off
--------

The whole sign-off run of ``f7c4c9f`` was started at 15:57 and had not
ended when this record was written. It had printed these lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 132 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  design       14 of 14 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  rtl          6 of 6 items passed, 263 s
   PASS  bench        16 of 16 items passed, 443 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  gatesim      24 of 24 items passed, 643 s
   PASS  crossings    10 of 10 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1172 s

Its timing sessions had written their reports for func at SS and FF and
shift at SS:

.. list-table:: Worst slack in the run's reports (ps)
   :header-rows: 1

   * - session
     - setup
     - hold
   * - func SS
     - -11.8 (``disp_ready`` to the skid gate's enable; -3.1 to the output
       gate's; +7.6 at ``core3_rd_addr[16]``, the worst core link)
     - +26.5
   * - func FF
     - +145.8
     - +5.9
   * - shift SS
     - +4,756.5
     - +26.5

The worst pin slew at SS is 319.6 ps against 320 ps. The own checks of the
same databases: ``make scan-shift`` passes 16 of 16 tile chains and 100 of
100 top chains, ``make equiv`` proves both final netlists, ``make
placement-check``, ``make floorplan-check`` and ``make power-sources-check``
pass, and ``make view-readback`` misses at SS (see ``signoff/pending``).
