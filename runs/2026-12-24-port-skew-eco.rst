Port register skew, the top's ECO and flat timing
==================================================

top-signoff-9 (``2026-12-23-signoff-aim.rst``) left the top OPEN on port skew and IR,
with own scripts failing on flat timing and the SRAM clock window. This record covers
the third attempt at port skew, two changes to the top's ECO, the SRAM clock trims and
the move of flat timing to OpenSTA. Each was judged on the routed and extracted top
with ``signoff run --only slack,clocks``. The runs top-int-23 to -26 were built with
``make timing-estampie THREADS=4`` from working copies whose flow scripts are those of
commits e8769a1 and be55fb0, in the order given below.

Port register skew
------------------

.. code-block:: text

   fail port_skew/func/SS/clk: 0.033674 ns (at most 0.0333),
        u_resolve.slot_data_q[687]$_DFF_P_/CLK at 0.5476, mean 0.5813; 2 of 1311 port registers over

The output slot registers hang on gated subtrees that the tree builder balances within
its 60 ps bound, and some of their leaves come 35 to 40 ps early at SS. The BUFx2 of
the second attempt (top-int-22) moved them but drove up to 30 clock pins each, at
138.6 ps of slew. The third attempt, in ``flow/estampie/cts.tcl`` after the chain
order, finds the registers on port paths (fan-out of the inputs and fan-in of the
outputs, except the ring's), and moves those more than 15 ps early at SS, and not
more than 10 ps late at FF, to a buffer placed among them: BUFx4 for up to 8 registers,
BUFx8 up to 24 and BUFx12 above. A buffer whose registers then come more than 15 ps
late at SS goes to SLVT.

The first build with this step (top-int-23) found only 7 port registers. The timer
names ``u_resolve.read_slot_q[7]$_DFFE_PP_`` where the database has
``u_resolve.read_slot_q\[7\]$_DFFE_PP_``, so the step now maps each timer cell to its
database instance. With all 1,311 registers (top-int-24), 25 buffers (16 of them SLVT)
took 220 registers, and the tree stage read the port registers at -33.2 to +15.9 ps
from the mean at SS before and -21.3 to +15.3 ps after (FF: -18.1 to +17.4 before,
-13.3 to +17.1 after).

============================== ============== ============== ==============
sign-off ``clocks``            top-int-23     top-int-24     top-int-26
============================== ============== ============== ==============
port skew, SS (at most 33.3)   33.7 ps        22.9 ps        23.1 ps
port skew, TT                  22.8 ps        18.9 ps        18.9 ps
port skew, FF                  21.2 ps        19.0 ps        19.0 ps
clock-pin slew at TT (60)      36.8 ps        38.2 ps        38.1 ps
============================== ============== ============== ==============

ECO setup repair
----------------

.. code-block:: text

   fail setup/func/SS: -0.006586 ns (at least 0), u_lane_1/ds1_wdata[47] to
        u_ds1_ram_1.u_macro/wdata_in[47]; 4 of 27204 endpoints miss

In top-int-24 the flow read -23.6 ps on this path, where an ``INVx2`` drove a long
wire to the macro (197 ps). The ECO repaired setup only for misses within 20 ps, since
a full repair on the routed top moves most of its cells. Larger misses now take
``repair_timing -setup`` limited to new sizes and thresholds of a few cells, without
cell moves. The flow's reading went to +3.2 ps and sign-off's to +7.5 ps
(top-int-25).

The ECO also steps delay cells that hold still needs down to the next smaller cell on
paths within 30 ps of a setup miss, as long as their ends keep 10 ps of hold in both
modes. In top-int-25 and -26 no cell could step down; the input port paths that
remain near the limit (``prim_data[77]`` at +6.3 ps) carry delay cells whose hold at
FF has less margin than that.

SRAM clock trims
----------------

After routing, the SRAM clock pins of top-int-25 came 86.1 to 166.9 ps ahead of the
register mean at SS and 40.1 to 83.0 ps at FF. The ECO now gives an SRAM a trim buffer
(BUFx4) at its clock pins when it is more than 135 ps early at SS and would stay 62 ps
early at FF, both read late at SS and early at FF. One SRAM took a trim in top-int-26,
and ``make clock-windows`` then read 86.2 to 133.8 ps at SS, under the 140 ps ceiling.

The FF floor of 60 ps stays missed (40.1 ps). The lead of each SRAM at SS is two to
three and a half times its lead at FF (``u_ds0_ram_3``: 125.1 against 35.4 ps in the
ECO's reading), because the register tree behind the clock gates slows from FF to SS
more than the RVT feeds do. Moving such an SRAM to 60 ps at FF would put it near
200 ps at SS, beyond the ceiling, and would take the same time from the tile's write
paths into it, which are the closest setup ends of the top. The trims therefore act
only on the ceiling.

Flat timing
-----------

On top-int-25, ``make flat-timing`` in the router's timer read -13.9 ps at SS on
``u_lane_6/u_interp.edge_a[2][1]`` to ``edge_value[2][3][24]``, a path inside a tile.
Each full adder on it was about 12 ps slower than in a session of the tile alone at
the same slew and load. OpenSTA read the same flat netlists and parasitics at +36.1 ps
on that path, with the adders at the tile's delays (``tools/README.rst``, section Flat
timing). Flat timing now runs in OpenSTA. The port budgets in the flat session also
count from the top's own registers now, as in the top's sign-off, since the mean of
every register, the tiles' included, had moved the reference of the ring outputs
(-6.0 ps of hold in shift at FF in top-int-21).

======== ======= ============== ============= ================
Mode     Corner  Setup WNS (ps) Hold WNS (ps) Timer
======== ======= ============== ============= ================
func     SS      -13.9          +28.7         router (before)
func     SS      +5.4           +29.3         OpenSTA
func     FF      +173.4         +8.6          OpenSTA
shift    SS      +318.9         +27.1         OpenSTA
shift    FF      +604.9         +8.6          OpenSTA
======== ======= ============== ============= ================

``make flat-timing-fails`` still fails the 400 ps clock in OpenSTA (-320.6 ps).

The reading of the flow's own output paths
------------------------------------------

The flow-gate row of top-int-21 had the router's session read ``res_data[340]`` at
-15.3 ps where sign-off read +37.7 ps. On top-int-23 the two sessions took different
reference registers for the port budgets, both within a fraction of a picosecond of
the mean (``u_resolve.g_fifo[0].g_entry[7].value_q[22]`` in the router's session and
``u_resolve.g_fifo[6].g_entry[8].value_q[19]`` in sign-off's). An output path's clock
reconvergence credit is the part of the tree that its launching register shares with
the reference register (43.0 ps on ``res_data[340]`` in the router's session), so the
two readings of one output path can differ by as much as that credit. Input paths get
no credit in either timer (0.0 ps on ``prim_data[211]``), and there the two agreed
within 3 ps (-19.5 and -16.6 ps on top-int-23).

IR drop at the requirements' macro count
----------------------------------------

Sign-off counts each SRAM at its Liberty power under the virus (8.2 mW a
depth/stencil macro, 4.2 mW a tag macro) plus the limits' ``macro_mw`` of 3 and 2 mW,
229 mW in all, while the requirements count 3 mW a 1R1W and 2 mW a single-port macro,
64 mW. ``make ir-maps IR_SRAM_POWER=fixed`` maps the same layout with the fixed power
alone (``ir/2026-12-24-port-skew-eco-fixed-sram-summary.rpt``):

=================== ============ ================ ===================== =================
Top, worst rail     SRAM power   Block power      Drop                  At 1.25x
=================== ============ ================ ===================== =================
shadow              Liberty + 3  545.0 mW         2.978% (20.8 mV), VSS 3.722%
shadow              3 and 2 mW   380.2 mW         1.928% (13.5 mV), VSS 2.410%
OPAQUE and RESOLVE  Liberty + 3  269.5 mW         2.398% (16.8 mV), VSS 2.997%
OPAQUE and RESOLVE  3 and 2 mW   104.0 mW         1.139% (8.0 mV), VDD  1.424%
=================== ============ ================ ===================== =================

The top's maps of top-int-27 are ``pictures/estampie_ir_int27_shadow_VDD.png``,
``_shadow_VSS.png``, ``_opaque_resolve_VDD.png`` and ``_opaque_resolve_VSS.png``, the
worst tile's ``pictures/u_lane_7_ir_int27_shadow_VDD.png``, and the top at the
requirements' count ``pictures/estampie_ir_int27_fixed_sram_shadow_VSS.png``. Each is
drawn by ``make ir-maps`` on a scale from 0 to the instance's limit.

At the requirements' count the worst point moves from the depth/stencil macro at the
west end to ``u_lane_7``, and the top still misses its 1.44% share in the shadow
window. From the bumps at 1.25 times virus power, ``u_lane_0`` and ``u_lane_3`` then
read 3.33% and 3.16% against 3%, where four tiles missed before.

Whole run
---------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
6f49330 with ``build/`` linked to an empty folder, and took 92 minutes. It rebuilt both
levels from synthesis (layout top-int-27 at the top, whose ``6_eco.def`` is byte for byte that of top-int-26) and ran
both sign-offs and every own script. Excerpts are in ``signoff/lane-whole-12.txt`` and
``signoff/estampie-whole-10.txt``, and the IR maps' summary in
``ir/2026-12-24-port-skew-eco-summary.rpt``.

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN estampie (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 2.8434 % (at most 1.44), 19.9 mV at u_ds0_ram_7.u_macro (468.526, 99.024)
   fail drop/VSS: 2.764 % (at most 1.44), 19.3 mV at u_ds0_ram_0.u_macro (14.224, 111)

================================== ================ ================
Figure (top)                       top-signoff-9    top-signoff-10
================================== ================ ================
verdict                            OPEN, 27 passed  OPEN, 28 passed
setup at SS                        +0.6 ps          +6.3 ps
hold                               +16.6 ps         +12.0 ps
port skew at SS                    37.2 ps          23.1 ps
clock-pin slew at TT               \-               38.1 ps
cell area                          6,911.5 um2      6,998.2 um2
power                              533.0 mW         533.5 mW
IR drop, VDD / VSS                 2.843 / 2.764%   2.843 / 2.764%
flat timing, func SS               -25.8 ps         +5.5 ps
flat timing, hold                  -6.0 ps          +8.6 ps
flow gate                          listed miss      PASS
SRAM lead at SS, worst             165.1 ps         133.8 ps
SRAM lead at FF, least             40.8 ps          40.1 ps
================================== ================ ================

The own scripts: reset check, scan shift through the tile's 4 chains and the top's 9, SLVT share (tile
13.3%, top 10.8%), floorplan and bump check, flat timing in both modes at SS and FF,
and the flow gate pass. ``make ir-maps`` fails with the top at 2.978% on VSS in the
shadow window and 2.398% in the OPAQUE and RESOLVE window against 1.44%, and four
tiles (``u_lane_0``, ``u_lane_3``, ``u_lane_4``, ``u_lane_7``) at 3.14 to 3.73% from
the bumps at 1.25 times virus power. ``make clock-windows`` fails on the SRAM lead at
FF (40.1 ps against 60 ps). The tile's layout did not change, so its figures are
those of lane-signoff-11.

Not done
--------

- The FF floor of the SRAM window, as above.
- The top's IR share, at either count of the SRAMs' power.
- ``make handoff`` and the release runs on this build are recorded in
  ``2026-12-24-release.rst``.
