Top through routing, first whole sign-off
=========================================

Run: ``make`` with ``mk/estampie.mk`` (stitching in placement, clock tree, route, ECO,
GDS) on the routed tile's abstract, 4 threads, about 9.5 minutes through detailed
routing; then ``signoff run signoff/estampie.toml`` whole, -j 4 (``build/signoff_top_1``,
55 minutes, drc most of it). The sign-off ran on the database of an earlier ECO
version, which still repaired design rules on the routed layout (9,013 markers); the
last ECO leaves 5,046. Verdict: SIGNOFF FAIL, with every miss in ``signoff/pending``.
The verdict lines are in ``signoff/estampie-whole-1.txt``.

Stages
------

- Scan: 8 ``clk`` chains of 1,316 and 1,317 flops and a ring chain of 223, stitched by
  location after the first global placement and reordered by clock leaf after the
  tree, which cut the hold buffers from 19,700 to 10,300. ``make scan-shift-estampie``
  shifts all nine chains (after the trace learned to take clock inverters as
  inverters).
- Clock tree: the SRAM clock pins come off before the tree and hang on the register
  tree after it; the tiles stay on the tree.

  ========== =============================== =========================
  Clock      Mean insertion SS / TT / FF     Skew SS / TT / FF
  ========== =============================== =========================
  clk        759.5 / 548.5 / 425.5 ps        60.3 / 39.9 / 33.7 ps
  ring_clk   752.2 / 537.0 / 411.6 ps        20.3 / 14.1 / 10.6 ps
  ========== =============================== =========================

  The tile pins, with the tile's own insertion added, land within -23 to +6 ps of the
  top registers' mean at SS and -11 to +10 ps at FF (DR-08, within 30 ps). The SRAM
  clock pins arrive 123 to 216 ps early at SS and 76.5 to 121 ps early at FF (DR-09,
  at least 60 ps). The ring tree is delayed to the ``clk`` mean so that the crossings
  meet hold in ``shift`` (DR-18).
- Routing: no global overflow; detailed routing stopped after 4 rounds with 6,327
  markers, clustered in the SRAM pin channels and the south margin rows.

Timing after routing (extracted)
--------------------------------

====== ====== ========= ============= =========== ============
Mode   Corner WNS (ps)  TNS (ps)      Hold (ps)   Hold TNS
====== ====== ========= ============= =========== ============
func   SS     -358.1    -116,762      +12.9       0
func   FF     +97.6     0             +1.9        0
shift  SS     +221.7    0             -108.2      -887
shift  FF     +580.0    0             -63.5       -2,029
====== ====== ========= ============= =========== ============

The insertion of about 760 ps at SS, twice what the budgets assumed, costs every port
path about 115 ps through the derates, and the hold padding at the inputs that FF needs
for the same reason costs another 170 ps at SS. Cloning the wide clock gates and
taking the tiles off the tree did not lower it. A planned clock trunk, or port budgets
that allow for the insertion, are the next attempts.

Functional difference
---------------------

The sign-off's ``equiv`` and ``rtl`` checks find the routed netlist different from
the synthesized one and from the RTL in four registers of ``resolve``
(``out_data_q[10]``, ``out_data_q[12]``, ``out_data_q[190]``, ``skid_data_q[190]``) and
the output ``res_data[192]``, and the virus fails on the final netlist. The project's
own equivalence check proves the stitched placed netlist (``3_place.v``) equal to the
RTL and finds the routed one (``estampie.v``) different, so a stage between the clock
tree and the ECO changes the logic. Its cause is not found yet. This is the first item
to resolve before any more timing work on the top.

Not run or not written: SPEF and Liberty of the top (extraction refuses the layout's
opens and shorts), the flat timing across the hierarchy, the IR maps per instance.
