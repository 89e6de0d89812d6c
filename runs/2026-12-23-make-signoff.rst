make signoff from a clean checkout
==================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 28783ff
(the shift stage of ``2026-12-22-top-shift.rst``), with ``build/`` linked to an empty
folder. During the tile's whole run, before the top's began, the clone was moved on to
4f90211, which changed only the top's rows of ``signoff/pending`` and the run records;
no stage's inputs changed. It
rebuilt both levels from synthesis to GDS, ran the whole sign-off of the tile and then
of the top into ``build/signoff/lane`` and ``build/signoff/estampie``, and then the
project's own scripts. Times from the files' dates:

=================================== ==========
Step                                Minutes
=================================== ==========
tile, synthesis to GDS and abstract 3
top, synthesis to GDS               9
tile whole run (lane-signoff-5)     20
top whole run (top-signoff-6)       53
own scripts                         25
=================================== ==========

The top's database equals that of top-shift-4 (the same ``6_eco.def``, by its
checksum), and the tile's that of lane-signoff-4. A whole run of the top on
top-shift-4 in a scratch folder (top-signoff-5, ``signoff/estampie-whole-5.txt``) ended
SIGNOFF FAIL on one stale row: hold in shift passed, so its row in ``signoff/pending``
had nothing under it. The row was removed before top-signoff-6 began.

Verdicts
--------

- lane-signoff-5: SIGNOFF PASS (``signoff/lane-whole-5.txt``): setup +20.1 ps, hold
  +8.3 ps, power 35.66 mW at TT (35.76 mW in lane-signoff-4, on the same layout).
- top-signoff-6: SIGNOFF OPEN (``signoff/estampie-whole-6.txt``). 22 checks passed, among
  them equivalence, the RTL comparison, gate-level simulation, bench, coverage, mutants,
  crossings, power, levels (the tile by its own run) and every SDC check. Open, each
  under its row of ``signoff/pending``:

  ============ ==============================================================
  Check        Figure
  ============ ==============================================================
  slack        setup -242.1 ps at SS (283 of 27,168 ends, 12.0 ns in all),
               -52.0 ps at TT (4 ends); hold +4.1 ps, both modes
  electrical   5 slews over 0.32 ns at SS (0.511 ns on net ``_14978_``);
               ``res_ready`` and ``scan_clk`` without an input buffer
  ir           4.70% on VDD (32.9 mV), 5.14% on VSS (36.0 mV), limit 1.44%
  routing      2,232 router markers
  drc          9 rules (M4.AUX.3 67, M6.S.1 96, M4.S.2 18, M6.S.2 18,
               V5.S.1-2-3 14, V4.S.1-2-3 13, V6.S.1-2-3 11, M5.S.2 10,
               V3.S.2 3) on 216 of the die's 1,078 windows
  lvs          131 shorts
  ============ ==============================================================

  With ``--record`` it wrote the top's 19 figures to ``runs/signoff.csv`` for the first
  time (power 535.2 mW, cell area 7,715.9 um2, die 101,539 um2).

Static IR drop, read from the run's voltage maps
------------------------------------------------

The top's drop is not confined to its ends. Over the 256,887 supply pins of the run's
VDD map the median drop is 12.1 mV (12.8 mV on VSS), above the top's 10.1 mV share,
and within 5 um of a bump of the rail it is 5.7 mV (5.5 mV). Between the outermost bump
columns (x 41.4 and 441.4 um) the worst is 23.5 mV on VDD and 24.9 mV on VSS; beyond
them, at the east and west SRAMs, 32.9 and 36.0 mV. The virus draws 536 mW on
0.102 mm2, about 5.3 W/mm2, against the plan's estimate of 4 W/mm2, and sign-off takes
0.401 ohm a square for M7 to M9. A wider M9 or a denser M8 shortens the lateral paths
but cannot bring the median under 10.1 mV on its own; the figures are kept for the
power closure.

Own scripts
-----------

- ``reset-check``: passes.
- ``scan-shift-lane``: the tile's four chains (2,094 or 2,095 flops) shift without an
  error; ``scan-shift-estampie``: all nine top chains (1,316 or 1,317 flops, and the
  ring chain of 223).
- ``vt-share``: SLVT 10.7% in the tile and 7.1% at the top (10.8% on top-route-3), limit
  35%.
- ``check-floorplan``: passes at both levels (tile utilization 0.713, top 0.785 under
  cells and blocks); the 144 feed points of each rail match the floorplan.
- ``flat-timing`` (the eight tiles as routed netlists with their parasitics): fails, as
  it should on a miss. The signoff target stopped it after its first part; the four
  parts were then run with ``make -k flat-timing`` in the same folder, and
  ``make signoff`` now runs each script with ``-k``:

  ====== ====== ========= ========== ========== ===========
  Mode   Corner WNS (ps)  TNS (ps)   Hold (ps)  Hold TNS
  ====== ====== ========= ========== ========== ===========
  func   SS     -250.7    -28,227    +27.0      0
  func   FF     +43.4     0          +8.7       0
  shift  SS     +130.7    0          +13.6      0
  shift  FF     +554.9    0          -1.3       -3.3
  ====== ====== ========= ========== ========== ===========

  The shift miss at FF lies at the clk domain's outputs (``res_data[47]``,
  ``res_data[25]``, ``prim_ready``), which the shift stage leaves to the func repair;
  the top's run with the tile views reads +4.1 ps there.
- ``ir-maps`` (``ir/2026-12-23-make-signoff-summary.rpt``): every tile instance stays
  within 0.96% in both windows (worst 0.871% on VSS in the shadow window, 0.417% in the
  OPAQUE and RESOLVE window). The top reads 2.877% on VDD in the shadow window (20.1 mV,
  at ``u_lane_3``) and 1.799% on VSS in the OPAQUE and RESOLVE window (12.6 mV), over
  its 1.44%. Pictures: ``pictures/estampie_ir_shadow_VDD.png``,
  ``pictures/estampie_ir_opaque_resolve_VSS.png`` and
  ``pictures/u_lane_4_ir_shadow_VSS.png``.
- ``flow-gate``: passes; the tile has no router marker or negative slack, and the top's
  markers and setup misses stand in ``signoff/pending``.
- ``make pictures`` afterwards drew ``pictures/estampie_place.png`` and
  ``pictures/estampie_route.png`` from this build.

Open
----

Every miss above stands in ``signoff/pending`` with its figure and cause.
