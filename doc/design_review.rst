Design review
=============

The design plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and recomputed its
budgets, and a second reading of the plan added DR-15 to DR-18. Each finding below was
fixed in the plan or the specification before the RTL was written. The last column
names the testbench run, model or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - A RESOLVE right after a full-tile OPAQUE needs the single tag port for the tag
       write of pixel 127 and the clear of pixel 0 in one cycle. A single-pixel SHADOW
       on pixel 0 just before a RESOLVE is read before its increment lands, and an
       OPAQUE on pixel 127 right after a RESOLVE reads the old tile's depth.
     - A walk starts only with the depth/stencil and tag pipelines empty, and the next
       command starts only after the walk's last write.
     - Bench run ``test=forwarding`` (all three sequences); Murphi model
       ``lane_pipeline`` with the walk.
   * - DR-02
     - serious
     - Clear values are used before they are configured: the power-up clear runs with
       reset values, a ``clk`` reset alone clears the first pixels before the
       configuration is re-sent, and a ring write in mid-resolve splits a tile.
     - The clear walk waits for a configuration with ENABLE set and ``prim_ready``
       stays low until then. A RESOLVE takes the clear values held when it is
       accepted.
     - Bench runs ``test=clk_reset`` (RESOLVE with nothing rendered after the reset)
       and ``test=ring`` (clear values written in mid-tile).
   * - DR-03
     - serious
     - Ring registers behind a clock gate opened only by a write never see the
       synchronous reset, so an old value survives a ring reset and power-up leaves
       them unknown.
     - Every gate that drives flops with a reset value has the reset in its enable.
     - Bench run ``test=ring_reset`` (read-back after non-default writes); the
       four-state reset check ``make reset-check`` (no unknown handshake output,
       every ring register at its reset value), seen to fail on a copy whose resolve
       output slots lost their valid reset.
   * - DR-04
     - serious
     - ``rst_n`` falls between edges while a transfer is offered: the registered
       ready is still 1 at the next edge, the sender counts the beat and the skid
       buffer drops it. The same holds for ``res_valid`` and the ring.
     - Handshake outputs are gated by the asynchronously asserted reset.
     - Bench assertion in every run that no transfer completes while a reset is
       asserted; resets asserted between edges in ``test=clk_reset`` and
       ``test=ring_reset``.
   * - DR-05
     - serious
     - The lanes leave reset several cycles after the distributor, so the first clear
       command can reach a queue still in reset. A short reset lets old credits return
       after the counters reset.
     - Credit counters reset to 0 and each lane grants its credits once out of reset.
       The minimum reset width (32 cycles) covers the reset pipeline and the credit
       return.
     - Bench run ``test=clk_reset`` with a reset of exactly 32 cycles; RTL assertions
       on queue overflow and credit counts; Murphi model ``command_flow``.
   * - DR-06
     - serious
     - The sizing rule could pick 2 samples per lane when that lands nearer the cell
       estimate, which halves the fill rate.
     - Only 4 and 6 are candidates, and 6 only when clearly nearer the planned size.
     - The goal ``bench_fill_rate_msps`` of at least 48,000 in the sign-off limits.
   * - DR-07
     - moderate
     - With a queue of 4 and a credit round trip of about 7 cycles, single-pixel
       primitives to an outer lane are taken at 4 in 7 cycles.
     - Queue depth 8, from the round trip of at most 8 cycles.
     - Bench run ``test=lane_stream`` (rows 0, 8, 16, 24, one acceptance a cycle).
   * - DR-08
     - moderate
     - A tile insertion delay of 120 ps cannot be built at SS: 1,024 gated queue flops
       alone need about 133 ps of tree.
     - Plan 200 to 250 ps at SS; the top delivers the tile pins early by the
       measured insertion at each corner.
     - Tile clock tree report at each corner; ``make clock-windows`` on the routed top,
       where the tile pins with the tile's insertion land -8.5 to +28.0 ps from the
       top registers' mean at SS, TT and FF, and ``make flat-timing`` on the same
       layout, met in both modes at SS and FF (+7.7 ps setup, +8.6 ps hold;
       ``runs/2026-12-25-clk-reset-config.rst``, top-int-31).
   * - DR-09
     - moderate
     - A 60 ps early SRAM clock at SS shrinks to about 35 ps at FF, which leaves no
       margin for the 50 ps SRAM hold with its derate on about 1,900 nets.
     - SRAM clock pins at least 60 ps early at FF (about 100 ps at SS).
     - ``make clock-windows`` on the routed top: the SRAM pins come 41.9 to 75.1 ps
       early at FF in top-int-31, so some miss the 60 ps, and up to 143.0 ps early
       at SS, over the 140 ps ceiling (open in ``signoff/pending``). The top's hold is
       met at every corner in top-signoff-14 (+10.4 ps; ``runs/2026-12-25-clk-reset-config.rst``).
   * - DR-10
     - moderate
     - Shadow primitives never use the tag macro, so a virus with every SRAM port busy
       does not exist in this architecture.
     - The power window is the shadow phase; the tag macros count their fixed power;
       the project's IR script also maps an OPAQUE and RESOLVE window.
     - ``make ir-maps``: the map of every tile instance and of the top for the shadow
       window and for the OPAQUE and RESOLVE window (the spans before and after the
       shadow phase), with the worst drop of each; the ``virus`` run prints both
       windows.
   * - DR-11
     - minor
     - The fill figure has 0.1% of margin, so one bubble per primitive, or counting
       the pipeline fill, drops it below 48,000.
     - Measure from the first to the last stencil write of the shadow phase, and
       check that no lane misses a cycle.
     - The ``virus`` run's figure and its no-bubble check on every depth/stencil
       macro; RTL assertion in the lane.
   * - DR-12
     - minor
     - 38,000 cells at 0.15 um2 need 7,917 um2 at 72%, while 108 x 72 um is 7,776 um2.
     - Outline about 109 x 72.7 um; the exact outline comes from the measured area at
       RTL freeze.
     - The floorplan check script (utilization).
   * - DR-13
     - risk
     - The one-cycle forwarding loop is about 14 gate levels, about 790 ps at SS in
       RVT.
     - LVT or SLVT on that loop within the 35% SLVT share.
     - Routed timing of the tile at SS (+15.8 ps at sign-off in lane-signoff-16); the
       SLVT share script ``make vt-share`` (13.3% of the tile's cells,
       ``runs/2026-12-25-clk-reset-config.rst``).
   * - DR-14
     - risk
     - The top's IR share of 10.1 mV is met or missed depending on M8 and M9 widths
       that the plan left open.
     - M8 near its width limit and M9 about 15 um wide under each bump column.
     - Top ``ir`` check with the bumps as sources, in every whole run of the top:
       4.70% on VDD with column straps (top-signoff-6), 2.843% on VDD and 2.764%
       on VSS on the densest M8 and M9 mesh the kit's rules allow (top-signoff-10),
       2.596% and 2.486% with the top's IR fix stage (top-signoff-11), and 2.6146%
       and 2.4959% with the top's power in the shadow window (top-signoff-14), against
       1.44%; missed, open in ``signoff/pending`` (``runs/2026-12-23-top-grid-3.rst``,
       ``runs/2026-12-24-top-ir-fix.rst``, ``runs/2026-12-25-clk-reset-config.rst``).
   * - DR-15
     - serious
     - Full-tile shadow primitives keep each lane busy for 128 cycles, so the
       ``prim_`` bus, queues and setup pipelines are idle in the planned virus.
       A legal stream of 1x8-pixel shadow primitives, one a cycle, keeps the same
       fill rate and switches all of them every cycle, so IR was signed off below
       worst-case power.
     - The virus sends one fully covered 1x8-pixel shadow primitive a cycle with new
       faces, edges and depths.
     - The ``virus`` run as specified; the no-bubble check shows that every lane takes
       a primitive a cycle.
   * - DR-16
     - serious
     - The plan had the ring side send its whole configuration after its own reset,
       while the ``clk`` side was to keep its configuration. A ring reset then sends
       reset clear values and ENABLE = 0 to a running block, and even without that
       send the first later write carries the other registers' reset values.
     - After a ring reset nothing is sent until software writes ENABLE = 1, which it
       writes last. While ENABLE is 0 nothing is sent and the ``clk`` side keeps
       rendering with its last configuration.
     - Bench run ``test=ring_reset``: a ring reset in mid-tile, rendering checked
       against the old clear values, then new values with ENABLE.
   * - DR-17
     - serious
     - A shadow wall from depth 0x100000 to 0xF00000 over 16 pixels needs 917,504 depth
       units a pixel, beyond a signed 20-bit slope at any binary point that keeps
       24-bit accuracy for ordinary depth.
     - A shared 5-bit slope exponent (zexp) in the spare command bits, with 42-bit
       depth accumulators.
     - Bench run ``test=forwarding`` includes that wall; random runs draw zexp over its
       range.
   * - DR-18
     - serious
     - In the capture cycle of a scan test both domains run on ``scan_clk``; the
       ``clk`` registers are clocked a tile insertion later than the ring's, so held
       data launched by a ring flop can race into its ``clk`` flop. ``func`` treats
       the path as asynchronous and ``shift`` with ``scan_en`` fixed at 1 disables
       it, so both modes would pass.
     - ``shift`` leaves ``scan_en`` free, so the functional paths and the crossings are
       timed on ``scan_clk``, and their hold is repaired at both corners.
     - The ``shift`` SDC at each level; hold in ``shift`` at every corner in the
       release runs (tile lane-release-1, top top-release-1 with +25.4 ps at SS and
       +17.2 ps at FF) and in the last whole run (top-signoff-14, +24.3 ps at SS and
       +10.8 ps at FF, ``runs/2026-12-25-clk-reset-config.rst``).
