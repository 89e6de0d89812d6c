Top routing at the SRAM and tile pin edges
==========================================

top-signoff-6 (``make signoff`` at 994e9df) left 2,232 router markers on the top after
the ECO, with nine DRC rules and 131 LVS shorts at the same places. We read the marker
list by rule and by place, looked at the worst edges, and mended the route and the
grid. The layouts were built with ``make eco-estampie THREADS=4`` in this worktree's
build folder, about 7 minutes from the floorplan on.

Cause
-----

Sorting the ECO's markers of top-shift-4 (``eco_check_drc.rpt``) by place:

================================ ======= =========================================
Place                            Markers Main rules
================================ ======= =========================================
depth/stencil macro pin edges    1,750   M4 spacing 712, M4 end of line 290, M4
                                         end-of-line keep-out 145, M4 corner 142
tile pin edges (y 79.65, 130.68) 453     M6 spacing 133, M4 short 100, M5 spacing 42
tag macro pin edges              2
elsewhere                        27      M6 shorts and cut spacing in the spine
================================ ======= =========================================

The macro markers sat at ``u_ds0_ram_0``, ``_2`` and ``_3`` (433 to 650 each) and
hardly at ``u_ds0_ram_1`` (none) or the lower row. They lie 0.04 to 0.07 um inside the
macro, between a pin and the macro's own M4 stripe 0.024 um behind it. The route
showed why: at those three macros the router put its V4 via on the pin itself (about
120 of 209 vias a macro sit within 0.1 um inside the pin edge), and the via's M4
enclosure reaches toward the stripe. At ``u_ds0_ram_1`` a VSS strap of the M5 grid
happens to lie over the pin column, so the router could not drop a via there and took
every pin straight out along its M4 track, which is clean. The x offset of the M5
straps against each macro differs from column to column, which is why one macro of
four was clean. The tile edges showed the same pattern one layer up, with V4 and V5
vias dropped onto the tile's M5 pins next to the tile's M5 and M6 obstruction.

Fix
---

- ``flow/estampie/route.tcl`` puts cut blockages over every pin column before the
  global route: V4 over each depth/stencil macro's pin edge, from 0.072 um outside to
  0.012 um inside, and V4 and V5 over each tile's pin strip. The router then reaches
  every pin along its track. The blockage stops 0.012 um inside the macro, because a
  first one of 0.040 um stood within cut spacing of the grid's vias on the stripe ends
  (44 markers at ``u_ds0_ram_6``). The blockages are routing blockages only and do not
  reach the GDS.
- ``flow/estampie/floorplan.tcl`` keeps the top's M5 and M6 straps off the tiles, as it
  already kept M7. pdngen had threaded straps through gaps of the tile's obstruction
  (``u_lane_4`` at x 97.6, ``u_lane_1`` at x 130.3), each 0.024 um from it.

Zoomed pictures of the worst macro edge (``u_ds0_ram_3``, x 378.8 to 381.8,
y 109 to 111) and of a tile edge (``u_lane_0``, x 23.6 to 26.6, y 129.9 to 131.4), with
the markers in red, were drawn by ``scripts/pin_edges.py`` from the routed DEF and the
router check's report. The before pictures come from top-grid-2's database routed with
the route stage of 994e9df in a scratch folder (2,028 markers), the after pictures from
top-grid-2 itself:

- ``pictures/estampie_pin_edge_macro_before.png`` and ``..._after.png``
- ``pictures/estampie_pin_edge_tile_before.png`` and ``..._after.png``

Results
-------

============================================= =========== ============ ============ ===========
Figure                                        top-shift-4 blockage on  top-grid-1   top-grid-2
                                                          top-shift-4
============================================= =========== ============ ============ ===========
global route overflow                         0           0            0            0
router markers, route / ECO                   1,976/2,232 95/95        783/42       40/40
markers at macro pin edges after the ECO      1,752       49           0            0
markers at tile pin edges after the ECO       453         44           40           40
func SS setup after the ECO (extracted, ps)   -219.9      \-           \-           -146.4
func FF / shift FF hold after the ECO (ps)    +8.1 / +6.7 \-           \-           +18.4 / +21.8
============================================= =========== ============ ============ ===========

top-grid-1 and top-grid-2 also carry the new M8 and M9 mesh
(``2026-12-23-top-grid.rst``), which changed the placement and the tree, so their slack
differs from top-shift-4's by the placement, not by the route. Timing comes from
``make timing-estampie`` (``final_timing.rpt``), extracted by the layout tool.

The 40 markers left are all M5 spacing at five pins of every tile, for example::

    violation type: Metal Spacing
        srcs: net:_11406_ inst:u_lane_2
        bbox = (265.9920, 130.6800) - (266.0160, 130.7640) on Layer M5

Each lies in the 0.024 um gap between the wire on a tile pin and the tile's own M5
obstruction beside it, over the whole 0.084 um length of the pin, so any wire that
reaches such a pin breaks it. The tile abstract (``build/lane/lane.lef``, written by
the tile's abstract stage) draws its M5 obstruction that close to these pins; inside
the tile the real wires there keep their spacing. This needs the tile's abstract to
keep the spacing table's distance from its pins, which is the tile's stage and was not
changed here.

Sign-off
--------

top-signoff-grid-2 ran ``signoff run signoff/estampie.toml --only ir,routing,drc,lvs -j 4``
on top-grid-2's DEF and GDS (``signoff/estampie-grid-2.txt``, about 45 minutes, drc
42 of them). Routing, drc and lvs found nothing, and each failed only on its pending
row, which no longer has a miss under it::

    FAIL  routing      6 of 7 items passed, 357 s
            fail pending/*: nothing fails under the pending row estampie:routing: remove the row
    FAIL  lvs          7 of 8 items passed, 492 s
            fail pending/*: nothing fails under the pending row estampie:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 2514 s
            fail pending/*: nothing fails under the pending row estampie:drc: remove the row
            note: the deck ran on 216 of the die's 1078 windows; --seed draws others
            note: 336844 markers lie in 16 rules that stock blocks break too, and are not judged

Sign-off's router check leaves out the markers at the tiles' edges, so the 40 markers
of the layout tool's check are not counted there. The deck ran on 216 of the die's 1,078
windows, as in top-signoff-5, so drc outside that fifth of the die is unchecked. The rows stay in
``signoff/pending`` with this run named, because a row is removed only when a whole
run shows it met.

========================= =============================== ==============================
Check                     top-signoff-6 (994e9df)          top-signoff-grid-2
========================= =============================== ==============================
routing                   2,232 router markers             none
drc                       9 rules beyond a stock block's   none beyond a stock block's
lvs                       131 shorts                       no short or open
========================= =============================== ==============================

Not done
--------

- The tile abstract's obstruction at five pins a tile, above. The flow gate still
  counts those 40 markers under the ``estampie:routing`` row.
- No whole sign-off run was made, only the groups named above, and drc saw a fifth of
  the die.
