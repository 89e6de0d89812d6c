Runs
====

Each row is a run that decided something. Slack is at SS with 5% derates, 10% on the
SRAMs, the uncertainty and ideal clocks until the clock tree is built. Overflow and
router DRC count come with routing. The records beside this file give the paths and
reasons.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - both
     - synthesis
     - met by estimate (tile)
     - \-
     - \-
     - \-
     - \-
     - 4,123 / 11,042 with macros
     - ``2026-12-22-first-synthesis.rst``
   * - lane-place-1
     - lane
     - placement
     - -46.9
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-22-lane-placement.rst``
   * - lane-place-2
     - lane
     - placement
     - +8.4
     - 0
     - -10.3
     - \-
     - \-
     - 4,876 (67%)
     - ``2026-12-22-lane-placement.rst``
   * - top-place-1
     - estampie
     - placement
     - -2,263.6 (-78.8 without the reset path)
     - -4,055
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-22-top-placement.rst``
   * - top-place-2
     - estampie
     - placement
     - -485.3
     - -12,522
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-22-top-placement.rst``
   * - top-place-3
     - estampie
     - placement
     - -1.7 (seeds 1 to 5: -46.2 to +8.5)
     - -2.5
     - +10.4
     - \-
     - \-
     - \-
     - ``2026-12-22-top-placement.rst``
   * - top-place-4
     - estampie
     - placement
     - -25.3
     - -40.6
     - \-
     - \-
     - \-
     - 6,549 cells in 15,666 of rows (41.8%)
     - ``2026-12-22-top-placement.rst``
   * - lane-route-1
     - lane
     - GDS, abstract, sign-off (layout, timing)
     - +20.5 (sign-off, SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 5,591 (77.1%)
     - ``2026-12-22-lane-route.rst``
   * - lane-signoff-1
     - lane
     - whole sign-off, SIGNOFF PASS
     - +20.5 (SS)
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 5,591 (77.1%)
     - ``2026-12-22-lane-signoff.rst``
   * - lane-function-2
     - lane
     - design, bench, coverage, mutants, gatesim, rtl, equiv on the RTL with the
       assertion change: all pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-22-lane-signoff.rst``
   * - top-route-1
     - estampie
     - detailed route, GDS, whole sign-off (FAIL)
     - -358.1 (SS, extracted); sign-off -405.2
     - -116,762
     - -108.2 (shift, SS)
     - 0 global; 5,046 router markers
     - 9,013 in the signed-off database
     - 8,429 (53.1% of rows)
     - ``2026-12-22-top-route.rst``
   * - top-place-5
     - estampie
     - placement, routed tile abstract, chains stitched
     - -141.3, then +20.1 with a second repair
     - 0
     - -11.6 (before the tree)
     - \-
     - \-
     - \-
     - ``2026-12-22-top-placement.rst``
   * - lane-signoff-2
     - lane
     - whole sign-off on the resized tile, SIGNOFF OPEN (ir 0.961% against 0.96%, record)
     - +19.5 (SS)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 5,577 (71.4%)
     - ``2026-12-22-lane-ir-fix.rst``
   * - lane-signoff-4
     - lane
     - IR fix stage, then whole sign-off with ``--record``, SIGNOFF PASS
     - +20.1 (SS)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 5,572 (71.3%)
     - ``2026-12-22-lane-ir-fix.rst``
   * - top-route-2
     - estampie
     - detailed route, ECO, GDS (route stage without the design repair on global routes)
     - -154.7 (SS, extracted)
     - \-
     - +13.0
     - 0 global; 2,120 router markers
     - 2,120
     - 7,736 (59.4% of rows)
     - ``2026-12-22-top-route-2.rst``
   * - top-signoff-2
     - estampie
     - whole sign-off, SIGNOFF FAIL (stale rows; ir 7.97%, setup, hold in shift, routing, drc, lvs, slews)
     - -168.8 (SS)
     - -12,480
     - -30.8 (shift, FF)
     - \-
     - drc 7 rules
     - 7,736
     - ``2026-12-22-top-route-2.rst``
   * - top-route-3
     - estampie
     - grid fix (strap pairs on the bump columns), then placement to GDS; flat timing, own scripts, IR maps
     - -154.6 (SS, extracted); flat -174.7
     - -17,029 (flat)
     - -37.6 (flat, shift, FF)
     - 0 global; 2,138 router markers
     - 2,138
     - 7,736 (59.4% of rows)
     - ``2026-12-22-top-route-2.rst``
   * - top-signoff-3/4
     - estampie
     - whole sign-off, SIGNOFF FAIL (levels: no tile run in the folder); partial rerun: levels and power pass, ir 4.70% / 5.14%
     - -168.9 (SS)
     - -12,510
     - -30.8 (shift, FF)
     - \-
     - drc 7 rules
     - 7,736
     - ``2026-12-22-top-route-2.rst``
   * - top-shift-1
     - estampie
     - shift stage repairing every end of shift, then routing, ECO, extracted timing
     - -170.0 (SS, extracted)
     - -19,039
     - +5.8 (FF)
     - 0 global; 3,898 router markers
     - 3,898
     - \-
     - ``2026-12-22-top-shift.rst``
   * - top-shift-2
     - estampie
     - shift stage with the design repair alone, then routing, ECO, extracted timing
     - -245.8 (SS, extracted)
     - -12,324
     - -30.8 (shift, FF)
     - 0 global; 1,959 router markers
     - 1,959
     - 7,582
     - ``2026-12-22-top-shift.rst``
   * - top-shift-3
     - estampie
     - shift stage, hold between registers only, then routing, ECO, extracted timing
     - -204.1 (SS, extracted)
     - -17,523
     - -4.5 (shift, FF)
     - 0 global; 2,215 router markers
     - 2,215
     - 7,878
     - ``2026-12-22-top-shift.rst``
   * - top-shift-4
     - estampie
     - shift stage, hold between registers and at ring_out (kept), then routing, ECO, GDS
     - -219.9 (SS, extracted)
     - -7,389
     - +6.7 (shift, FF)
     - 0 global; 2,232 router markers
     - 2,232
     - 7,714
     - ``2026-12-22-top-shift.rst``
   * - top-signoff-5
     - estampie
     - whole sign-off on top-shift-4, SIGNOFF FAIL (a stale row: shift hold passes)
     - -242.1 (SS)
     - -12,010
     - +4.1
     - \-
     - drc 9 rules
     - 7,716
     - ``2026-12-23-make-signoff.rst``
   * - lane-signoff-5
     - lane
     - ``make signoff`` from a clean checkout: whole sign-off with ``--record``, SIGNOFF PASS
     - +20.1 (SS)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 5,572 (71.3%)
     - ``2026-12-23-make-signoff.rst``
   * - top-signoff-6
     - estampie
     - ``make signoff`` from a clean checkout: the top rebuilt to GDS, whole sign-off with ``--record``, SIGNOFF OPEN; flat timing, own scripts, IR maps
     - -242.1 (SS); flat -250.7
     - -12,010; flat -28,227
     - +4.1; flat -1.3 (shift, FF)
     - 0 global; 2,232 router markers
     - drc 9 rules
     - 7,716
     - ``2026-12-23-make-signoff.rst``
   * - handoff-1
     - both
     - ``make handoff`` on the routed lane-signoff-5 and top-shift-4 databases: views
       collected, abstracts and the tile's SS Liberty checked, all pass; the top's SS
       Liberty misses its routed timing at 347 ports (setup up to 36.3 ps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-23-handoff.rst``
   * - handoff-clean
     - both
     - ``make handoff`` from a fresh clone with an empty build folder: both levels
       synthesized and laid out, every view built and checked, manifests equal to
       handoff-1
     - -221.7 (top, ECO stage report, before the ECO)
     - \-
     - +8.2 (top, ECO stage report)
     - 0 global; 2,232 router markers (top)
     - \-
     - \-
     - ``2026-12-23-handoff.rst``
   * - top-grid-1
     - estampie
     - M8 and M9 mesh, cut blockages over the pin columns; route and ECO
     - \-
     - \-
     - \-
     - 0 global; 783 / 42 router markers
     - \-
     - \-
     - ``2026-12-23-top-route.rst``
   * - top-grid-2
     - estampie
     - as top-grid-1, with M5 and M6 kept off the tiles; through GDS, extracted timing, IR maps
     - -146.4 (SS, layout tool)
     - -2,824
     - +14.9 (SS)
     - 0 global; 40 / 40 router markers (tile abstract)
     - \-
     - \-
     - ``2026-12-23-top-route.rst``, ``2026-12-23-top-grid.rst``
   * - top-signoff-grid-2
     - estampie
     - ``--only ir,routing,drc,lvs`` on top-grid-2: routing, drc and lvs clean, ir with the tiles at 0 W (discarded)
     - \-
     - \-
     - \-
     - no router marker
     - none beyond a stock block's (216 windows)
     - \-
     - ``2026-12-23-top-route.rst``
   * - top-signoff-grid-2-ir
     - estampie
     - ``--only power,levels,ir`` on top-grid-2: power 251.7 mW with the tiles at 0 W (no whole tile run in the build folder), ir 2.357% VDD; IR maps 3.046% with the tiles
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``2026-12-23-top-grid.rst``
   * - lane-hold-1
     - lane
     - chains ordered by clock leaf, read data at 25 ps in func; GDS, abstract, then
       ``--only slack,electrical,clocks,sdc`` (lane-signoff-6): sdc FAIL on the read-data minimum
     - +17.4 (SS)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 31,088 cells (68.1%)
     - ``2026-12-23-lane-hold.rst``
   * - lane-hold-4
     - lane
     - chains ordered by clock leaf, tree stage's hold repair on missed ends only; GDS,
       abstract, then ``--only slack,electrical,clocks,sdc`` (lane-signoff-7): all pass
     - +15.8 (SS)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 28,960 cells (66.4%)
     - ``2026-12-23-lane-hold.rst``
   * - lane-signoff-8
     - lane
     - whole sign-off with ``--record`` on lane-hold-4, SIGNOFF PASS; power 34.98 mW
       (35.66 in lane-signoff-5), 2,689 delay cells (8,793)
     - +15.8 (SS)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 5,183 (66.4%)
     - ``2026-12-23-lane-hold.rst``
   * - top-clock-1
     - estampie
     - gate copies and repeater feeds in the tree stage, test_mode tree and port buffers; GDS, sign-off ``--only slack,electrical`` and ``--only clocks``
     - -118.7 (SS, sign-off); flat -151.9
     - -10,850; flat -24,421
     - +6.6 (shift, FF); flat -4.5
     - 0 global; 3,702 router markers
     - not run
     - \-
     - ``2026-12-23-top-clock.rst``
   * - top-clock-2
     - estampie
     - as top-clock-1 with a feed root at the clock mux and a 30% slew margin on scan_en; GDS, sign-off ``--only slack,electrical,clocks``, SIGNOFF FAIL on output setup (-0.5 ps)
     - -194.7 (SS, sign-off); flat -192.1
     - -9,392; flat -19,306
     - +0.1 (shift, FF); flat -16.8
     - 0 global; 3,923 router markers
     - not run
     - \-
     - ``2026-12-23-top-clock.rst``
   * - top-grid-3
     - estampie
     - M8 and M9 mesh at 6 um pitch (1 um gaps), tile abstract's M5 pin bands at a design rule width of 0.024 um; through GDS, extracted timing, IR maps 2.988% on VSS (3.735% at 1.25 times virus power)
     - -187.0 (SS, layout tool)
     - -3,618
     - +1.3 (FF)
     - 0 global; 0 / 0 router markers
     - \-
     - \-
     - ``2026-12-23-top-grid-3.rst``
   * - top-signoff-grid2-1
     - estampie
     - ``--only power,levels,ir,routing,drc,lvs`` on top-grid-3 with the tiles at their own power: ir 2.849% VDD, 2.772% VSS; routing and lvs clean, levels pass, 535.35 mW
     - \-
     - \-
     - \-
     - no router marker
     - none beyond a stock block's (216 windows)
     - \-
     - ``2026-12-23-top-grid-3.rst``
   * - top-int-1
     - estampie
     - merged flow with gate copies, through extracted timing
     - -139.1
     - -4,242
     - -23.6 (shift, SS)
     - 0 global; 60 router markers
     - \-
     - \-
     - ``2026-12-23-integration.rst``
   * - top-int-2
     - estampie
     - as top-int-1, scan_en hold repaired in the shift stage
     - -142.7
     - -4,672
     - +13.9
     - 0 global; 60 router markers
     - \-
     - \-
     - ``2026-12-23-integration.rst``
   * - top-int-3
     - estampie
     - as top-int-2, SRAM lead bounded at SS
     - -121.6
     - -1,857
     - +6.4
     - 0 global; 109 router markers
     - \-
     - \-
     - ``2026-12-23-integration.rst``
   * - lane-signoff-9
     - lane
     - ``make signoff`` at a963bf0 from a clean checkout: SIGNOFF PASS
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-23-integration.rst``
   * - top-signoff-7
     - estampie
     - ``make signoff`` at a963bf0 (top-int-4, no gate copies): SIGNOFF FAIL on three
       rows it showed met; open: setup at SS, ir 2.852%, 3 slews, 16 router markers
     - -231.6 (SS); flat -242.5
     - -11,470
     - +8.6
     - 0 global; 16 router markers (tile clk pins)
     - none beyond a stock block's (216 windows)
     - 7,915
     - ``2026-12-23-integration.rst``
   * - top-int-5
     - estampie
     - ECO; gates split into 8 slices, port hold cells
     - -159.1
     - -5,384
     - +10.7
     - 0 global
     - \-
     - \-
     - ``2026-12-23-top-ports.rst``
   * - top-int-6
     - estampie
     - ECO; as top-int-5, gates of head and skid registers on registered state; sign-off -154.1
     - -142.2
     - -685
     - +4.0
     - 0 global
     - \-
     - \-
     - ``2026-12-23-top-ports.rst``
   * - top-int-7
     - estampie
     - ECO; as top-int-6, 16 output slices, distributor gates moved up the tree
     - -177.7
     - -10,114
     - +6.1
     - 0 global
     - \-
     - \-
     - ``2026-12-23-top-ports.rst``
   * - top-int-8
     - estampie
     - ECO; as top-int-7, output register without a gate
     - -216.7
     - -35,217
     - +13.0
     - 0 global
     - \-
     - \-
     - ``2026-12-23-top-ports.rst``
   * - top-int-9
     - estampie
     - ECO; as top-int-6, output register without a gate (kept); sign-off -79.8
     - -59.9
     - -6,550
     - +17.1
     - 0 global
     - \-
     - \-
     - ``2026-12-23-top-ports.rst``
   * - top-int-10
     - estampie
     - ECO; as top-int-6, 16 output slices
     - -143.7
     - -2,121
     - +22.2
     - 0 global
     - \-
     - \-
     - ``2026-12-23-top-ports.rst``
   * - top-int-11
     - estampie
     - ECO; as top-int-9, hold cells on the branch pins; sign-off -102.1
     - -82.1
     - -5,004
     - +16.2
     - 0 global
     - \-
     - \-
     - ``2026-12-23-top-ports.rst``
   * - top-int-12
     - estampie
     - ECO; release build at 382ec54 (as top-int-9 with the new tile abstract and slew reroute)
     - -60.5
     - -6,446
     - +16.5
     - 0 global; 0 router markers
     - \-
     - 7,865
     - ``2026-12-23-release.rst``
   * - lane-release-1
     - lane
     - ``signoff run --release`` at 382ec54: SIGNOFF PASS
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-23-release.rst``
   * - top-release-1
     - estampie
     - ``signoff run --release`` at 382ec54 (top-int-12): SIGNOFF FAIL on setup at SS, ir 2.850%, 2 slews, record
     - -79.1 (SS); flat -100.9
     - -13,290
     - +17.2
     - 0 global; 0 router markers
     - clean
     - 7,865
     - ``2026-12-23-release.rst``
   * - top-trim-1
     - estampie
     - ECO on top-int-12's route; hold trim bounded by the cells' SS delay and the worst hold over corners (703 cells); sign-off --only slack -73.8
     - -51.1
     - -5,230
     - +17.9
     - \-
     - \-
     - \-
     - ``2026-12-23-hold-trim.rst``
   * - top-trim-2
     - estampie
     - as top-trim-1, budgets by corner (1,204 cells); sign-off --only slack -72.0
     - -51.1
     - -5,230
     - +5.7
     - \-
     - \-
     - \-
     - ``2026-12-23-hold-trim.rst``
   * - top-int-13
     - estampie
     - ECO; two output slots, 16 read pointer copies
     - -67.4
     - -1,741
     - +9.9
     - \-
     - \-
     - \-
     - ``2026-12-23-hold-trim.rst``
   * - top-int-14
     - estampie
     - ECO; one read pointer, tile count one clock later, trim by corner
     - -28.7
     - -1,137
     - -6.4 (SS)
     - \-
     - \-
     - \-
     - ``2026-12-23-hold-trim.rst``
   * - top-int-15
     - estampie
     - ECO on top-int-14's route; trim by corner and edge
     - -48.4
     - -820
     - +6.1
     - \-
     - \-
     - \-
     - ``2026-12-23-hold-trim.rst``
   * - top-int-16
     - estampie
     - ECO; handshake pins in the middle of the south edge
     - -63.0
     - -3,160
     - +18.6
     - \-
     - \-
     - \-
     - ``2026-12-23-hold-trim.rst``
   * - top-int-17
     - estampie
     - ECO; two read pointer copies
     - -46.6
     - -757
     - +6.5
     - \-
     - \-
     - \-
     - ``2026-12-23-hold-trim.rst``
   * - top-int-18
     - estampie
     - GDS; ``make signoff`` at e20047c, again at 1afb533; prim_count one clock later
     - -39.6
     - -208
     - +0.7
     - 0 global; 0 router markers
     - \-
     - \-
     - ``2026-12-23-hold-trim.rst``
   * - lane-signoff-10
     - lane
     - whole sign-off of ``make signoff`` at e20047c and 1afb533: SIGNOFF PASS
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-23-hold-trim.rst``
   * - top-signoff-8
     - estampie
     - whole sign-off of top-int-18: SIGNOFF FAIL on rtl, slack, clocks (port skew); ir open
     - -57.6 (SS)
     - -501
     - +4.3
     - 0 router markers
     - clean
     - 8,067
     - ``2026-12-23-hold-trim.rst``
   * - top-int-19
     - estampie
     - ECO; chain end on the leaf nearest the mean; sign-off --only slack,clocks -21.4, clocks pass
     - -29.4
     - -1,534
     - +7.1
     - 0 global; 0 router markers
     - \-
     - \-
     - ``2026-12-23-signoff-aim.rst``
   * - top-int-20
     - estampie
     - ECO; eight read pointer copies, slots as packed registers; sign-off --only slack,clocks -27.4, clocks pass
     - -8.0
     - -14.5
     - +8.7
     - 0 global; 0 router markers
     - \-
     - \-
     - ``2026-12-23-signoff-aim.rst``
   * - top-int-21
     - estampie
     - ECO; router aimed at the tables alone, two cycles on every clk chain's scan pins in func; sign-off --only slack,clocks: setup met (+0.6), port skew 37.2 ps
     - -15.3 (flow); +0.6 (sign-off)
     - -130.6 (flow)
     - +9.6
     - 0 global; 0 router markers
     - \-
     - \-
     - ``2026-12-23-signoff-aim.rst``
   * - top-int-22
     - estampie
     - ECO; as top-int-21 with a clock buffer for each early leaf group of port registers; sign-off --only slack,clocks: port skew met, clock slew 138.6 ps at TT, setup -12.8
     - -22.8
     - -72.8
     - +11.4
     - 0 router markers
     - \-
     - \-
     - ``2026-12-23-signoff-aim.rst``
   * - lane-signoff-11
     - lane
     - whole sign-off of ``make signoff`` at b17f0a8: SIGNOFF PASS
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-23-signoff-aim.rst``
   * - top-signoff-9
     - estampie
     - whole sign-off of top-int-21 at b17f0a8: SIGNOFF OPEN, 27 passed, open ir and clocks (port skew 37.2 ps)
     - +0.6 (SS)
     - 0
     - +16.6
     - 0 router markers
     - clean
     - 6,912
     - ``2026-12-23-signoff-aim.rst``
   * - top-int-23
     - estampie
     - ECO; port register buffers on 7 of 1,311 registers (a name mismatch); sign-off --only slack,clocks: setup -16.6 (``prim_data[211]``), port skew 33.7 ps
     - -19.5 (flow); -16.6 (sign-off)
     - -105.4 (flow)
     - +16.1
     - 0 router markers
     - \-
     - \-
     - ``2026-12-24-port-skew-eco.rst``
   * - top-int-24
     - estampie
     - ECO; 25 port register buffers for 220 registers; sign-off --only slack,clocks: port skew 22.9 ps at SS, clock slew 38.2 ps, setup -6.6
     - -23.6 (flow); -6.6 (sign-off)
     - -184.9 (flow)
     - +12.0
     - 0 router markers
     - \-
     - \-
     - ``2026-12-24-port-skew-eco.rst``
   * - top-int-25
     - estampie
     - ECO with sizing in place for larger misses; sign-off --only slack,clocks: setup met
     - +3.2 (flow); +7.5 (sign-off)
     - 0
     - +12.0
     - 0 router markers
     - \-
     - \-
     - ``2026-12-24-port-skew-eco.rst``
   * - top-int-26
     - estampie
     - ECO with SRAM clock trims (one SRAM); sign-off --only slack,clocks: setup met, port skew 23.1 ps; SRAM lead at SS 133.8 ps
     - +3.1 (flow); +6.3 (sign-off)
     - 0
     - +12.0
     - 0 router markers
     - \-
     - \-
     - ``2026-12-24-port-skew-eco.rst``
   * - top-int-27
     - estampie
     - ECO of ``make signoff`` at 6f49330 (the flow of top-int-26 from a clean checkout): 42,437 cells after routing, 753 delay cells removed in the ECO, flow gate PASS, flat timing passes (func SS +5.5 ps, FF hold +8.6 ps)
     - +3.1 (flow)
     - 0
     - +7.7 (flow, shift FF)
     - 0 global; 0 router markers
     - \-
     - \-
     - ``2026-12-24-port-skew-eco.rst``
   * - lane-signoff-12
     - lane
     - whole sign-off of ``make signoff`` at 6f49330: SIGNOFF PASS
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-24-port-skew-eco.rst``
   * - top-signoff-10
     - estampie
     - whole sign-off of top-int-27 at 6f49330: SIGNOFF OPEN, 28 passed, open ir only
     - +6.3 (SS)
     - 0
     - +12.0
     - 0 router markers
     - clean
     - 6,998
     - ``2026-12-24-port-skew-eco.rst``
   * - lane-release-2
     - lane
     - ``signoff run --release`` in the build of ``make signoff`` at 6f49330: SIGNOFF PASS, 28 passed
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-24-release.rst``
   * - top-release-2
     - estampie
     - ``signoff run --release`` in the same build, on top-int-27: SIGNOFF FAIL, 29 passed, ir failed
     - +6.3 (SS)
     - 0
     - +12.0
     - 0 router markers
     - clean
     - 6,998
     - ``2026-12-24-release.rst``
   * - top-ir-1
     - estampie
     - IR fix stage strapping all 24 SRAMs, routed and ECO from top-int-27's tree: stage estimate 21.38 to 19.21 mV, not kept
     - -13.5 (flow)
     - -54.0
     - +16.3 (FF)
     - 0, 0 router markers
     - \-
     - \-
     - ``2026-12-24-top-ir-fix.rst``
   * - top-ir-2
     - estampie
     - IR fix stage strapping the worst SRAM first (4 SRAMs): stage estimate 21.38 to 19.25 mV
     - +2.4 (flow)
     - 0
     - +13.1 (FF)
     - 0, 0 router markers
     - \-
     - \-
     - ``2026-12-24-top-ir-fix.rst``
   * - top-eco-3
     - estampie
     - ECO on top-ir-2's route with SRAM trims without the FF guard: SS lead 38.4 to 122.4 ps, FF 26.9 to 69.2 ps, not kept
     - +1.9 (flow)
     - 0
     - +12.8 (FF)
     - 0 router markers
     - \-
     - \-
     - ``2026-12-24-top-ir-fix.rst``
   * - lane-signoff-13
     - lane
     - whole sign-off at 2ccf4cf: SIGNOFF PASS, 27 passed (routed DEF as in lane-signoff-12)
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-24-top-ir-fix.rst``
   * - top-signoff-11
     - estampie
     - whole sign-off of top-int-28 at 2ccf4cf: SIGNOFF OPEN, 28 passed, open ir only (2.596% VDD, 2.486% VSS)
     - +5.5 (SS)
     - 0
     - +12.3
     - 0 router markers
     - clean
     - 6,937
     - ``2026-12-24-top-ir-fix.rst``
   * - lane-release-3
     - lane
     - ``signoff run --release`` in the build of ``make signoff`` at 2ccf4cf: SIGNOFF PASS, 28 passed
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-24-release-2ccf4cf.rst``
   * - top-release-3
     - estampie
     - ``signoff run --release`` in the same build, on top-int-28: SIGNOFF FAIL, 29 passed, ir failed
     - +5.5 (SS)
     - 0
     - +12.3
     - 0 router markers
     - clean
     - 6,937
     - ``2026-12-24-release-2ccf4cf.rst``
   * - top-int-29
     - estampie
     - ``make signoff`` at 2e566e7, fresh clone: ``4_ir.def`` and ``6_eco.def`` byte-identical to top-int-28
     - +5.5 (SS)
     - 0
     - +12.3
     - 0 router markers
     - clean
     - 6,937
     - ``2026-12-24-make-signoff-2e566e7.rst``
   * - lane-signoff-14
     - lane
     - whole sign-off at 2e566e7: SIGNOFF PASS, 27 passed (routed DEF as in lane-signoff-13)
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-24-make-signoff-2e566e7.rst``
   * - top-signoff-12
     - estampie
     - whole sign-off of top-int-29 at 2e566e7: SIGNOFF OPEN, 28 passed, open ir only (2.596% VDD, 2.486% VSS)
     - +5.5 (SS)
     - 0
     - +12.3
     - 0 router markers
     - clean
     - 6,937
     - ``2026-12-24-make-signoff-2e566e7.rst``
   * - lane-release-4
     - lane
     - ``signoff run --release`` in the build of ``make signoff`` at 2e566e7 (clone at 4f478a8): SIGNOFF PASS, 28 passed
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-24-make-signoff-2e566e7.rst``
   * - top-int-30
     - estampie
     - ``make signoff`` at 8e13403, fresh clone: new synthesis for the config crossing change, layout to the two-pass ECO
     - +10.7 (SS)
     - 0
     - +7.5
     - 0 router markers
     - clean
     - 6,975
     - ``2026-12-25-clk-reset-config.rst``
   * - lane-signoff-15
     - lane
     - whole sign-off at 8e13403: SIGNOFF PASS, 27 passed (figures of lane-signoff-13)
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-25-clk-reset-config.rst``
   * - top-signoff-13
     - estampie
     - whole sign-off of top-int-30 at 8e13403, power in the shadow window: SIGNOFF FAIL, 27 passed, clocks failed (port skew 39.5 ps at SS), ir open (2.6146% VDD, 2.4959% VSS, 538.98 mW)
     - +10.7 (SS)
     - 0
     - +7.5
     - 0 router markers
     - clean
     - 6,975
     - ``2026-12-25-clk-reset-config.rst``
   * - top-eco-4
     - estampie
     - ECO on the route of top-int-30 with port register trims at a 25 ps aim; ``--only clocks,slack,electrical``: pass, not kept (hold +0.9 ps)
     - +9.3 (SS)
     - 0
     - +0.9
     - 0 router markers
     - \-
     - \-
     - ``2026-12-25-clk-reset-config.rst``
   * - top-eco-5
     - estampie
     - ECO on the route of top-int-30 with port register trims at a 30 ps aim and a 15 ps hold guard (4eb2a75); ``--only clocks,slack,electrical``: pass, port skew 20.8 ps at SS
     - +8.8 (SS)
     - 0
     - +10.4
     - 0 router markers
     - \-
     - \-
     - ``2026-12-25-clk-reset-config.rst``
   * - top-int-31
     - estampie
     - ``make signoff`` at 4eb2a75, fresh clone: ``4_ir.def`` as in top-int-30, ``6_eco.def`` as in top-eco-5 and CI's clone
     - +8.8 (SS)
     - 0
     - +10.4
     - 0 router markers
     - clean
     - 6,971
     - ``2026-12-25-clk-reset-config.rst``
   * - lane-signoff-16
     - lane
     - whole sign-off at 4eb2a75: SIGNOFF PASS, 27 passed (figures of lane-signoff-15)
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-25-clk-reset-config.rst``
   * - top-signoff-14
     - estampie
     - whole sign-off of top-int-31 at 4eb2a75, power in the shadow window: SIGNOFF OPEN, 28 passed, open ir only (2.6146% VDD, 2.4959% VSS, 538.96 mW)
     - +8.8 (SS)
     - 0
     - +10.4
     - 0 router markers
     - clean
     - 6,971
     - ``2026-12-25-clk-reset-config.rst``
   * - lane-release-5
     - lane
     - ``signoff run --release`` in the build of ``make signoff`` at 4eb2a75: SIGNOFF PASS, 28 passed
     - +15.8
     - 0
     - +8.8
     - no router marker
     - clean
     - 5,183
     - ``2026-12-25-clk-reset-config.rst``
   * - top-release-5
     - estampie
     - ``signoff run --release`` in the same build, on top-int-31: SIGNOFF FAIL, 29 passed, ir failed
     - +8.8 (SS)
     - 0
     - +10.4
     - 0 router markers
     - clean
     - 6,971
     - ``2026-12-25-clk-reset-config.rst``
