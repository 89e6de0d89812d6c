Integration notes
=================

estampie-zs is delivered as one hard block, ``estampie``, that contains its eight
``lane`` tiles and 24 SRAM macros. The level above sees only the ports of the top,
which are specified in the interface specification (section Top ports), and the
views that ``make handoff`` builds (README, section Hand-off views).

The design is not signed off. Each figure below names the run that produced it, and
none of them is final. Timing through the SRAMs rests on their typical-only models and
is an estimate.

Outline and placement
---------------------

The block is 482.760 x 210.330 um (101,539 um2), with its origin at the lower-left
corner. It is delivered in R0, and the bump map below holds for R0 only. The block
must be placed so that its bump sites fall on the package bumps.

Signals use M1 to M7 inside the block, and M8 and M9 carry its grid. The abstract
obstructs all metal of the block on every layer, but not the whole outline, and a
router of the level above could still pass through its gaps. The block was planned
with no wires over it, and nothing was checked for such wires. The level above must
therefore place a routing blockage over the whole outline.

Pins
----

Every signal pin is a 0.032 x 0.160 um shape on M7 at the north or south die edge.
Positions are measured from the west edge of the block, as routed in top-int-31.

========================================== ===== ================ =====
Pins                                       Edge  x (um)           Count
========================================== ===== ================ =====
``ring_in_valid``, ``ring_in_data``        north 5.78 to 60.05    49
``ring_out_valid``, ``ring_out_data``      north 61.14 to 115.41  49
``prim_data``                              north 126.16 to 329.81 256
``prim_valid``, ``prim_ready``             north 237.07, 238.16   2
``clk``, ``scan_clk``, ``ring_clk``        north 239.25 to 241.36 3
``rst_n``, ``ring_rst_n``                  north 242.45, 243.54   2
``test_mode``, ``scan_en``                 north 244.62, 245.71   2
``scan_in``                                north 330.51 to 356.75 41
``res_data[191:0]``                        south 126.03 to 236.24 192
``res_valid``, ``res_ready``, ``res_last`` south 238.16 to 244.62 3
``res_data[383:192]``                      south 246.48 to 337.30 192
``scan_out``                               south 337.81 to 356.82 41
========================================== ===== ================ =====

Bump map and power grid
-----------------------

The package fixes a 50 um checkerboard of bumps, with VDD at the lower-left site of
the block. Over the block this gives 9 columns and 4 rows, 18 VDD and 18 VSS bumps:

- The columns lie at x = 41.38 + 50k um (k = 0 to 8) and the rows at
  y = 30.17 + 50j um (j = 0 to 3).
- A site carries VDD when k + j is even and VSS when it is odd.

The grid is built to land on these sites:

- M8 and M9 are meshes over the whole block, 2 um wires with VDD and VSS alternating
  at 1 um gaps (a pair every 6 um), the densest that the PDK rules allow, with via
  arrays down to M7 at every crossing. The 80 VDD and 79 VSS wires of M9 are the
  supply pins of the block in its LEF (``make handoff``, abstract check).
- Each bump lands on the M9 wires of its net under its 16 um pad, at points 4 um
  apart. These points, 156 a rail, are the feed points that sign-off uses
  (``signoff/estampie.toml``, section power.sources, written by the floorplan).
- M8 and M9 feed the tiles' M7 supply pins, and M7 straps carry the supply over the
  SRAM spine and the channels.

Clocks
------

All three clocks enter on the north edge and are asynchronous to each other.
``scan_clk`` replaces both ``clk`` and ``ring_clk`` in test mode, behind the two
``clock_mux`` cells at the roots of the trees. The table gives the insertion delay as
the mean arrival at the registers in the extracted timing of top-int-31
(``make timing-estampie``), the layout of the last whole run
(``runs/2026-12-25-clk-reset-config.rst``).

=============== ======= ========== ========== ========== ====================
Clock           Period  SS (ps)    TT (ps)    FF (ps)    Skew SS/TT/FF (ps)
=============== ======= ========== ========== ========== ====================
``clk``         666 ps  572.4      420.1      332.1      65.5 / 53.9 / 48.6
``ring_clk``    5.0 ns  518.1      376.7      295.0      27.6 / 24.9 / 23.4
=============== ======= ========== ========== ========== ====================

The timing run reports no insertion for ``scan_clk`` (10.0 ns), which runs through
the same trees.

The port budgets count from this mean arrival, not from the pin:

- ``prim_``: inputs 270 ps, ``prim_ready`` 300 ps.
- ``res_``: outputs 300 ps, ``res_ready`` 270 ps.
- ``ring_``: 2.5 ns of 5.0 ns each way.

The registers of the level above that talk to these ports must therefore see their
clock about one insertion delay after the ``clk`` pin of the block, or the level above
must tighten its budgets by the difference. The hand-off SDC of each mode refers each
budget to a register clock pin at the mean arrival of this layout.

The Liberty views of the block are written in the ``func`` mode only. Their delays
from ``clk`` to the outputs carry no derate, because the level above applies its own.
Their setup and hold times already include the 5% derates of the block. The SS view of
top-int-31 gives 639.2 ps as the minimum period of ``clk`` and 746.2 ps for
``ring_clk``, within their periods (``make handoff`` on the build of the last whole
run, ``runs/2026-12-25-clk-reset-config.rst``).

The SS view matches the SS timing of the routed block within 2 ps at every input and
output. On top-int-31 ``make handoff-liberty-estampie`` gives 348 setup arcs within
0.14 ps, 348 hold arcs within 0.01 ps and 477 output delays within 1.35 ps.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Both are
asynchronous at the pins, asserted at once and released through two-stage
synchronizers. They may be released in either order, and either may be asserted
alone at any time.

============== ====================== =================================================
Reset          Minimum low time       Release
============== ====================== =================================================
``rst_n``      32 ``clk`` cycles,     the top leaves reset at the third rising edge of
               ``clk`` running        ``clk`` after ``rst_n`` rises, the lanes up to
                                      three cycles later
``ring_rst_n`` 4 ``ring_clk`` cycles, the ring domain leaves reset at the second rising
               ``ring_clk`` running   edge of ``ring_clk``; the first flit may enter at
                                      the next edge
============== ====================== =================================================

``prim_ready`` and ``res_valid`` fall as soon as ``rst_n`` falls, and
``ring_out_valid`` as soon as ``ring_rst_n`` falls. Start-up then runs in this order:

1. Release both resets.
2. Write CLEAR_DEPTH, CLEAR_STENCIL and CLEAR_TAG over the ring, then CTRL with
   ENABLE = 1. ENABLE must be written last, because the block takes no configuration
   before it.
3. Wait for ``prim_ready``. It rises once the clear walk of the SRAMs has been issued,
   and commands accepted from then on queue behind its 128 cycles of writes.
   STATUS.RUNNING reads 1 at the same point.
4. Send each tile's OPAQUE primitives, then its shadow primitives, then RESOLVE. The
   next tile's commands may follow the RESOLVE at once.

A ``clk`` reset alone repeats steps 3 and 4 with the configuration that the ring side
holds after the release, writes made during the reset included. After a ring reset
alone rendering goes on, and software must repeat step 2 before the configuration can
change again or a later ``clk`` reset can end.

Neighbouring blocks
-------------------

The tiler and the shader dispatcher must keep these rules, which the interface
specification states in full:

- The tiler applies the tie rule of its API by subtracting one from c of every edge
  that must not own its boundary, because the block covers every sample with E >= 0.
- Slopes are given as a mantissa and a shared exponent (``zexp`` 0 to 12), chosen so
  that the mantissa uses its range.
- ``prim_valid`` and ``prim_data`` are held until the command is accepted.
  ``res_ready`` may be driven low at any time.

Scan and test mode
------------------

=========== ============= =========== ================================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== ================================================
functional  0             0           ``clk`` and ``ring_clk``
shift       1             1           ``scan_clk`` on both domains
capture     1             0           ``scan_clk`` on both domains
=========== ============= =========== ================================================

``test_mode`` is static in functional operation. In test mode the reset pins bypass
the reset synchronizers. With ``scan_en`` at 0, ``scan_in`` is not read, and
``scan_out`` has no defined value and must not be sampled.

The block has 41 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. Every flop
in a chain is a scan flop with an inverting output, and the data therefore inverts
once at each flop. The chain lengths below are those that ``make scan-shift-lane``
and ``make scan-shift-estampie`` shifted in the ``make signoff`` run of
``runs/2026-12-23-integration.rst``:

=========== ====================================== ==============
Chains      Registers                              Flops
=========== ====================================== ==============
0 to 31     chain j of lane k is chain 4k + j      2,094 or 2,095
32 to 39    the top's ``clk`` registers            1,316 or 1,317
40          the ring node, on ``ring_clk``         223
=========== ====================================== ==============

Power by window
---------------

The virus runs two windows. In the shadow phase each lane takes a shadow primitive
in every cycle, and both ports of all depth/stencil macros are busy. In the OPAQUE
and RESOLVE window the tag macros are busy and the shadow phase is left out. Power is
taken at TT from the IR maps of ``make ir-maps`` on top-int-31 in the last whole run
(``runs/ir/2026-12-25-clk-reset-config-summary.rpt``):

===================== =================== =================== =================
Window                Whole block (mW)    Requirements' count Each tile (mW)
===================== =================== =================== =================
shadow phase          544.0               379.2               35.1 to 35.7
OPAQUE and RESOLVE    269.4               103.8               3.33 to 3.39
===================== =================== =================== =================

The whole block counts each SRAM at its Liberty power under the activity of the
window plus 3 mW for each depth/stencil macro and 2 mW for each tag macro, as sign-off
does. The requirements' count takes the SRAMs at the 3 and 2 mW alone
(``make ir-maps IR_SRAM_POWER=fixed``). The SRAM views are typical only, and both
figures are therefore estimates.

IR drop and the share left for the level above
-----------------------------------------------

The limit is 3% of 0.7 V per rail at 1.25 times virus power, which is 2.4% at virus
power. The two levels of the block share all of it:

- 1.44% (10.1 mV) from the bumps to the tile pins and the cells of the top
- 0.96% (6.7 mV) from a tile pin to its cells

Each analysis feeds the rails at the bumps as ideal 0.7 V sources, and none of the 3%
is left for the level above. The package and board must hold the bumps at 0.7 V, and
their drop has to be budgeted outside the limit of the block.

The table gives the worst drop of each instance on each rail in both windows, from
the IR maps of the project on top-int-31 (``runs/2026-12-25-clk-reset-config.rst``,
``runs/ir/2026-12-25-clk-reset-config-results.tsv``), after the IR fix stage of the
top. The last column is the worst rail at 1.25 times virus power against the 3% limit,
for a tile with the drop of the top at its pins added. The limits are 1.44% for the top
and 0.96% for a tile.

============ ============== =========== =========== =============
Instance     Window                 VDD         VSS   1.25x, bump
============ ============== =========== =========== =============
top          shadow              2.688%      2.677%        3.360%
top          OPAQUE/RESOLVE      2.169%      2.090%        2.711%
u_lane_0     shadow              0.845%      0.841%        3.630%
u_lane_0     OPAQUE/RESOLVE      0.421%      0.415%        1.695%
u_lane_1     shadow              0.849%      0.846%        2.711%
u_lane_1     OPAQUE/RESOLVE      0.421%      0.415%        1.418%
u_lane_2     shadow              0.849%      0.846%        2.851%
u_lane_2     OPAQUE/RESOLVE      0.421%      0.415%        1.621%
u_lane_3     shadow              0.850%      0.846%        3.499%
u_lane_3     OPAQUE/RESOLVE      0.421%      0.415%        1.679%
u_lane_4     shadow              0.849%      0.846%        3.129%
u_lane_4     OPAQUE/RESOLVE      0.421%      0.415%        1.702%
u_lane_5     shadow              0.852%      0.847%        2.677%
u_lane_5     OPAQUE/RESOLVE      0.421%      0.415%        1.467%
u_lane_6     shadow              0.852%      0.846%        2.898%
u_lane_6     OPAQUE/RESOLVE      0.421%      0.415%        1.635%
u_lane_7     shadow              0.853%      0.846%        3.730%
u_lane_7     OPAQUE/RESOLVE      0.421%      0.415%        2.179%
============ ============== =========== =========== =============

The IR fix stage of the tile took the tile from 0.961% to 0.758% on VDD in its sign-off
(``runs/2026-12-22-lane-ir-fix.rst``). Each tile instance is fed from the grid of the
top at its pins. From the bumps at 1.25 times virus power, ``u_lane_0``, ``u_lane_3``,
``u_lane_4`` and ``u_lane_7`` are over 3%. The top is over its share. Its worst drops
lie at the depth/stencil macros of the east and west ends, beyond the outermost bump
columns. With the SRAMs at the
requirements' count the top reads 1.928% in the shadow window, with its worst point at
``u_lane_7``, and 1.336% in the OPAQUE and RESOLVE window, and ``u_lane_0`` and
``u_lane_3`` reach 3.329% and 3.159% from the bumps at 1.25 times virus power
(``runs/ir/2026-12-25-clk-reset-config-fixed-sram-summary.rpt``).

The maps of every instance on both rails in both windows are in
``runs/pictures/ir_int31/``, each on a scale from 0 to the limit of the instance, and
``make ir-maps`` rebuilds them in ``build/ir/<window>/``.

Views and their checks
----------------------

``make handoff`` collects every view under ``build/handoff/<level>/`` and checks them
by reading:

- The abstract of the tile matches the routed tile in every pin (name, direction,
  use, layer and shape) and in its 20 M7 supply straps, which are all pins. All of
  its M1 to M6 metal in ``lane.gds`` lies under an obstruction or a pin, and M7 has
  no obstruction, which lets the top route over the tile on M7.
- The abstract of the top matches the routed top in its 834 pins and in its 159 M9
  supply wires (80 VDD, 79 VSS), which are all pins. All metal of M1 to M9 in ``estampie.gds``, the
  tiles' included, lies under an obstruction or a pin.
- The SS Liberty of the tile gives the SS timing of the routed tile, under its
  functional constraints without driving cells, within 1.9 ps at every port. The
  comparison takes 457 setup and 457 hold times and 287 output delays in each of the
  early and late views. The view was not compared with the sign-off run of the tile.
- The SS Liberty of the top, compared in the same way, is within 1.68 ps at every
  port (above).

The TT and FF views of either level were not compared, and neither were the three
SPEF files. These are one extraction under three names, because the extraction rules
of the PDK hold a single corner.
