Top mesh at the kit's spacing, tile pin bands and IR at 1.25 times virus power
=============================================================================

top-grid-2 left the top's static drop at 21.3 mV (3.05%) in the IR maps with the tiles
drawing their own power, against the top's share of 1.44% (10.1 mV), and 40 router
markers at five M5 pins of every tile. We made the M8 and M9 mesh as dense as the kit
allows, gave the tile abstract's obstruction a narrow design rule width next to its
pins, and added the figures at 1.25 times virus power to the IR map summary. The build
is top-grid-3 (``make gds-estampie THREADS=4`` after ``make abstract-lane``, the top from
the floorplan on, about 14 minutes), and its sign-off run is top-signoff-grid2-1.

Mesh coverage
-------------

The high coverage that we aimed for is not open to the top. The kit limits M8 and M9 to
wires of 2 um (M8.W.5 and M9.W.5 in the flow's deck, and ``MAXWIDTH 2.0`` on M8 in the
technology LEF), and asks 1 um between edges longer than 1 um (M8.S.8, M9.S.8). A pair
of 2 um wires at 6.25 um pitch already gave each rail 32% of each layer, so the most
that the rules allow is 2 / 6 = 33.3%, with exactly 1 um gaps.

``flow/estampie/floorplan.tcl`` now leaves 1 um between the wires, so the pair pitch is
6 um. The pitch no longer divides the 50 um bump pitch, so the VDD wires stand a quarter
pitch west of the middle bump column and the outer columns are off by up to 2 um. Each
pad lands on two or three wires of its own net, 8 to 10 feed points a bump and 156 a
rail (144 before). They were copied from ``bump_sources.toml`` into
``signoff/estampie.toml``, and ``check-bumps`` passes on them::

    PASS VDD: 156 feed points match the floorplan
    PASS VSS: 156 feed points match the floorplan

The stage's mesh check counts 35 + 35 wires on M8 and 80 + 79 on M9.

The expected drop is derived in the specification (section Power grid and IR drop).
The sheet model (``scripts/ir_mesh.py --mesh-pitch``) reads 27.8 mV at worst at
537 mW against 29.6 mV for the 6.25 um mesh, so we expected about 20.0 mV (2.86%) in
the IR maps, down from 21.3 mV.

Tile pin bands
--------------

The tile abstract draws its M5 obstruction as large rectangles that also cover the
pins. The router holds a wire on a pin to the wide-metal spacing of 0.072 um from
the part of the obstruction beside the pin (the M5 spacing table gives 0.072 um for
shapes wider than 0.025 um), so the 0.024 um gap between the wire and the rest of the
obstruction broke it. The tile itself has only minimum-width M5 between its pin edges
and its nearest M5 supply wires, which start 1.057 um inside each edge.

``flow/lane/abstract.tcl`` now splits the M5 obstruction 0.985 um from the south and
the north edges (the supply wires' ends less the 0.072 um spacing, read from the
tile's database), and writes the two bands under
``LAYER M5 DESIGNRULEWIDTH 0.024``. The rectangles cover the same metal as before. The
abstract check of the hand-off views (``scripts/check_handoff.py abstract`` with its
``--cover M1 M2 M3 M4 M5 M6 --open M7`` options) passes on the new abstract::

    M5: metal 896.9 um2, obstructions 5345.0 um2, uncovered 0.000 um2
    abstract: pass

This branch does not yet carry that check, so it was run from the main branch's copy of
the script in a scratch folder on this build's ``lane.lef``, ``lane.gds`` and routed
pins. It was not run through ``make``.

The top's route then had no marker (``route_summary.rpt``, ``eco_check_drc.rpt`` is
empty). The tile edge picture (``pictures/estampie_pin_edge_tile_grid3.png``,
``u_lane_0`` at x 23.6 to 26.6 um and y 129.9 to 131.4 um, drawn by
``scripts/pin_edges.py`` from top-grid-3's routed DEF and router check) shows the
same edge as ``pictures/estampie_pin_edge_tile_after.png`` of top-grid-2, without its
markers.

Results
-------

``make ir-maps`` on top-grid-3 (``ir/2026-12-23-top-grid-3-summary.rpt``) and the
``ir`` check of top-signoff-grid2-1 (``signoff/estampie-grid2-1.txt``), in which each
tile counted with the 35.66 mW of its own run::

    IR estampie shadow VDD: worst 20.505 mV at u_ds0_ram_7.u_macro (468.53, 99.02 um)
    IR estampie shadow VSS: worst 20.916 mV at u_ds0_ram_0.u_macro (14.22, 111.00 um)
    fail drop/VDD: 2.8486 % (at most 1.44), 19.9 mV at u_ds0_ram_7.u_macro (468.526, 99.024)
    fail drop/VSS: 2.7716 % (at most 1.44), 19.4 mV at u_ds0_ram_0.u_macro (14.224, 111)
    note: static, with ideal supplies: VDD at the 156 points of power.sources; VSS at the 156 points of power.sources

=============================== ============================ ============================
Figure                          before (top-grid-2)          after (top-grid-3)
=============================== ============================ ============================
mesh, one rail                  32% of M8 and M9, 6.25 um    33.3%, 6 um pitch
feed points a rail              144                          156
global route overflow           0                            0
router markers, route / ECO     40 / 40 (tile pins)          0 / 0
sign-off, VDD                   2.357%, 16.5 mV, tiles at    2.849%, 19.9 mV at
                                0 W (top-signoff-grid-2-ir)  ``u_ds0_ram_7``, tiles at
                                                             their own power
                                                             (top-signoff-grid2-1)
sign-off, VSS                   2.205%, 15.4 mV, tiles at    2.772%, 19.4 mV at
                                0 W                          ``u_ds0_ram_0``
IR maps, shadow, VDD            3.046%, 21.3 mV at           2.929%, 20.5 mV at
                                ``u_ds0_ram_7``              ``u_ds0_ram_7``
IR maps, shadow, VSS            2.959%, 20.7 mV at           2.988%, 20.9 mV at
                                ``u_ds0_ram_0``              ``u_ds0_ram_0``
IR maps, OPAQUE and RESOLVE     2.446% on VDD, 17.1 mV       2.395% on VSS, 16.8 mV
top's drop at the tile pins,    9.4 to 17.3 mV               8.7 to 15.9 mV
shadow (IR maps)
func SS setup after the ECO     -146.4 ps                    -187.0 ps
(extracted, layout tool)
func FF / shift FF hold         +18.4 / +21.8 ps             +1.3 / +3.4 ps
=============================== ============================ ============================

Sign-off with the tiles' own power exists for the first time, so its two columns do not
compare like for like. The IR maps do, and they moved as derived on VDD (21.3 to
20.5 mV, against about 20.0 mV expected) but not on VSS (20.7 to 20.9 mV). The VSS
worst point is ``u_ds0_ram_0`` at the die's west end. There the outer bump column now
lands on wires 2 um off the quarter-pitch position. We think that this shift in where
the current enters outweighs the 4% gain in coverage, but did not test it. The map of the shadow window on
VSS (``pictures/estampie_ir_grid3_shadow_VSS.png``, scale up to the 10.1 mV share)
shows the same picture as top-grid-2: the spine over the share everywhere but next to
the bumps, and the die's ends worst.

Timing moved against us. Setup at SS after the ECO fell from -146.4 to -187.0 ps
(``make timing-estampie``, ``final_timing.rpt``) and hold at FF to +1.3 ps, which is
still met. The mesh changes only M8, M9 and the vias down to the M7 straps, and the
abstract changes only the M5 obstruction's rule width, so the placement and the tree
should not have moved much. We did not read the paths to find the cause.

Sign-off
--------

top-signoff-grid2-1 ran ``signoff run signoff/estampie.toml --only
power,levels,ir,routing,drc,lvs -j 4`` on top-grid-3's DEF and GDS, with the tile's
whole sign-off run in the same build folder (``signoff/estampie-grid2-1.txt``).
Routing and lvs found nothing and failed only on their pending rows, as in
top-signoff-grid-2::

    PASS  power        4 of 4 items passed, 391 s
            note: each lane counts with the 35.66 mW of its own run
    FAIL  routing      6 of 7 items passed, 371 s
            fail pending/*: nothing fails under the pending row estampie:routing: remove the row
    FAIL  lvs          7 of 8 items passed, 513 s
            fail pending/*: nothing fails under the pending row estampie:lvs: remove the row

The levels check passed, so the tiles' own power was counted, and drc found nothing
beyond a stock block's rules on the 216 of 1,078 windows that the deck ran on. The
1 um gaps of the new mesh therefore broke no M8 or M9 rule there. The run read
535.35 mW::

    FAIL  drc          3 of 4 items passed, 2683 s
            fail pending/*: nothing fails under the pending row estampie:drc: remove the row
            note: the deck ran on 216 of the die's 1078 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: wire_length_um=6.9587e+05 power_mw=535.35

Drc outside those windows is unchecked.

IR at 1.25 times virus power
----------------------------

The requirements hold every rail to 3% at 1.25 times virus power. Static drop is
linear in current, so ``scripts/ir_maps.py`` now scales each worst drop by 1.25
(``x1.25_mv``, ``x1.25_pct``) and, for a tile, adds the top's drop where the tile
stands (``bump_x1.25_pct``) before comparing it with the 3% (``state_x1.25``). That sum
is an upper bound, because the top's worst point under a tile and the tile's own worst
cell need not coincide. On top-grid-3:

=============================== ================= ======================= ===========
Instance, window                1x                1.25x, from the bump    against 3%
=============================== ================= ======================= ===========
estampie, shadow                20.92 mV, 2.988%  26.15 mV, 3.735%        over
estampie, OPAQUE and RESOLVE    16.77 mV, 2.395%  20.96 mV, 2.994%        within
``u_lane_0``, shadow            6.06 mV + 15.86   3.914%                  over
``u_lane_7``, shadow            6.09 mV + 15.48   3.852%                  over
``u_lane_4``, shadow            6.09 mV + 13.81   3.555%                  over
``u_lane_3``, shadow            6.09 mV + 11.65   3.168%                  over
the other four tiles, shadow                      2.65 to 2.98%           within
every tile, OPAQUE and RESOLVE                    1.40 to 2.17%           within
=============================== ================= ======================= ===========

The tiles' own worst drop is 0.871% at 1x, within their 0.96% share. The tiles over the
limit are the outer ones, where the top's drop is largest.

Not done
--------

- The top's drop stays over its share: 2.85% on VDD in sign-off and 2.99% on VSS in
  the maps, against 1.44%. The kit's 2 um and 1 um rules leave M8 and M9 no more
  coverage, so a third attempt has to change something other than the mesh. The
  choices that we see are moving the depth/stencil macros in from the die's ends,
  where the worst points are, or the SRAMs and the tiles drawing less. A split of the
  3% that gives the top more than 1.44% would need new locked limits. The bumps stay where the package puts them.
- The VSS figure in the maps rose by 0.2 mV at the west end, where the bump column
  no longer lands on the quarter-pitch wires. Aligning the mesh to the outer columns
  in place of the middle one was not tried.
- Setup at SS is 40.6 ps worse than on top-grid-2 and its cause was not read.
- The hand-off abstract check ran from a scratch copy of the main branch's script,
  because this branch predates it. ``make handoff-check`` was not run.
- ``signoff/pending`` still holds the ``estampie:routing``, ``estampie:drc`` and
  ``estampie:lvs`` rows, under which nothing fails. A row is removed only when a whole run shows it met, and
  no whole run was made.
- The figures of top-grid-2 with the tiles' own power come only from the IR maps, so
  the sign-off column of the table compares runs with different tile power.
