Top IR fix stage
================

top-signoff-10 (``2026-12-24-port-skew-eco.rst``) left the top OPEN on static IR drop
alone, 2.843% on VDD and 2.764% on VSS against the share of 1.44%, with the worst
points at the depth/stencil macros of the two ends of the die. The tile had its IR fix
stage and the top had none. This record covers the cause of the top's drop by layer,
the top's fix stage (``flow/estampie/ir_fix.tcl``), two builds of it, and the whole run
of ``make signoff`` on the result.

Where the drop lies
-------------------

We solved the grid of top-int-27 again in the shadow window of the IR maps, with the
activity and powers of ``make ir-maps``, in a scratch session of
``scripts/ir_drop.tcl`` that set the resistance of whole layers to 1e-6 ohm a square
before each solve. The script was not committed. At the two worst macros:

================================ ======================= =======================
Layers set to nearly zero        ``u_ds0_ram_7``, VDD    ``u_ds0_ram_0``, VSS
================================ ======================= =======================
none (as routed)                 20.46 mV                20.84 mV
M8, V8, M9                       4.84 mV                 4.45 mV
and V7                           4.77 mV                 4.37 mV
and M7                           4.43 mV                 3.99 mV
and V6, M6                       2.38 mV                 2.36 mV
and V5, M5                       0.82 mV                 0.81 mV
================================ ======================= =======================

About 16 mV of the 20.8 mV lie in the M8 and M9 mesh, which is at the most that the
rules allow (``2026-12-23-top-grid-3.rst``). Of the rest, M6 with its vias takes about
2.0 mV and M5 with its vias about 1.5 mV. Over a depth/stencil macro (8.36 um wide)
the grid has four M5 straps of 0.12 um and seven or eight M6 straps of 0.288 um of
each net, at 2.16 and 4.32 um a pair, and these carry the macro's 16 mA from its M4
pins up to M7. With the resistance of M5 and M6 halved over the whole die, the scratch
session read 17.9 mV on VDD and 18.4 mV on VSS.

The stage
---------

``flow/estampie/ir_fix.tcl`` runs between the shift repair and routing. It solves both
rails on the placed top at TT, with the bump landing points of the floorplan as
sources, each tile at 35.0 mW and each SRAM at its Liberty power plus the fixed 3 or
2 mW, as sign-off counts them, and the top's nets at an activity of 0.17. The SRAM at
the worst point of either rail then gets a second set of M5 and M6 straps over its
body, half a pitch from the first, with vias to its M4 supply pins, to the M5 and M6
straps of its net and to the M7 straps above. The stage solves again and repeats until
the worst point is an SRAM that has its straps, or another cell. The netlist and the
placement do not change. The grid analysis steps that both levels use moved to
``flow/common/ir_steps.tcl``, and the tile's stage wrote the same ``4_ir.def`` after
the move.

Two builds were judged after the ECO with ``make timing-estampie`` (the router's timer,
extracted), from the placement and tree of top-int-27 at ``THREADS=4``:

=================================== ========================= =========================
Figure                              top-ir-1: every SRAM over top-ir-2: worst SRAM first
                                    the share                 (kept)
=================================== ========================= =========================
SRAMs strapped                      24                        4
stage estimate, VDD before / after  21.11 / 19.23 mV          21.11 / 19.26 mV
stage estimate, VSS before / after  21.38 / 19.21 mV          21.38 / 19.25 mV
global route overflow               0                         0
router markers, route / ECO         0 / 0                     0 / 0
cells after routing                 43,739                    41,546
delay cells taken out by the ECO    805                       616
func SS setup after the ECO         -13.5 ps                  +2.4 ps
func FF hold after the ECO          +16.3 ps                  +13.1 ps
shift FF hold after the ECO         +8.6 ps                   +6.3 ps
=================================== ========================= =========================

Strapping all 24 SRAMs gave the same worst figure, because the worst points stay at
the four depth/stencil macros at the ends of the die. Its extra straps took half the
M5 and M6 tracks over every SRAM, and the worst path at SS,
``u_lane_1/ds1_wdata[46]`` into ``u_ds1_ram_1``, ran through an ``INVx2`` of 207 ps on
a long wire, which the ECO's repair for small misses tried and took back. The stage
therefore straps the worst SRAM first and stops at the first strapped one. In
top-ir-2 that took ``u_ds0_ram_0``, ``u_ds0_ram_7``, ``u_ds1_ram_0`` and
``u_ds1_ram_7``, 84 straps and 1,746 vias. The pictures
``pictures/estampie_sram_straps_int27.png`` and ``_int28.png`` show M4 to M7 over the
lower east part of ``u_ds0_ram_0``, before and after, drawn by ``scripts/pin_edges.py``
(window 12.0, 95.0 to 19.0, 99.5 um) from the routed DEFs of top-int-27 and top-int-28.

Whole run
---------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
2ccf4cf with ``build/`` linked to an empty folder. It rebuilt both levels from
synthesis and ran both sign-offs and the project's scripts. The tile's routed DEF is
byte for byte that of the last whole run, and the top's layout (top-int-28) is that of
top-ir-2, with the same figures after the ECO. Excerpts are in
``signoff/lane-whole-13.txt`` and ``signoff/estampie-whole-11.txt``.

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN estampie (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 2.5963 % (at most 1.44), 18.2 mV at u_ds0_ram_7.u_macro (468.526, 99.024)
   fail drop/VSS: 2.486 % (at most 1.44), 17.4 mV at u_ds0_ram_0.u_macro (14.224, 111)

================================== ================ ================
Figure (top)                       top-signoff-10   top-signoff-11
================================== ================ ================
verdict                            OPEN, 28 passed  OPEN, 28 passed
IR drop, VDD                       2.843% (19.9 mV) 2.596% (18.2 mV)
IR drop, VSS                       2.764% (19.3 mV) 2.486% (17.4 mV)
setup at SS                        +6.3 ps          +5.5 ps
hold                               +12.0 ps         +12.3 ps
port skew, SS / TT / FF            23.1 / 18.9 /    18.1 / 18.6 /
                                   19.0 ps          18.6 ps
clock-pin slew at TT               38.1 ps          38.2 ps
cell area                          6,998.2 um2      6,937.0 um2
power                              533.5 mW         533.1 mW
================================== ================ ================

IR maps before and after
------------------------

``make ir-maps`` ran in the same build (``ir/2026-12-24-top-ir-fix-summary.rpt``). The
table gives each instance's worst drop on each rail in both windows, before the top's
fix (top-int-27, ``ir/2026-12-24-port-skew-eco-results.tsv``) and after it
(top-int-28, ``ir/2026-12-24-top-ir-fix-results.tsv``), both written by ``make
ir-maps``. The last column is the worst rail after the fix at 1.25 times virus power,
for a tile with the top's drop at its pins added:

============ ============== =========== =========== =========== =========== =============
Instance     Window          VDD before   VDD after  VSS before   VSS after   1.25x, bump
============ ============== =========== =========== =========== =========== =============
top          shadow              2.922%      2.653%      2.978%      2.675%        3.344%
top          OPAQUE/RESOLVE      2.319%      2.064%      2.398%      2.083%        2.603%
u_lane_0     shadow              0.845%      0.845%      0.841%      0.841%        3.632%
u_lane_0     OPAQUE/RESOLVE      0.421%      0.421%      0.415%      0.415%        1.692%
u_lane_1     shadow              0.849%      0.849%      0.846%      0.846%        2.714%
u_lane_1     OPAQUE/RESOLVE      0.421%      0.421%      0.415%      0.415%        1.420%
u_lane_2     shadow              0.849%      0.849%      0.846%      0.846%        2.846%
u_lane_2     OPAQUE/RESOLVE      0.421%      0.421%      0.415%      0.415%        1.626%
u_lane_3     shadow              0.850%      0.850%      0.846%      0.846%        3.500%
u_lane_3     OPAQUE/RESOLVE      0.421%      0.421%      0.415%      0.415%        1.681%
u_lane_4     shadow              0.849%      0.849%      0.846%      0.846%        3.125%
u_lane_4     OPAQUE/RESOLVE      0.421%      0.421%      0.415%      0.415%        1.698%
u_lane_5     shadow              0.852%      0.852%      0.847%      0.847%        2.666%
u_lane_5     OPAQUE/RESOLVE      0.421%      0.421%      0.415%      0.415%        1.469%
u_lane_6     shadow              0.852%      0.852%      0.846%      0.846%        2.889%
u_lane_6     OPAQUE/RESOLVE      0.421%      0.421%      0.415%      0.415%        1.632%
u_lane_7     shadow              0.853%      0.853%      0.846%      0.846%        3.719%
u_lane_7     OPAQUE/RESOLVE      0.421%      0.421%      0.415%      0.415%        2.174%
============ ============== =========== =========== =========== =========== =============

The tiles' own drops do not change, since their layout is the same in both builds. The
tile's fix stage comes before both. Its own estimate moved the tile from 7.14 to
5.17 mV on VDD and from 6.86 to 5.23 mV on VSS, and its sign-off from 0.961% to
0.758% on VDD (``2026-12-22-lane-ir-fix.rst``). The top's straps lower its drop at the
tile pins by at most 0.07 mV, so the four outer tiles stay over 3% from the bumps at
1.25 times virus power.

All 36 maps of top-int-28, the top and the eight tiles on both rails in both windows,
are in ``pictures/ir_int28/`` (``estampie_VSS_shadow.png`` and so on), each on a
scale from 0 to the instance's limit.

At the requirements' count of SRAM power, ``make ir-maps IR_SRAM_POWER=fixed
IR_OUT=build/ir_fixed`` in the same build (``ir/2026-12-24-top-ir-fix-fixed-sram-summary.rpt``)
reads the top at 1.927% on VSS in the shadow window (13.5 mV at ``u_lane_7``) and
1.135% on VDD in the OPAQUE and RESOLVE window, against 1.928% and 1.139% on
top-int-27. The worst point there is a tile, where the straps over the SRAMs change
nothing. ``u_lane_0`` and ``u_lane_3`` stay at 3.33% and 3.16% from the bumps at 1.25
times virus power.

SRAM clock windows
------------------

``make clock-windows`` on top-int-28 reads:

.. code-block:: text

   ss sram early 82.6 to 161.9 ps
   ff sram early 39.9 to 79.2 ps
   miss: ss SRAM clock pins up to 161.9 ps early, over 140
   miss: ff SRAM clock pins from 39.9 ps early, under 60

The new route moved the feed of ``u_tag_ram_7`` to 176.0 ps at SS and 71.8 ps at FF in
the ECO's reading. The ECO trims an SRAM over 135 ps at SS only if it stays 62 ps early
at FF after a trim of about 10 ps, and this one missed that guard by 0.2 ps. With the
guard taken out (top-eco-3, the ECO run again on top-ir-2's route), four SRAMs took a
trim and the SS leads came to 38.4 to 122.4 ps, but one BUFx4 trim took up to 87 ps at
SS (``u_ds0_ram_0``: 142.1 to 54.7 ps), the FF leads fell to 26.9 ps, and the read data
of such an SRAM would reach its tile at about -55 + 240 + 40 = 225 ps against the
tile's input budget of 200 ps. We kept the guard.

The two bounds cannot both be met by the feeds alone for an SRAM whose lead at SS
exceeds its lead at FF by more than 80 ps. A delay taken out of its feed raises the SS
lead at least as much as the FF lead. A delay put in slows about two times from FF to
SS in these cells, so it takes the SS lead under 140 ps only by taking the FF lead
under 60 ps. In the ECO's reading of top-int-28 ten of the 24 SRAMs have such a gap
(80.3 to 104.2 ps). The gap comes from the register tree behind the clock gates, which
slows more from FF to SS than the feeds. The top's hold is met at every corner, and
flat timing holds (+8.6 ps at FF). At 161.9 ps the earliest read data still reach a
tile 4.3 ps after its mean, inside the tile's minimum input delay of 0.

Own scripts
-----------

The reset check, scan shift through the tile's 4 chains and the top's 9, the SLVT share
(tile 13.3%, top 11.8%), the floorplan and bump check, flat timing (func SS +2.5 ps,
FF hold +8.6 ps, shift FF hold +8.6 ps) and the flow gate pass. ``make ir-maps`` fails
as above, and ``make clock-windows`` fails on both SRAM bounds.

Not done
--------

- The top's drop stays over its share. The stage takes the part below M7 at the worst
  macros from about 4.3 to about 2 mV, and the 16 mV in M8 and M9 remain. This is the
  fourth attempt on the row ``estampie:ir``.
- The stage estimate on the placement reads 1 to 3 mV above sign-off's on the routed
  top, because its activity is a flat 0.17 and not the virus.
- The clock buffers of the top were not moved. Their local drop (5.5 mV at
  ``sram_22_clock_repeater_1`` with M5 and above set to nearly zero) is under that of
  the mesh at their place.
- The scratch session of the layer table is not part of the flow, so the table cannot
  be rebuilt by ``make``.
