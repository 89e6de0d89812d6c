Tile routed and checked
=======================

Run: ``make gds-lane abstract-lane`` (scan stitching in placement, clock tree, routing,
ECO, GDS, abstract from the routed tile), 4 threads, about 3.5 minutes. Sign-off:
``signoff run signoff/lane.toml`` whole once (``build/signoff_lane_1``, on an earlier
layout), then the layout, timing and netlist checks again with ``--only`` on the final
layout (``build/signoff_lane_4``).

Stages
------

=================== ====== ============================================================
Stage               Time   Result
=================== ====== ============================================================
placement, stitch   24 s   4 chains of 2,094 and 2,095 flops, WNS +7.1 ps at SS
clock tree          55 s   BUFx12 tree, BUFx24 root, skew bounded at 25 ps
route               43 s   no overflow on M2 to M6, 0 router markers
ECO                 26 s   0 changes, 0 nets rerouted
GDS, views          35 s   ``lane.gds`` with top cell ``lane``; SS, TT and FF views each
                           from its own session
=================== ====== ============================================================

Clock insertion, as the timing views see it (no driving cell on ``clk``):

======== =========================== ===========================
Corner   After the tree (mean, skew) After routing (mean, skew)
======== =========================== ===========================
SS       282 ps, 24.6 ps             265 ps, 27.8 ps
TT       205 ps, 18.1 ps             191 ps, 18.2 ps
FF       160 ps, 17.0 ps             149 ps, 16.2 ps
======== =========================== ===========================

The sign-off, which keeps the BUFx4 driver on ``clk``, reads 294, 208 and 159 ps. The
insertion is above the planned 200 to 250 ps at SS (DR-08). The top must deliver the
tile pins early by these figures.

Sign-off figures (``build/signoff_lane_4``)
-------------------------------------------

::

    setup_slack_func_SS_ns  0.02046     hold_slack_func_FF_ns  0.009237
    clock_skew_ns           0.027368    port_skew_ns           0.017616
    clock_slew_ps           26.789      utilisation_pct        77.08
    router_violations       0           drc_violations         0

Every layout, timing and netlist check passed on the final layout: electrical, slack,
clocks, corners, routing, lvs, drc, placement, grid, parasitics, constrained, sdc,
exceptions, crossings, equiv, rtl and design.

Findings and fixes
------------------

- ``electrical`` failed on five inputs that met logic with no buffer (``cmd_valid``,
  ``lane_id``, ``res_credit``), because repair had removed the unprotected input
  buffers. Placement now puts a buffer on each such input and keeps it.
- Timing the two modes in separate sessions let the shift hold repair pad paths with
  no regard to func setup, which broke func setup at SS by 153 ps after the tree. The
  tree, route and ECO stages now time both modes together.
- 9,217 of the 35,664 cells are hold delay cells. About 4,700 ends missed hold at FF
  after the tree: the SRAM read-data inputs with a minimum input delay of 0, and the
  scan paths from QN straight to SI, whose hold check the flop does not condition on
  SE. Chains reordered by clock leaf after the tree and the SRAM's real minimum
  clock-to-output would both cut this; neither was tried yet.

Not checked in this run: bench, coverage, mutants, gate simulation, power and IR (the
first whole run could not build the bench, whose SRAM activity package the tile's
design description did not list; that is fixed), and the run record.
