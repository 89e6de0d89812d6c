Top on the resized tile, through GDS and two whole runs
=======================================================

The top was built on the tile with its IR fix stage (lane-signoff-4) and taken through
its clock tree, routing, ECO and GDS with ``make gds-estampie`` at 4 threads, about 25
minutes. Two whole runs of ``signoff run signoff/estampie.toml`` (-j 4, about 55
minutes each, drc and mutants most of it) followed, the second on the grid fix that the
first called for, and a third, partial run (levels, power and ir) mended the second's
power. Every miss stands in ``signoff/pending``. The verdict lines are in
``signoff/estampie-whole-2.txt``, ``signoff/estampie-whole-3.txt`` and
``signoff/estampie-ir-4.txt``.

Route stage
-----------

The first attempt (on the tile before its IR fix) stopped in the route stage::

    [INFO RSZ-0038] Inserted 56577 buffers in 37429 nets.
    [INFO LPN-0116] The worst path runs from u_resolve.skid_valid_q$_DFF_P_/CLK to
      u_resolve.out_data_q\[320\]$_DFF_P_/D, with slack -9815.944.
    [ERROR GRT-0232] Routing congestion too high.

Global routing itself had no overflow. The design repair on the global routes, which
the stage ran because nine slews were over their limit, buffered 37,429 nets, after
which the rows were full and the incremental global route overflowed. The stage now
repairs only timing on the global routes and leaves limit misses to the reports, as
the ECO stage already did. The earlier reading of a 147.9% demand came from the same
stage and not from the placement.

Two more changes went into the clock tree stage before the run:

- The SRAM clock pins were hung on the register tree by their arrival at FF alone.
  Their feeds drove long wires, which hardly slow from FF to SS, so the SRAMs came up to
  278 ps early at SS and the tiles' write paths into them missed setup by up to 313 ps
  after the tree. Each feed is now scored at both corners (70 ps early at FF, 100 ps at
  SS). The spread at SS fell from 31.8 to 278.1 ps to 53.1 to 236.7 ps.
- The top's hold margin went from 5 to 2 ps. The repair already keeps the share of hold
  that switching neighbours take, and at 5 ps 2,127 endpoints took a buffer for the
  margin alone. Hold buffers after the tree fell from 13,255 to 10,745.

================================== ===================== =====================
Figure                             top-route-2           top-route-3 (grid fix)
================================== ===================== =====================
clk insertion SS / TT / FF         584.1 / 431.3 / 341.9 the same
clk skew SS / TT / FF              55.3 / 52.9 / 50.4    the same
hold buffers after the tree        10,745                the same
global route overflow              0                     0
router markers after the ECO       2,120                 2,138
cells, utilization of the rows     53,418, 59.4%         53,418, 59.4%
setup after the ECO (extracted)    -154.7 ps             -154.6 ps
================================== ===================== =====================

The router gave up after 6 rounds ("violations at obstructions, pins or supply wires
do not move"). Of the 2,120 markers of top-route-2, 1,806 lie at the pin edges of the
16 depth/stencil macros on M4, whose 0.024 um pins stand 0.024 um from the macro's own
M4 VDD stripes, and 501 at the tile pin edges. Extraction refused the layout for its
shorts, so the final stage now keeps the parasitics despite them.

Whole run top-signoff-2
-----------------------

SIGNOFF FAIL. Equivalence, the RTL comparison, the gate-level runs, power and the
output budgets passed, so their open rows were stale and failed the run; they were
removed. The real misses were setup at SS and TT, hold in shift, slews on scan enable
pins, routing, drc and lvs at the router's markers, and static IR drop::

    OPEN  ir           0 of 2 items passed, 1106 s
            fail drop/VDD: 7.9734 % (at most 1.44), 55.8 mV at u_ds0_ram_7.u_macro (468.526, 99.024)
            fail drop/VSS: 5.9723 % (at most 1.44), 41.8 mV at u_ds0_ram_0.u_macro (14.224, 111)
            note: static, with ideal supplies: VDD at the 18 points of power.sources; VSS at the 54 points

The die sagged by 32 mV at the median, so the cause was the grid's feed and not a local
hot spot. The M9 stripe offsets were counted from the tiles' margin, while pdngen counts
them from the core's corner, so every strap pair sat 4.1 um west of its bump column. A
VDD bump met one M9 wire and a VSS bump three. The floorplan now centres the pairs on
the columns, and each bump lands at four points 4 um apart along each of the two wires
of its net under its 16 um pad (144 points a net, written to
``signoff/estampie.toml`` from the floorplan). The placement, tree and routes did not
change with it.

Whole run top-signoff-3
-----------------------

Run on top-route-3 with ``--record``. SIGNOFF FAIL, on levels alone among the failed
checks::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lane: no run of its own has judged this GDS; see 'signoff help levels'

The top was built in a fresh folder with a copy of the signed-off tile, but not of the
tile's run, so the run also counted each tile by its Liberty (250.5 mW for the whole
top in place of 536.6) and read too little drop (4.22% on VDD, 4.67% on VSS). The
figures it wrote to ``runs/signoff.csv`` are therefore not kept. With the tile's run
(lane-signoff-4, on the same GDS) beside it, a partial run top-signoff-4 (``--only
levels,power,ir``) passed levels and power and read:

================ ===================== ==================== =========
Rail             top-signoff-2         top-signoff-4        Limit
================ ===================== ==================== =========
VDD              7.97% (55.8 mV)       4.70% (32.9 mV)      1.44%
VSS              5.97% (41.8 mV)       5.14% (36.0 mV)      1.44%
feed points      18 VDD, 54 VSS        144 each             \-
================ ===================== ==================== =========

The worst drops now lie at the depth/stencil macros of the east and west ends
(u_ds0_ram_7 at x 468.5 and u_ds0_ram_0 at x 14.2), 27 to 41 um beyond the outermost
bump columns at x 41.4 and 441.4. The rest of top-signoff-3 matched top-signoff-2:
setup -168.9 ps at SS and -15.7 ps at TT (420 endpoints, from ``res_ready`` into the
resolve's clock gates and the port and SRAM write paths), hold -24.8 to -30.8 ps in
shift in the config crossing, 63 slews over at SS on scan enable pins, 137 shorts in
lvs, and the drc rules of ``signoff/pending``. Equivalence, the RTL comparison, the gate-level
check (20 items, its runs with scan_in toggling at random), the bench (15 items), coverage and
mutants (two survivors, argued in the specification) passed.

Flat timing
-----------

``make flat-timing`` on top-route-3, the eight tiles as routed netlists with their
parasitics (the top's parasitics carry its router faults):

====== ====== ========= ============ ========== ===========
Mode   Corner WNS (ps)  TNS (ps)     Hold (ps)  Hold TNS
====== ====== ========= ============ ========== ===========
func   SS     -174.7    -17,029      +22.3      0
func   FF     +66.6     0            +8.7       0
shift  SS     +252.9    0            -18.9      -92
shift  FF     +592.2    0            -37.6      -1,855
====== ====== ========= ============ ========== ===========

The shift misses are on ``ring_out_data`` ports against scan_clk. Flat timing and the
top's own run by the tile views agree within 6 ps on setup at SS.

Own scripts on top-route-3
--------------------------

- ``scan-shift-estampie``: all nine top chains shift (8 of 1,316 or 1,317 flops and the
  ring chain of 223); ``scan-shift-lane``: all four tile chains.
- ``vt-share``: SLVT 10.8% at the top and 10.7% in the tile (limit 35%).
- ``check-floorplan``: passes at both levels (top 78.5% of the die under cells and
  blocks, tile 71.3%).
- ``reset-check``: passes.
- ``ir-maps`` (``ir/2026-12-22-top-route-3-summary.rpt``, written by the target): every
  tile instance stays within 0.96% in both windows (worst 0.871% on VSS in the shadow
  window, 0.417% in the OPAQUE and RESOLVE window, where the tiles draw a tenth of
  their shadow power). The top reads 2.878% on VDD in the shadow window and 1.799% on
  VSS in the OPAQUE and RESOLVE window. Its feed points are 2 um squares, where
  sign-off takes points, so it reads below sign-off. Pictures:
  ``pictures/estampie_ir_shadow_VDD.png``, ``pictures/estampie_ir_opaque_resolve_VSS.png``
  and ``pictures/u_lane_4_ir_shadow_VSS.png``.

Open
----

- Setup at SS, hold in shift, slews on scan enable pins, routing markers at the
  depth/stencil macros' pin edges, and static drop at the top, each in
  ``signoff/pending``. The tile clock pins of four tiles miss the 30 ps alignment
  (DR-08) and some SRAM clock pins are less than 60 ps early at FF (DR-09).
- The top's routed picture is ``pictures/estampie_route.png`` (``make pictures``).
