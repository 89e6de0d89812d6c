Whole run at 2e566e7, layer shares of the top's drop
====================================================

Changes since the build of 2ccf4cf (``2026-12-24-top-ir-fix.rst``):

- The IR fix stages of both levels open their database through one shared step,
  ``read_ir_stage`` in ``flow/common/ir_steps.tcl`` (818cb2c). The stages were run on
  the shift and tree layouts of the build of 2ccf4cf before the commit, and both
  ``4_ir.def`` files were byte-identical to that build's.
- ``make ir-layers`` (2e566e7) solves the top's shadow map again at its worst cell of
  each rail, with M9, M8, M7, M6 and M5 (each with the cut layer under it) made ideal
  one at a time from the top down. It replaces the uncommitted session of
  ``2026-12-24-top-ir-fix.rst``, section Where the drop lies. It is part of
  ``make signoff``. ``make ir-maps-fails`` shows it stopping on a cut layer named in
  its list (seen on the build of 2ccf4cf).
- ``make ir-fix-fails`` (4f478a8, in ``make ci``) runs the top's IR fix stage on the
  shift layout with landing points without VSS, and the stage must stop on its guard.
  On the build of 2ccf4cf it stopped with ``ir fix: no feed point of VSS``.

The run
-------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
2e566e7 with an empty build folder, from 11:01 UTC. ``lane/6_eco.def``,
``lane/lane.lef``, ``estampie/4_ir.def`` and ``estampie/6_eco.def`` are byte-identical
to those of the build of 2ccf4cf. The layouts are therefore the tile of lane-signoff-13
and top-int-28, here named top-int-29, and ``runs/signoff.csv`` took the same figures.

- lane-signoff-14: SIGNOFF PASS, 27 passed (``signoff/lane-whole-14.txt``). Setup
  +15.8 ps, hold +8.8 ps, 34.98 mW.
- top-signoff-12: SIGNOFF OPEN, 28 passed, ``ir`` open with 2.596% on VDD and 2.486% on
  VSS (``signoff/estampie-whole-12.txt``). Setup +5.5 ps, hold +12.3 ps, 533.1 mW.
- ``record`` was not applicable at both levels in this run: sign-off wrote 17 figures
  to ``runs/signoff.csv`` and compared none of them.
- Own scripts: reset check, scan shift at both levels, SLVT share (13.3% and 11.8%),
  floorplan check, flat timing (func SS +2.5 ps setup, func FF +8.6 ps hold) and the
  flow gate pass. ``make clock-windows`` fails on both SRAM bounds, as before: 82.6 to
  161.9 ps early at SS and 39.9 to 79.2 ps at FF.
- ``make ir-maps`` printed its OVER lines (the top at 2.675% on VSS in the shadow
  window and 2.083% in the OPAQUE and RESOLVE window; u_lane_0, 3, 4 and 7 at 3.13
  to 3.72% at 1.25 times virus power) but exited 0, since the summary failed only on a
  missing map. This was found while reading this run. Since 390c218 the summary exits
  1 on any map over its limit. Its report step, run again on this build, ends with
  ``IR MAPS FAIL: 6 of 18 maps over a limit, 0 missing``.

Where the drop lies
-------------------

``make ir-layers`` on top-int-29, shadow window, SRAMs at their Liberty power plus the
limits' 3 and 2 mW (``build/ir/layers/estampie_layers.tsv``):

=============================== ======================= =======================
Layers made ideal               ``u_ds0_ram_7``, VDD    ``u_ds0_ram_0``, VSS
=============================== ======================= =======================
none (as routed)                18.57 mV                18.73 mV
M9 and V8                       6.34 mV (12.23 in them) 5.93 mV (12.80 in them)
and M8, V7                      2.64 mV (3.70)          2.00 mV (3.93)
and M7, V6                      1.77 mV (0.88)          1.12 mV (0.88)
and M6, V5                      1.22 mV (0.55)          0.84 mV (0.28)
and M5, V4                      0.21 mV (1.01)          0.20 mV (0.64)
=============================== ======================= =======================

M9 and M8 hold 15.9 of the 18.6 mV on VDD and 16.7 of the 18.7 mV on VSS. Once the
stage has strapped these macros, M5 to M7 hold less than 2.5 mV.

A probe on this question, on the build of 2ccf4cf: landing points every 1 um along
each M9 wire under the 16 um pad (588 a rail, in place of 156 at 4 um) gave 18.03 mV
on VDD and 17.98 mV on VSS in ``scripts/ir_drop.tcl``, against 18.57 and 18.73 mV. The
M9 part fell by 0.5 to 0.8 mV. The drop in M9 is therefore spread across the mesh
between the bumps and the die's ends, and is not crowding at the landing points. The
probe's point list was written by a scratch script that is not committed. The
committed landing points were not changed.

Release runs
------------

In the same clone and build, brought to 4f478a8 (changes to make targets and the
README only, no stage input), ``signoff run signoff/lane.toml --release -j 4`` and
then ``signoff run signoff/estampie.toml --release -j 6``, each with its own
``--out``. lane-release-4: SIGNOFF PASS at the release bars, 28 passed, ``record``
among them (``signoff/lane-release-4.txt``). The top's release run (top-release-4)
had not ended when this record was written: 24 checks had passed and ``ir`` had
failed with the figures of top-signoff-12 (2.5963% on VDD and 2.486% on VSS against
1.44%). It has no verdict, and the release of the top stands on top-release-3.

Not done
--------

- The top's share is not met. M8 and M9 are at the densest mesh the rules allow. The
  drop lies spread across them, as the table and the probe show. The bump map is fixed.
- The SRAM clock windows are unmet, unchanged from top-int-28.
- Before 390c218, ``make ir-maps`` exited 0 in every whole run while it printed maps
  over their limits. Earlier records that list it as failing took that from its OVER
  lines, not from its exit status.
