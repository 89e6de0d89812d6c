Configuration after a clk reset, ECO netlist proved, shadow-window power at the top
====================================================================================

This record covers one layout of both levels for three changes, the whole runs of
``make signoff`` on it, and the port register trims that the first of those runs
called for.

Changes since the whole run at 2e566e7 (``2026-12-24-make-signoff-2e566e7.rst``)
---------------------------------------------------------------------------------

- RTL, ``rtl/top/config_crossing.sv`` (437ab72): the ask to the ring side comes from
  ``ask_q``, which is 0 through a ``clk`` reset and for 15 cycles after it.
  ``acknowledge_q`` follows the synchronized request in and out of reset without a
  capture, so a send started before the release runs out unseen, and only a word
  loaded after the release is captured. Sign-off's crossing list names
  ``u_config_crossing.ask_q`` (fdd306d).
- Bench (6c678d1): ``test=clk_reset_config``. Six resets in a row, each with a clear
  stencil written about 26 ring cycles before its release; resets whose fall is swept
  over 7 ring cycles of a send, with a newer write during the reset; and resets of the
  minimum width. The first two tiles after each release are checked beat by beat. The
  test failed on the RTL before 437ab72 (tile 1 read stencil 0x11 where 0x22 was
  written) and passes after it; this was seen when the test was written, before the
  commit. The bench does not itself confirm that a send is in flight at a fall; a
  probe of the crossing's internal signals, run then and not committed because the
  bench may not reach inside the design, saw the request open at 8 of the 18 falls.
- Sign-off configuration (fdd306d): the top's power and IR are taken in the shadow
  window (``from_ns = "shadow_from_ns"``, ``to_ns = "shadow_to_ns"`` under
  ``[power]`` in ``signoff/estampie.toml``), as the tile's are.
- Equivalence (2101a87): the top's ECO stage writes ``6_eco.v``, CI builds it, and
  ``make equivalence-estampie`` depends on it and proves it against the RTL.
- Top clock tree stage (53e9b4a): the scan order walk passes clock inverters in shift
  paths. Placement repair put a CKINVDCx20 into the shift path of chain 34 of the new
  placement, and the walk had stopped there.
- Top ECO (b1afde0): two passes, the second on the routed result of the first, and a
  delay cell whose one load is far away is placed on that load when its net misses
  the slew limit.
- Top ECO (4eb2a75): port register trims, below.

First whole run (top-int-30)
----------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
8e13403 with an empty build folder.

- lane-signoff-15: SIGNOFF PASS, 27 passed (``signoff/lane-whole-15.txt``). Setup
  +15.8 ps, hold +8.8 ps, 34.98 mW, cell area 5,183.2 um2: the figures of
  lane-signoff-13 and -14. The tile's RTL, constraints and stage scripts did not change.
- top-signoff-13: SIGNOFF FAIL, 27 passed, ``clocks`` failed and ``ir`` open
  (``signoff/estampie-whole-13.txt``). Setup +10.7 ps, hold +7.5 ps, power 538.98 mW
  in the shadow window (423 to 2,470 ns). IR 2.6146% on VDD (18.3 mV at
  ``u_ds0_ram_7``) and 2.4959% on VSS (17.5 mV at ``u_ds0_ram_0``).

.. code-block:: text

   fail port_skew/func/SS/clk: 0.039486 ns (at most 0.0333),
        u_resolve.slot_data_q[339]$_DFF_P_/CLK at 0.5283, mean 0.5677; 172 of 1313 port registers over

- Own scripts: reset check, scan shift at both levels, SLVT share (13.3% and 12.1%),
  floorplan check, flat timing (func SS +8.9 ps setup, func FF +8.6 ps hold) and the
  flow gate pass. ``make clock-windows`` fails on both SRAM bounds (64.6 to 142.4 ps
  early at SS, 41.5 to 74.8 ps at FF). ``make ir-maps`` fails with 6 of 18 maps over.

Port register trims
-------------------

A scratch session (not committed) read the clock arrival of every port register at
SS against the register mean on ``4_cts``, ``5_route`` and ``6_eco`` of top-int-30.
The 207 registers over the bound hang on the nine leaves behind
``u_resolve.g_slot[0].u_slot_gate``, whose subtree spans about 190 um. The tree stage
read them 4 to 14 ps early on its placement estimates, and they came 34 to 45 ps
early once routed. The two buffer stages below the gate, each driving about 120 um
of wire, took 92.5 and 85.2 ps on the estimate of the tree stage and 74.4 and
69.0 ps routed and extracted, while the mean moved by 14 ps.

Each ECO pass now gives a leaf of port registers more than 30 ps early at SS a trim
buffer among them, BUFx4, x8 or x12 by their count as in the tree stage, while none is
more than 10 ps late at FF and their data pins keep 15 ps of hold
(``flow/estampie/eco.tcl``, section PORT REGISTER TRIMS). Two tries on the routed top
of top-int-30, each judged with ``signoff run --only clocks,slack,electrical``:

=============================== ========================= =========================
Figure                          top-eco-4: 25 ps aim,     top-eco-5: 30 ps aim,
                                no hold guard             15 ps hold guard (kept)
=============================== ========================= =========================
leaves trimmed, first pass      9                         9
leaves trimmed, second pass     1 (5 distributor          0
                                registers at -25.4 ps)
port skew SS / TT / FF          pass                      20.8 / 18.7 / 18.5 ps
setup at SS                     +9.3 ps                   +8.8 ps
hold                            +0.9 ps (``prim_data[197]`` +10.4 ps
                                to ``skid_data_q[197]``
                                at FF)
=============================== ========================= =========================

In top-eco-4 the second pass trimmed a leaf that was within the bound and took the
hold of an input port path into it to +0.9 ps. top-eco-5 is the committed step
(4eb2a75). CI's clean clone of 4eb2a75 built a ``6_eco.def`` byte-identical to that of
top-eco-5.

Second whole run (top-int-31)
-----------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
4eb2a75 with an empty build folder. The first start of this run was stopped by hand
during the tile's abstract stage; it was started again in the same build folder, with
the abstract's outputs and stamp removed, and the stages that had ended were not
redone. ``lane/6_eco.def`` and ``estampie/4_ir.def`` are byte-identical to those of
top-int-30, and ``estampie/6_eco.def`` to that of top-eco-5 and of CI's clean clone of
4eb2a75.

- lane-signoff-16: SIGNOFF PASS, 27 passed (``signoff/lane-whole-16.txt``), with the
  figures of lane-signoff-15.
- top-signoff-14: SIGNOFF OPEN, 28 passed, ``ir`` open alone
  (``signoff/estampie-whole-14.txt``). Setup +8.8 ps at SS, hold +10.4 ps (func, FF),
  shift hold +24.3 ps at SS and +10.8 ps at FF, port skew 20.8, 18.7 and 18.5 ps at SS,
  TT and FF, clock-pin slew 39.9 ps at TT, equivalence of the routed netlist with the
  synthesized one, no router markers. Power 538.96 mW in the shadow window: the tiles 8 x 34.98 mW, the
  SRAMs 164.8 mW of Liberty power plus the limits' 64 mW, and the rest, the top's own
  cells, about 30 mW. IR 2.6146% on VDD (18.3 mV at ``u_ds0_ram_7``) and 2.4959% on VSS
  (17.5 mV at ``u_ds0_ram_0``), against 2.596% and 2.486% over the whole virus run in
  top-signoff-11 on top-int-28.

.. code-block:: text

   fail drop/VDD: 2.6146 % (at most 1.44), 18.3 mV at u_ds0_ram_7.u_macro (468.526, 99.024)
   fail drop/VSS: 2.4959 % (at most 1.44), 17.5 mV at u_ds0_ram_0.u_macro (14.224, 111)

- The top's IR fix stage strapped three SRAMs (``u_ds0_ram_0``, ``u_ds0_ram_7``,
  ``u_ds1_ram_0``) and took the worst drop of its own solve on the placed top from
  3.030% to 2.769% on VDD and from 3.076% to 2.772% on VSS.
- Own scripts, in the same build:

  - reset check, scan shift at both levels (every chain), floorplan check and the flow
    gate: pass.
  - SLVT share: tile 13.3%, top 12.1% (5,285 of 43,725 cells), pass.
  - flat timing: pass, func SS +7.7 ps setup, func FF +8.6 ps hold, shift SS +26.1 ps
    and shift FF +8.6 ps hold.
  - ``make clock-windows``: fail. The tiles are within the window (-6.9 to +19.9 ps at
    SS, -8.5 to +23.2 at TT, -8.0 to +28.0 at FF). The SRAM clock pins come 65.2 to
    143.0 ps early at SS, over the 140 ps ceiling, and 41.9 to 75.1 ps at FF, under the
    60 ps floor.
  - ``make ir-maps``: fail, 6 of 18 maps over (``ir/2026-12-25-clk-reset-config-summary.rpt``,
    ``ir/2026-12-25-clk-reset-config-results.tsv``, pictures in ``pictures/ir_int31/``).
    The top reads 2.688% on VDD and 2.677% on VSS in the shadow window (544.0 mW) and
    2.169% and 2.090% in the OPAQUE and RESOLVE window; every tile instance is within
    0.96% (worst 0.853%); at 1.25 times virus power ``u_lane_0``, ``u_lane_3``,
    ``u_lane_4`` and ``u_lane_7`` reach 3.129% to 3.730% from the bumps.
  - ``make ir-maps IR_SRAM_POWER=fixed IR_OUT=build/ir_fixed``, run beside the whole
    run: the top at 1.928% on VSS in the shadow window (13.5 mV at ``u_lane_7``) and
    1.336% in the OPAQUE and RESOLVE window; ``u_lane_0`` and ``u_lane_3`` at 3.329% and
    3.159% from the bumps at 1.25 times (``ir/2026-12-25-clk-reset-config-fixed-sram-summary.rpt``).

- ``make ir-layers`` on top-int-31, shadow window:

=============================== ======================= =======================
Layers made ideal               ``u_ds1_ram_7``, VDD    ``u_ds0_ram_0``, VSS
=============================== ======================= =======================
none (as routed)                18.82 mV                18.74 mV
M9 and V8                       5.69 mV (13.12 in them) 5.93 mV (12.81 in them)
and M8, V7                      4.52 mV (1.17)          2.00 mV (3.93)
and M7, V6                      2.98 mV (1.54)          1.12 mV (0.88)
and M6, V5                      1.98 mV (1.00)          0.84 mV (0.28)
and M5, V4                      0.21 mV (1.77)          0.20 mV (0.64)
=============================== ======================= =======================

  The worst point of VDD in the maps is ``u_ds1_ram_7``, which the fix stage left
  without its second straps, since the stage judges on the placed top at an activity
  of 0.17, where its worst points were other macros. M5 to M7 hold 4.3 mV there
  against 1.8 mV at the strapped ``u_ds0_ram_0``. Sign-off's worst point of VDD,
  ``u_ds0_ram_7``, has the straps. Strapping ``u_ds1_ram_7`` as well was not tried; at
  best it would take about 2 mV off the maps' VDD figure, which stays over the share.

- ``make handoff`` on the same build: pass. The top's SS Liberty gives 639.2 ps as the
  minimum period of ``clk`` and 746.2 ps for ``ring_clk``, and matches the routed
  top's SS timing within 0.14 ps at the 348 setup arcs, 0.01 ps at the hold arcs and
  1.35 ps at the 477 output delays.
- Pictures: ``pictures/estampie_place_int31.png`` and
  ``pictures/estampie_route_int31.png``, drawn by ``scripts/pictures.tcl`` from
  ``3_place.def`` and ``6_eco.def`` of this build.

CI
--

``env -i PATH=$PATH THREADS=4 .ci/run`` on a clean clone of 8e13403 ran through its last
step with no error in 29.7 min (its exit status was not captured), and on a clean clone
of 4eb2a75 passed with exit status 0 in 27.7 min. In both, equivalence proved
``estampie/6_eco.v`` and ``lane/lane.v`` against the RTL.

Release runs
------------

In the same build, ``signoff run signoff/lane.toml --release -j 4`` and then
``signoff run signoff/estampie.toml --release -j 6``, each with its own ``--out``, from
the checkout at 4eb2a75. Its ``signoff/pending`` rows still gave the figures of
top-int-28; the release bars fail a listed item all the same, and print its row as
the reason.

- lane-release-5: SIGNOFF PASS at the release bars, 28 passed, ``record`` among them
  (``signoff/lane-release-5.txt``).
- top-release-5: SIGNOFF FAIL, 29 passed, ``ir`` failed with the figures of
  top-signoff-14 (``signoff/estampie-release-5.txt``).

No release is declared on this build.

Not done
--------

- The top's IR share is not met (above, and ``signoff/pending``).
- The SRAM clock window is unmet at both corners, as on top-int-28.
- The bench does not itself confirm that a send is in flight when ``rst_n`` falls;
  that rests on the probe run when the test was written.
- The mutants that sign-off draws as survivors (1, 2 and 106 at the top, 96 at the
  tile) are the same as in the runs before.
