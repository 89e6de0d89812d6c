First synthesis and the sample count per lane
=============================================

Run: ``make synth-lane synth-estampie`` at 666 ps with the SS libraries (RVT, LVT and
SLVT), the first full RTL of both levels, 4 threads. Reports:
``build/lane/reports/synth_cells.rpt`` and ``build/estampie/reports/synth_cells.rpt``.

Counts
------

=================== ========= ========= ============ ===================================
Level               Cells     Registers Area (um2)   Plan
=================== ========= ========= ============ ===================================
``lane``            24,311    8,377     4,123        about 38,000
``estampie``        19,966    10,274    11,042       about 30,000 (tiles and SRAMs apart)
total, 8 tiles      214,446   77,290                 about 330,000
=================== ========= ========= ============ ===================================

Synthesis's own layout estimate met 666 ps in the tile with 1 ps to spare. About half
of the tile's cells are in ``lane_setup`` (12,950), then ``interp`` (5,570) and the
queue (3,370). The top's estimate missed only the path from ``ring_rst_n`` through the
reset synchronizer to ``ring_out_valid``, which is a constraint question (the reset
assertion path to a handshake output), not a logic one.

LANE_SAMPLES
------------

Only 4 and 6 meet the fill budget. 6 replaces 4 only if it comes clearly nearer the
planned size of about 330,000 cells and 24 macros.

- At 4 the block has 214,446 cells and 24 macros.
- At 6 we estimate the tile from the units that scale with the samples (``interp``,
  ``ds_update``, ``tag_update``, ``lane_resolve`` by 1.5, and about 40% of
  ``lane_setup``): about 32,000 cells a tile and 278,000 in all. The wider word needs
  three 1R1W macros and two tag macros a lane, so 40 macros.

6 would bring the cells nearer the plan but the macros 67% away from it, so it is not
clearly nearer, and we keep 4. The estimate for 6 was not synthesized, since the RTL
walks one pixel of four samples a cycle and a 6-sample tile would be a different
design. The planned counts are corrected to the measured ones: about 24,300 cells a
tile and 20,000 at the top.
