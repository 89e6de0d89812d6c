Tile sign-off
=============

Run: ``signoff run signoff/lane.toml --record`` whole, -j 4, on the routed tile of the
lane-route-1 record, about 20 minutes. Verdict: SIGNOFF PASS (26 checks passed, the
rest not applicable). The verdict lines are in ``signoff/lane-whole-1.txt`` and the
figures in ``signoff.csv``.

Before this run three things changed, each from a failed item of the earlier runs:

- The tile's bench could not be built, since its design description did not list the
  SRAM models and their activity package. They are listed now.
- With only the ``virus`` run at the tile level, 17 of 30 mutants were caught
  (56.7%, below the 85% bar). The tile now runs the same nine bench runs as the top,
  and the run caught the bars' share (two survivors in ``interp`` and one in
  ``ds_update`` remain, all within the allowance).
- The power window is the shadow phase of the virus (423 to 2,470 ns), which raised
  the tile's power from 25.3 mW over the whole run to 35.6 mW.

Figures
-------

=============================== ============ ===========================================
Figure                          Value        Limit
=============================== ============ ===========================================
setup slack, func, SS           +20.5 ps     0
hold slack, func, FF            +9.2 ps      0
clock skew                      27.4 ps      5% of the period or 30 ps at port registers
clock slew                      26.8 ps      60 ps
power, shadow phase, TT         35.6 mW      \-
static drop, VSS                0.77% (5.39 mV) 0.96%
static drop, VDD                0.75% (5.28 mV) 0.96%
cells at synthesis              24,246       76,000 planned by the locked limits
utilization                     77.1%        \-
router violations               0            0
=============================== ============ ===========================================

The drop is fed over the tile's own M7 pins, so it is the tile's share alone. The top's
share comes on top of it.

The assertions of the RTL were changed while this run was going (they now wait for a
first reset). Synthesis drops them, so the netlist and layout are unchanged, and the
function checks were run again on the new RTL with ``--only`` (see the run table).
