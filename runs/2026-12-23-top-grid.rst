Top power grid as an M8 and M9 mesh
===================================

top-signoff-6 (``make signoff`` at 994e9df) read the top's static drop at 4.70% on VDD
(32.9 mV at ``u_ds0_ram_7``) and 5.14% on VSS (36.0 mV at ``u_ds0_ram_0``) against
1.44% (10.1 mV), with the whole die sagging by about 12 mV at the median. We replaced
the column straps with a mesh, derived the drop to expect from it (specification,
section Power grid and IR drop), and read the result in sign-off and in the IR maps.

Cause
-----

The first grid ran M9 only in 15 um straps under the bump columns (four 2 um wires a
rail) and M8 at 25% a rail. Between two columns the current of a rail crossed up to
25 um on M8 alone to reach a strap, and the 41 um of die beyond each outer column was
fed sideways over M8 only. The sheet model (``scripts/ir_mesh.py``, M8 and M9 alone,
current spread evenly) reads that grid at 48.5 mV at worst and 13.3 mV at the median
at 535 mW, and the mesh at 29.5 and 12.7 mV.

Fix
---

``flow/estampie/floorplan.tcl`` now builds:

- M8 and M9 as meshes over the whole die, 2 um wires with VDD and VSS alternating at a
  pitch of 6.25 um (1.125 um gaps, 32% of each layer a rail), with full via arrays at
  every crossing down to M7. The M9 pairs stand a quarter pitch off each bump column,
  so each pad lands on two whole wires of its own net.
- M7 straps at 5.4 um pitch in the spine and the channels, twice as dense as before.
  Global routing had no overflow with them.
- M5, M6 and M7 kept off the tiles during pdngen (M5 and M6 straps had slipped into
  gaps of the tiles' obstruction).
- The feed points from the wires under each pad, 4 um apart and within the 16 um pad
  (8 a bump, 144 a rail), written to ``bump_sources.toml`` and copied into
  ``signoff/estampie.toml``. ``check-bumps`` passes on them.

The stage also counts the M8 and M9 wires against the pitch (67 on M8, 154 on M9) and
stops when pdngen has dropped any. In a scratch copy of the stage with an M9
obstruction over x 100 to 200 um ahead of pdngen it stopped as it should::

    Error: floorplan.tcl, 606 mesh M9 has 121 wires, 152 expected at a pitch of 6.25 um

Sign-off and IR maps
--------------------

``make ir-maps`` on top-grid-2 (``ir/2026-12-23-top-grid-2-summary.rpt``, with the maps
reading M8, M9 and the SRAMs as sign-off does, below) and sign-off's ``ir`` check:

=============================== ========================= =========================
Figure                          before (994e9df)          after (top-grid-2)
=============================== ========================= =========================
sign-off, VDD                   4.70%, 32.9 mV at         2.357%, 16.5 mV at
                                ``u_ds0_ram_7``           ``u_ds0_ram_7``, tiles at
                                (top-signoff-6)           0 W (top-signoff-grid-2-ir)
sign-off, VSS                   5.14%, 36.0 mV at         2.205%, 15.4 mV at
                                ``u_ds0_ram_0``           ``u_ds0_ram_0``, tiles at 0 W
IR maps, shadow, VDD            2.877%, 20.1 mV at        3.046%, 21.3 mV at
                                ``u_lane_3`` (old         ``u_ds0_ram_7``
                                resistance and SRAM
                                power)
IR maps, shadow, VSS            \-                        2.959%, 20.7 mV at
                                                          ``u_ds0_ram_0``
IR maps, OPAQUE and RESOLVE     1.799% on VSS, 12.6 mV    2.446% on VDD, 17.1 mV
top's drop at the tile pins,    8.8 to 19.5 mV (old       9.4 to 17.3 mV
shadow (IR maps)                settings)
virus power                     535 mW                    549.6 mW (shadow window)
=============================== ========================= =========================

The map of the shadow window on VDD (``pictures/estampie_ir_mesh_shadow_VDD.png``,
scale up to the 10.1 mV share) shows the spine over the share everywhere but next to
the bumps, and the ends worst. The worst points are the depth/stencil macros at the
die's ends, 27 um beyond the outer bump columns: in sign-off's map of top-grid-2 (tiles
at 0 W) the ``u_ds0_ram_7`` node reads 4.1 mV more than the cells 3 um beside it. We tried
doubling the M5 straps over every SRAM (201 straps and 8,705 vias added to top-grid-2's
database in a scratch session, not kept): the maps' worst fell only from 21.3 to
20.3 mV, so the macros' own feed is a small part and the lateral drop in the mesh is
the rest, as derived.

Sign-off counts a tile with its own run's power only when a whole run of the tile has
passed on the same GDS in the build folder (``signoff help levels``). This build had
only the tile's power run, so top-signoff-grid-2-ir (``--only power,levels,ir``,
``signoff/estampie-grid-2-ir.txt``) took every tile at 0 W and read 251.7 mW::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lane: no run of its own has judged this GDS; see 'signoff help levels'
    figures: power_mw=251.66

No sign-off figure of the mesh with the tiles' power exists yet. To compare the two
readings on the same inputs, we ran ``scripts/ir_drop.tcl`` once more on top-grid-2 in a
scratch folder with the tiles at 0 W:

=============================== ============================ ============================
Figure, tiles at 0 W            sign-off                     IR maps, shadow window
=============================== ============================ ============================
power                           251.7 mW                     260.1 mW
worst on VDD                    16.5 mV at ``u_ds0_ram_7``   16.7 mV at ``u_ds0_ram_7``
worst on VSS                    15.4 mV at ``u_ds0_ram_0``   16.1 mV at ``u_ds0_ram_0``
=============================== ============================ ============================

The two now agree within 0.7 mV at the same instances, so the maps' 21.3 mV (3.05%)
with the tiles drawing their 35.8 to 36.4 mW is what sign-off should read once the
tile's whole run is in the build folder.

Sign-off and ``make ir-maps`` now read the same instance as the worst. They differed
before for these reasons, read from sign-off's own IR script
(``build/signoff-top-grid-2/ir/VDD.tcl``) and from ``scripts/ir_drop.tcl``:

================== ================================ ===================================
Input              sign-off (``ir`` check)          ``make ir-maps`` before this change
================== ================================ ===================================
activity           the virus run's shadow phase     one window of the virus run, the
                   (423 to 2470 ns)                 shadow phase or OPAQUE and RESOLVE
tiles              each at its own sign-off power   each at the power of its own map of
                   (35.66 mW, lane power run)       the same window (35.8 to 36.4 mW)
SRAMs              Liberty power plus the limits'   the limits' 3 or 2 mW only
                   3 or 2 mW (11.2 and 6.2 mW)
M8 and M9          0.401 ohm a square               0.338 and 0.356 ohm a square
feed points        2 um squares at the 144 points   the same
================== ================================ ===================================

``scripts/ir_drop.tcl`` now takes M8 and M9 at 0.401 ohm a square and gives each SRAM
its Liberty power under the window's activity plus the fixed power of the limits. The
remaining difference is the tiles' power by window, which the maps keep on purpose.

Power by group
--------------

Sign-off's power figures of top-signoff-grid-2-ir (over the shadow phase, tiles at
0 W), with the hold cells split out of the combinational group from its per-instance
report (``power/instances.tsv``), and the tiles at their own run's power (lane power
run, 35.66 mW), as sign-off counts them once the tile's whole run is present:

======================================= ======== ===========
Group                                   Cells    Power (mW)
======================================= ======== ===========
tiles (8 x 35.66)                       8        285.3
SRAMs (``macro_power_mw``)              24       228.9
combinational, hold cells apart         24,908   10.6
hold delay cells                        20,406   1.2
registers (``sequential_power_mw``)     10,761   5.9
clock tree (``clock_power_mw``)         1,527    5.1
total                                            537.0
======================================= ======== ===========

Of the 251.7 mW that sign-off counts without the tiles, 173.2 mW is internal power,
11.2 mW switching, 3.3 mW leakage and 64.0 mW the SRAMs' fixed power. The top's own
cells draw 22.8 mW, of which the clock tree and the hold cells take 6.3 mW, so cutting
the deep balancing tree and the hold buffers would lower the drop by about 1% of
itself. The SRAMs are 43% of the virus power and sit at the worst points. Sign-off
counts each depth/stencil macro at 11.2 mW and each tag macro at 6.2 mW, the kit's
Liberty power under the virus (8.2 and 4.2 mW) plus the 3 and 2 mW that the
requirements give them.

Not done
--------

- The top's drop stays over its share. The spreading at each bump alone is about the
  whole 10.1 mV at 537 mW (specification), so the grid cannot close it while the tiles
  and the SRAMs draw 514 mW of that. The SRAMs at the die's ends are the worst points.
  Doubling their M5 feed gained 1.0 mV and was not kept.
- All three sign-off readings of the mesh (top-ir-1 on top-grid-1, the ``ir`` group of
  top-signoff-grid-2 and top-signoff-grid-2-ir) took the tiles at 0 W, because no
  whole tile run was in this build folder, and no whole run of either level was made
  here. The figure with the tiles rests on the IR maps and their agreement above.
- A top IR fix stage was not written. The top's own hot spots are the SRAMs, whose
  feed gained 1.0 mV when doubled, and its clock tree draws 5.1 mW, so moving clock
  buffers as the tile's stage does would not change the worst points.
- The figures at 1.25 times virus power were not computed separately, as the limit
  already scales them.
