Closure work merged, and make signoff from a clean checkout
===========================================================

The clock structure (``2026-12-23-top-clock.rst``), the tile's hold causes
(``2026-12-23-lane-hold.rst``), the top's mesh and pin-column blocks
(``2026-12-23-top-grid.rst``, ``2026-12-23-top-route.rst``, ``2026-12-23-top-grid-3.rst``),
the hand-off views (``2026-12-23-handoff.rst``) and the shared routing and ECO steps in
``flow/common/route_steps.tcl`` were each made on a build of their own. This record
covers their merge, three faults that only the merged flow showed, and ``make signoff``
on a clean checkout of the merged tree.

Shared routing and ECO steps
----------------------------

Global and detailed routing, fill with the router check, the rip-up of the nets that
an ECO touched, the utilization and the mode checks are procs in
``flow/common/route_steps.tcl``, called by the route and ECO stages of both levels. The
tile rebuilt with them from its floorplan in a scratch folder and gave a byte-identical
``6_eco.def`` and the same route and ECO summaries as lane-signoff-5.

Integration builds
------------------

All builds at 4 threads, figures from ``final_timing.rpt`` and ``final_clock.rpt`` of the
layout tool's extracted timing (``make timing-estampie``, ``make clock-windows``).

============================== ============ ============ ============ ============
Figure                         top-int-1    top-int-2    top-int-3    top-int-4
============================== ============ ============ ============ ============
clock gate copies              yes          yes          yes          no
scan_en hold in shift repair   no           yes          yes          yes
SRAM lead held to 140 ps at SS no           no           yes          yes
func SS setup (ps)             -139.1       -142.7       -121.6       -191.5
func SS TNS (ps)               -4,242       -4,672       -1,857       -5,405
shift SS / FF hold (ps)        -23.6 / -13.6 +17.8 / +13.9 +7.9 / +6.6 +6.8 / +10.0
router markers after the ECO   60           60           109          0
tiles from the register mean   FF to +36.8  FF to +36.8  FF to +40.6  -24.6 to +28.9
SRAM lead at FF (ps)           48.4-103.2   48.9-103.8   50.7-102.1   44.0-108.8
equivalence of the top         undecided    \-           \-           proved (CI)
============================== ============ ============ ============ ============

top-int-4 is the build of ``make signoff`` below (commit a963bf0).

- **scan_en hold.** The shift stage's slew repair, now at a margin of 30%, made the
  scan_en tree faster, and the input missed hold by 23.6 ps at SS at
  ``u_distributor.skid_data_q[57]/SE``. The stage kept every input out of its hold
  repair, and in func scan_en is a constant, so no stage repaired it. The shift stage
  now repairs scan_en's hold with the registers' (top-int-2).
- **SRAM lead at SS.** Two SRAM feeds took SLVT repeaters to come 60 ps early at FF and
  were then up to 233 ps early at SS, which broke the tiles' writes into them. The feed
  search now adds the same penalty for an SRAM more than 140 ps early at SS as for one
  less than 60 ps early at FF (top-int-3, -121.6 against -142.7 ps).
- **Clock gate copies.** With the 461 copies, the top's equivalence check ended
  undecided in every job we tried on top-int-1: the copies have no partner in the RTL
  (``registers without partner (clock gates): candidate clone_10_u_bcast_3_u_cmd_gate_u_icg``,
  477 registers in all) in replace mode, also with ``clock_gates: as_enables`` and
  ``cloned_gates: allow``, and in settled mode; strict mode left the golden's gates
  unpaired (797 registers). An undecided proof is a failed check, so the copies were
  taken out of the tree stage. The gates of 300 and more registers again sit high in the
  tree, and their port enables see the clock early (top-int-4).

Make signoff
------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of a963bf0 with an empty build
folder and no HOME, at 4 threads. The clone stood outside the project's parent folder,
so sign-off's lock check had no lock to compare with and reads N/A in both runs.

Both levels rebuilt to GDS in 20 minutes. The tile's whole run took 21 minutes and
the top's 56 (``signoff/lane-whole-9.txt``, ``signoff/estampie-whole-7.txt``)::

    SIGNOFF PASS lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL estampie (not signed off): 22 passed; failed: drc, lvs, slack; open: routing, ir, electrical; ...
            fail pending/*: nothing fails under the pending row estampie:drc: remove the row
            fail pending/*: nothing fails under the pending row estampie:lvs: remove the row
            fail pending/output_setup/*: nothing fails under the pending row estampie:slack:output_setup/*: remove the row
            fail setup/func/SS: -0.23156 ns (at least 0), u_distributor.skid_valid_q$_DFF_P_/QN to u_distributor.head_data_q[127]$_DFF_P_/D; 360 of 27168 endpoints miss, by 11.47 ns in all
            fail drop/VDD: 2.8521 % (at most 1.44), 20 mV at u_ds0_ram_7.u_macro (468.526, 99.024)
            fail rules/Lef58EolKeepOut/M5: 16 in .../routing/violations.txt: inst:u_lane_0 and u_lane_0_clock at 68.400 130.740 um, ...

The top fails only on the three rows that the run showed met, which are removed from
``signoff/pending``. Routing, drc and lvs are clean but for 16 end-of-line markers at
the tiles' clk pins, where the block feeds meet the tile's M5 obstruction.

================================ ==================== ==================== =====================
Figure                           before (top-signoff-6) top-signoff-7        lane-signoff-9
================================ ==================== ==================== =====================
setup SS / TT / FF (ps)          -242.1 / -52.0 / met -231.6 / +7.5 / +82.1 +15.8 at SS
hold, worst of both modes (ps)   +4.1                 +8.6                 +8.8
endpoints missing setup at SS    283                  360                  0
electrical                       5 slews, 2 unbuffered 3 slews (0.342 ns)   pass
                                 inputs
router markers (sign-off)        2,232                16                   0
drc / lvs                        9 rules / 131 shorts  clean / clean        clean / clean
static IR, VDD / VSS             4.70% / 5.14%        2.852% / 2.772%      0.741% on VSS
power, shadow phase              535.2 mW             533.9 mW             34.98 mW
cells after routing              53,840               57,459               28,960
================================ ==================== ==================== =====================

The top's power (top-signoff-7) is 533.9 mW, of which the tiles draw 279.8 mW
(8 x 34.98) and the SRAMs 228.9 mW. Of the 254.1 mW without the tiles, internal power
is 174.0 mW (most of it the SRAMs' Liberty power), switching 12.8 mW, leakage 3.3 mW
and the SRAMs' fixed power 64.0 mW. By group, the top's clock takes 7.7 mW, its
registers 5.7 mW and its logic 11.9 mW.

The project's own scripts in the same build:

================================ ======================================================
Script                           Result
================================ ======================================================
``reset-check``                  pass
``scan-shift-lane``              pass, 4 chains of 2,094 and 2,095 flops
``scan-shift-estampie``          pass, 9 chains (8 of 1,316 and 1,317 flops, the ring's
                                 223)
``vt-share``                     pass, SLVT 13.3% of the tile's cells, 19.8% of the top's
``check-floorplan``              fail at the top: the ten test_mode tree cells had their
                                 supply pins on no net at placement; fixed in e1d48d2,
                                 where CI's run of the same check passes
``flat-timing``                  fail: func SS setup -242.5 ps; hold met in both modes
                                 at SS and FF (worst +8.6 ps)
``ir-maps``                      not finished: the machine was replaced while the
                                 gate-level virus runs were going; rerun in the next
                                 record
``clock-windows``                tiles pass (-24.6 to +28.9 ps at SS, TT and FF); the
                                 SRAM window fails at FF (44.0 to 108.8 ps against 60 to
                                 140 ps)
``flow-gate``                    not finished, for the same reason as ``ir-maps``
``make handoff``                 every view built and checked, the top's SS Liberty
                                 within 2 ps of the routed top at all 348 inputs and 477
                                 outputs (``handoff-liberty-estampie``)
================================ ======================================================

The worst setup ends at SS run from ``u_distributor.skid_valid_q`` to
``head_data_q[*]``. From the AO32 select on, these paths carry the hold cells that the
``prim_data`` inputs need at FF (two HB4xp67, 205 ps), and the hold repair put them on
the segment that both paths share. Next come the port enables ``prim_valid`` and
``res_ready`` into ``u_head_gate`` and ``u_out_gate``, whose clock pins sit about 250 ps
before the registers' mean now that the gates stay whole. Registering these inputs
ahead of the gates in the RTL, and a hold repair kept off shared segments, are what the
paths call for.

CI (``.ci/run`` on a clean clone of e1d48d2, empty HOME, 4 threads) passed in 29.4
minutes, with the top's equivalence check proved.

Later commits
-------------

The tree stage's comment (``flow/estampie/cts.tcl``), the hand-off target list and the
documents changed after a963bf0. One flow change came after it: the floorplan check of
that run found the supply pins of the ten new test_mode tree cells on no net at
placement, and ``flow/estampie/place.tcl`` now connects them (e1d48d2). Later stages
connect every cell before routing, so the routed layout does not change with it.

The top's routing stage then moved onto the routing steps in ``flow/common/route_steps.tcl``
that the tile already used (c0aea7a). The next ``make signoff`` from a clean checkout
rebuilds the top with it; until then no whole run covers that commit.
