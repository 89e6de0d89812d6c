Release 1.0 run
===============

``make signoff THREADS=4`` ran in a fresh clone of commit 382ec54 beside the project's
own checkout, with ``build/`` linked to an empty folder and no HOME. It rebuilt both
levels from synthesis to GDS (top-int-12 at the top) and ran the project's own scripts.
Its sign-off step had been given ``SIGNOFF_ARGS="--record --release"``, which the
sign-off command refuses (``CI and releases compare figures with the record; write it
in a run of your own``), so neither level had a whole sign-off run there. The release
runs were then started by hand in the same clone and build, each with ``--release``
and its own ``--out``: ``signoff run signoff/lane.toml -j 4 --release`` and ``signoff
run signoff/estampie.toml -j 8 --release``, side by side. The top's run then found no
finished run of the tile, so it failed ``levels`` and counted the tiles at 0 W (256.0
mW, 2.27% of drop). It was discarded, and the top's release run was made again once
the tile's had ended (``-j 12``). No run wrote
``runs/signoff.csv``, so its figures are still those of a963bf0.

The clone stood beside the project's checkout, so sign-off's lock check compared the
limits with the locked ones in both runs.

Verdicts
--------

- lane-release-1: SIGNOFF PASS at the release bars (``signoff/lane-release-1.txt``),
  28 checks passed, among them lock and the comparison with the record. Setup +15.8 ps,
  hold +8.8 ps, 34.98 mW, 28,960 cells, the same figures as lane-signoff-9, since the
  tile's layout did not change.
- top-release-1: SIGNOFF FAIL at the release bars (``signoff/estampie-release-1.txt``).
  25 checks passed, among them lock, equivalence, the RTL comparison, gate-level
  simulation, bench, coverage, mutants, crossings, drc, lvs, levels and every SDC check.
  It failed on:

  ============ ==============================================================
  Check        Figure
  ============ ==============================================================
  slack        setup -79.1 ps at SS (495 of 27,181 endpoints, 13.29 ns in
               all), TT +27.2 ps, FF +85.0 ps; hold +17.2 ps, both modes
  ir           2.850% on VDD (19.9 mV), 2.771% on VSS, limit 1.44%
  electrical   2 pins at 0.329 ns against 0.32 ns at SS, on the write net
               ``u_lane_1/ds1_wdata[36]``
  routing      no marker; the pending row ``estampie:routing`` had nothing
               under it and is removed
  record       setup slack against a963bf0's recorded -231.6 ps
  ============ ==============================================================

  Power is 535.8 mW in the shadow window, of which the SRAMs and tiles draw 508.7 mW,
  the top's clock 7.6 mW, its registers 7.4 mW and its logic 12.1 mW. The top has
  54,104 cells after routing and 7,864.6 um2 of cell area.

================================ ======================= ======================= ================
Figure                           top-signoff-7           top-release-1           lane-release-1
================================ ======================= ======================= ================
setup SS / TT / FF (ps)          -231.6 / +7.5 / +82.1   -79.1 / +27.2 / +85.0   +15.8 at SS
endpoints missing setup at SS    360 (11.47 ns)          495 (13.29 ns)          0
hold, worst of both modes (ps)   +8.6                    +17.2                   +8.8
electrical                       3 slews (0.342 ns)      2 slews (0.329 ns)      pass
router markers (sign-off)        16                      0                       0
static IR, VDD / VSS             2.852% / 2.772%         2.850% / 2.771%         0.741% on VSS
power, shadow phase              533.9 mW                535.8 mW                34.98 mW
cells after routing              57,459                  54,104                  28,960
================================ ======================= ======================= ================

The project's own scripts
-------------------------

================================ ======================================================
Script                           Result
================================ ======================================================
``reset-check``                  pass
``scan-shift-lane``              pass, 4 chains of 2,094 and 2,095 flops
``scan-shift-estampie``          pass, 9 chains (8 of 1,316 and 1,317 flops, the ring's
                                 223)
``vt-share``                     pass, SLVT 13.3% of the tile's cells, 23.5% of the top's
``check-floorplan``              pass at both levels, and the bump feed points match
``flat-timing``                  fail: func SS setup -100.9 ps (TNS -26,604 ps); hold met
                                 in both modes at SS and FF (worst +1.0 ps at FF)
``ir-maps``                      fail at the top (2.985% on VSS in the shadow window);
                                 every tile within 0.96%
``clock-windows``                tiles pass (-6.3 to +26.9 ps at SS, -3.7 to +24.4 ps at
                                 FF); the SRAM window fails at FF (40.3 to 84.2 ps
                                 against 60 to 140 ps)
``flow-gate``                    pass, with the top's setup at SS (-60.5 ps) listed
``make handoff``                 every view built and checked; the top's SS Liberty within
                                 2 ps of the routed top at all 348 inputs and 477 outputs
                                 (``handoff-liberty-estampie``), minimum period of ``clk``
                                 687.6 ps in the view
================================ ======================================================

The layout tool's own timing of top-int-12 after the ECO (``make timing-estampie``):

====== ====== ========== ============ ========== ============
Mode   Corner Setup (ps) TNS (ps)     Hold (ps)  Hold TNS
====== ====== ========== ============ ========== ============
func   SS     -60.5      -6,445.8     +27.7      0
func   FF     +102.6     0            +16.7      0
shift  SS     +303.0     0            +27.7      0
shift  FF     +631.0     0            +16.5      0
====== ====== ========== ============ ========== ============

IR drop by instance
-------------------

From ``make ir-maps`` in the same build (``runs/ir/2026-12-23-release-summary.rpt``),
with the virus on the gate-level top and each tile fed at its own pins from the top's
grid. The figures before the fixes are those of the first maps on the tile's grid
(``2026-12-22-lane-ir-fix.rst``) and on the top's column straps (top-shift-4,
``runs/ir/2026-12-23-make-signoff-summary.rpt``).

============ ================== ====== ============ ============ ============ =============
Instance     Window             Rail   Before fixes After fixes  At 1.25x     From bumps,
                                                                              at 1.25x
============ ================== ====== ============ ============ ============ =============
u_lane_0     shadow phase       VDD    0.865% VSS   0.845%       1.056%       3.639%       
u_lane_0     OPAQUE, RESOLVE    VDD    0.417% VDD   0.421%       0.526%       1.707%       
u_lane_1     shadow phase       VDD    0.870% VSS   0.849%       1.061%       2.714%       
u_lane_1     OPAQUE, RESOLVE    VDD    0.417% VDD   0.421%       0.526%       1.416%       
u_lane_2     shadow phase       VDD    0.870% VSS   0.849%       1.062%       2.845%       
u_lane_2     OPAQUE, RESOLVE    VDD    0.417% VDD   0.421%       0.526%       1.621%       
u_lane_3     shadow phase       VDD    0.871% VSS   0.850%       1.063%       3.500%       
u_lane_3     OPAQUE, RESOLVE    VDD    0.417% VDD   0.421%       0.526%       1.682%       
u_lane_4     shadow phase       VDD    0.870% VSS   0.849%       1.061%       3.147%       
u_lane_4     OPAQUE, RESOLVE    VDD    0.417% VDD   0.421%       0.526%       1.712%       
u_lane_5     shadow phase       VDD    0.871% VSS   0.852%       1.065%       2.668%       
u_lane_5     OPAQUE, RESOLVE    VDD    0.417% VDD   0.421%       0.526%       1.464%       
u_lane_6     shadow phase       VDD    0.871% VSS   0.852%       1.065%       2.892%       
u_lane_6     OPAQUE, RESOLVE    VDD    0.417% VDD   0.421%       0.526%       1.635%       
u_lane_7     shadow phase       VDD    0.870% VSS   0.853%       1.066%       3.734%       
u_lane_7     OPAQUE, RESOLVE    VDD    0.417% VDD   0.421%       0.526%       2.183%       
estampie     shadow phase       VSS    4.70% VDD    2.985%       3.731%       3.731%       
estampie     OPAQUE, RESOLVE    VSS    \-           2.405%       3.006%       3.006%       
============ ================== ====== ============ ============ ============ =============

The rail column names the rail of the worst drop after the fixes. The top's figure
before the fixes is sign-off's (top-signoff-6, on column straps), because the maps of
that time left out M8, M9 and the SRAMs' Liberty power and are not comparable.

The limits are 0.96% for a tile instance and 1.44% for the top at virus power, and 3%
from the bumps at 1.25 times virus power. Every tile holds its own share. The top does
not, so four tiles also miss 3% from the bumps. The maps for each instance, rail and
window are in ``build/ir/shadow`` and ``build/ir/opaque_resolve`` of the run (not
committed).

What was not run
----------------

- CI ran on a clean clone of 382ec54 (``.ci/run``, empty HOME, 4 threads) and passed,
  with the top's equivalence check proved.
- ``make handoff`` and ``handoff-liberty-estampie`` ran in the same clone after the
  tile's release run, at 4 threads.
- ``runs/signoff.csv`` was not written, for the reason above.
