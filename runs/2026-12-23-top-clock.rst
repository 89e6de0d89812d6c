Top clock structure
===================

The top's clock now reaches its registers through copies of each clock gate placed at
the gate's own register clusters, and the 24 SRAMs and 8 tiles hang on feeds of their
own: a buffer beside the driver of an early tree net, repeaters every 60 um down to the
spine's middle line and along it, and trim buffers at the block. The feeds that must
start at the clock mux share one buffer there. Each feed is searched against the
register mean of every round at SS and FF (``flow/estampie/cts.tcl``). The copies are
made by the tree builder on the hook's request (``tools/hooks/top_cts.tcl``).

The picture shows the tree stage of top-clock-2: clock gates red, tree buffers green,
the block feeds blue, tiles grey and SRAMs lavender. It is drawn from
``build/estampie/4_cts.def`` by ``scripts/clock_picture.py``.

.. image:: pictures/estampie_clock_tree.png
   :width: 720
   :alt: the top's clock gates, tree buffers and block feeds over the tiles and SRAMs

Causes, read on the branch point's tree
---------------------------------------

We measured every clock gate of the tree stage at 73017ee (the layout of top-shift-4 and
top-signoff-6): its register count, the arrival at its clock pin, its registers' mean
arrival and the levels above and below it.

- The 153 gates of clk sat 4 to 12 levels below the port. The large ones
  (``u_resolve.u_out_gate``, ``u_skid_gate`` and ``u_beat_gate`` with 384 registers
  each, ``u_distributor.u_head_gate`` and ``u_skid_gate`` with 304) had 4 to 6 levels
  of their own subtree below them and their clock pins at 311 to 384 ps at SS, against
  a register mean of 623 ps (late arrival, before the hold repair). The mean gap between
  a gate and its registers was 139 ps and the worst 316 ps. The tree builder reported
  ``CTS-0927 clk reaches a clock gate or divider 331.5 ps before its last register``.
- The tree builder balanced the gated subtrees against the rest by deepening every
  branch. Its upper levels had fan-outs of 1 to 4 and each stage took 45 to 65 ps at
  SS, so the registers sat 10 to 11 levels below the port.
- The hung blocks were fed by one buffer each from the nearest tree net that arrived
  early enough. The tiles and SRAMs at the die's ends found such nets only near the
  trunk, 190 um or more away, and their single long wires made them up to 67 ps late
  (tiles) or left them less than 60 ps early at FF (SRAMs).

The floor under the register insertion is set by the tiles. A tile's registers see the
top's clock at its pin plus the tile's own insertion (232.9 ps at SS, 129.6 ps at FF),
and the farthest tile pins lie about 310 um from the clock mux, which the clock reaches
at about 140 ps at SS. A feed of SLVT repeaters needs about 180 ps for that way, so the
top's registers cannot come much before 550 ps at SS in this floorplan, where
top-clock-2 has them. Each ps off the tile's insertion would come off the top's, and
with it a tenth of a ps of the derates on every port path.

Fix
---

- Gate copies: the tree builder copies each clock gate for each cluster of its
  registers (clusters of 32 within 60 um). The gates are freed for the tree only.
- Block feeds: SRAM feeds are RVT, so that they slow from FF to SS a little more than
  the tree and stay at least 60 ps early at FF while about 100 ps early at SS. Tile
  feeds are SLVT, which reaches the far tiles in time and slows less than the tile's
  own tree. An SRAM that an RVT feed cannot reach in time gets SLVT repeaters with RVT
  trims. A feed that comes late moves to the next earlier net, and one that comes early
  takes trims.
- Feed root (top-clock-2): 13 feeds hung on the clock mux output itself slowed the mux
  and every register by about 50 ps in a trial on the tree stage alone, so those feeds
  share one SLVT buffer at the mux.
- Electrical: ``test_mode`` gets a buffer at its port and a branch buffer with its own
  inverter beside each far mux, ``scan_clk`` gets an input buffer, and every input
  buffer is kept from the repairs. The shift stage keeps 30% of the slew limit in hand
  on the scan_en tree, in place of 20%.

A trial on top-clock-2 that also scored an SRAM as missing when it came more than
130 ps early at SS read -388 ps at the tree stage (-247 without) and left the SRAMs 82
to 196 ps early at SS, so it was not routed.

A trial that put two buffers of delay between the mux and the register tree (run in a
scratch folder on the tree stage alone) delayed the registers by 21 ps but left the far
tiles where they were, because their feeds never reached the mux net, and it was not
kept.

Runs
----

Both runs rebuilt the top from placement (top-clock-1) or from the tree (top-clock-2)
with ``make gds-estampie`` at 4 threads, then ``make timing-estampie``, ``make -k
flat-timing`` and ``signoff run signoff/estampie.toml`` with ``--only`` as listed.
The tree stage takes about 5 minutes.

- top-clock-1 (9dafafb): gate copies, the repeater feeds, the electrical fixes.
  Sign-off ``--only slack,electrical`` (``build/signoff-clock-1``) and ``--only clocks``
  (``build/signoff-clock-1c``).
- top-clock-2 (3f7c216): as top-clock-1 with the feed root, the feed nets tried latest
  first and the slew margin of 30%. Sign-off ``--only slack,electrical,clocks``
  (``build/signoff-clock-2``).

The verdict lines of the three sign-off runs are in ``signoff/estampie-clock-1.txt``,
``signoff/estampie-clock-1c.txt`` and ``signoff/estampie-clock-2.txt``.

``make clock-windows`` (``scripts/clock_windows.py``) reads the routed clock report and
fails when a tile with its insertion lands more than 30 ps from the register mean at
any corner, or an SRAM clock pin comes less than 60 or more than 140 ps early at FF.
``make clock-windows-fails`` feeds it a hand-written report with one tile 41 ps late
(``tests/cases/clock_windows_late_tile.rpt``), which it rejects. ``make signoff`` does
not call it yet.

The tree builder's own lines, at the branch point and in top-clock-2::

    [WARNING CTS-0927] clk reaches a clock gate or divider 331.5 ps before its last register.
    [WARNING CTS-0927] clk reaches a clock gate or divider 173.5 ps before its last register.
    [INFO CTS-0908] Made 454 copies of gates in the clock network.

The routed clock report of top-clock-2 at SS (``final_clock.rpt``)::

    insertion_mean_ps  553.3
    gate_gap_mean_ps   40.1
    gate_gap_max_ps    144.8
    sram_early_min_ps  80.1
    sram_early_max_ps  233.4
    tile u_lane_0/clk   pin_ps  320.0  with_tile_ps  552.9  from_mean_ps   -0.5
    tile u_lane_5/clk   pin_ps  339.1  with_tile_ps  572.0  from_mean_ps   18.6

Lines from the sign-off of top-clock-2::

    FAIL  slack        40 of 42 items passed, 260 s
            fail output_setup/func/SS: -0.000466 ns (at least 0), u_resolve.out_data_q[248]$_DFF_P_/QN to res_data[248]
            fail setup/func/SS: -0.19467 ns (at least 0), u_lane_1/ds0_wdata[55] to
              u_ds0_ram_1.u_macro/wdata_in[55]; 299 of 27622 endpoints miss, by 9.392 ns in all
    OPEN  electrical   11 of 13 items passed, 259 s
            fail slew/func/SS: 42 pins over; worst rebuffer25723/A 0.4375 ns (at most 0.32),
              u_lane_1/ds1_wdata[61] 0.4358 ns (at most 0.32)
    PASS  clocks       13 of 13 items passed, 605 s

Lines from the sign-off of top-clock-1::

    OPEN  slack        41 of 42 items passed, 231 s
            fail setup/func/SS: -0.11874 ns (at least 0), res_ready to
              clone_3_u_resolve_u_skid_gate_u_icg/ENA; 347 of 27622 endpoints miss, by 10.85 ns in all
    OPEN  electrical   11 of 13 items passed, 230 s
            fail slew/func/SS: 5 pins over; worst u_bcast_2.cmd_data_out[54]$_DFF_P_/SE 0.3252 ns (at most 0.32)
    PASS  clocks       13 of 13 items passed, 495 s

Results
-------

The tree stage figures are from ``reports/cts_clock.rpt`` and ``cts_repair.rpt``, the
routed ones from ``final_clock.rpt`` (``make timing-estampie``). The clock report takes
each pin's arrival midway between early and late, and a gate's gap is its registers'
mean arrival less its own clock pin's. The branch point's gate gaps were measured with
the late arrival at SS on the tree alone, before the blocks were hung.

======================================== ===================== ====================== =======================
Figure                                   branch point          top-clock-1            top-clock-2
======================================== ===================== ====================== =======================
register insertion SS / TT / FF, tree    584.1 / 431.3 / 341.9 607.4 / 445.2 / 352.0  564.7 / 415.5 / 329.6
register insertion SS / TT / FF, routed  563.5 / 410.9 / 322.2 589.4 / 428.1 / 336.0  553.3 / 404.4 / 318.8
clock gates of clk                       153                   602                    602
gate gap mean / worst at SS, tree        139 / 316             40.4 / 149.3           40.4 / 149.9
SRAM early at SS, tree                   53.1 to 236.7         71.8 to 228.9          78.2 to 197.0
SRAM early at FF, tree                   -0.6 to 138.6         6.5 to 89.0            9.6 to 83.3
SRAM early at SS, routed                 91.4 to 226.8         73.3 to 261.1          80.1 to 233.4
SRAM early at FF, routed                 39.5 to 129.7         33.7 to 114.1          30.9 to 114.3
tiles from the mean at SS, tree          -5.5 to +67.1         -0.4 to +47.0          +3.8 to +19.4
tiles from the mean at SS, routed        -13.8 to +31.6        +2.6 to +52.9          -2.4 to +18.6
tiles from the mean at FF, routed        -2.1 to +35.9         +12.3 to +45.1         +8.8 to +29.7
hold buffers of the tree stage           10,745                5,344                  4,623
hold cells in the tree's database        10,761                6,964                  6,619
cells after routing                      53,840                44,801                 45,820
router markers, route / ECO              1,976 / 2,232         4,558 / 3,702          5,023 / 3,923
setup after the ECO, func SS (layout)    -219.9 (TNS -7,389)   -109.4 (TNS -5,951)    -150.6 (TNS -4,193)
hold after the ECO, worst (layout)       +6.7                  +3.3                   +2.4
flat setup, func SS                      -250.7 (TNS -28,227)  -151.9 (TNS -24,421)   -192.1 (TNS -19,306)
flat hold, func FF / shift SS / shift FF +8.7 / +13.6 / -1.3   -0.8 / +19.1 / -4.5    +8.7 / +11.1 / -16.8
sign-off setup SS / TT / FF              -242.1 / -52.0 / met  -118.7 / +22.4 / +93.0 -194.7 / +41.8 / +106.2
sign-off hold, worst                     +4.1                  +6.6                   +0.1
sign-off electrical                      5 slews, 2 inputs     5 slews (0.325 ns)     42 slews (0.438 ns)
sign-off clocks                          pass                  pass                   pass
======================================== ===================== ====================== =======================

The branch point's figures are those of top-shift-4 and top-signoff-6
(``2026-12-23-make-signoff.rst``) and of the reports of that build, read before this
work rebuilt it.
Hold buffers at the top
-----------------------

Before the repair of the tree stage, on the tree with gate copies and no blocks hung,
2,674 ends missed hold at FF: 1,460 scan links (QN straight to SI), 568 register inputs
fed from ports, 537 register inputs fed from registers, and about 100 data outputs. We
sorted the inserted hold cells of each run by the pin that their chain ends on:

=================================== ============ =========== ===========
Hold cells ending on                branch point top-clock-1 top-clock-2
=================================== ============ =========== ===========
SI pins (scan links)                4,009        2,171       2,187
all cells                           10,761       6,964       6,619
=================================== ============ =========== ===========

The causes, each read from its paths:

- A scan link on one leaf misses by 5 to 10 ps at FF with no skew at all: the clock to
  QN of an SDFHx1 (about 21 ps) is shorter than its SI hold (about 18 ps) and the
  10 ps hold uncertainty. Links between leaves miss by up to 51 ps. With the gate
  copies the count fell by half; we did not sort the links on one leaf from those
  between leaves.
- Port paths carry no common clock path. The virtual clock follows the tree at a
  reference register, so at FF an input launches at that register's early arrival
  and is caught at the late arrival of its register, 10% of about 330 ps apart, plus
  the skew to the reference. Each input path then needs about 60 ps more at FF, and
  the repair puts that ahead of the fan-out: 1,179 hold cells of top-clock-2 stand on
  the input trunks, 990 of them on ``prim_data``. The same cells lie on the setup
  paths at SS (six cells, 270 ps, on ``prim_data[156]`` in top-clock-1).
- The remaining register-to-register cells follow the skew between gate copies and
  the derates beyond their common point.

The first cause is a property of the cell and the uncertainty. The second shrinks with
the insertion only.

Electrical
----------

``test_mode`` now reaches its four muxes through a port buffer and two branches, and
sign-off finds no slew on it. ``res_ready`` and ``scan_clk`` have input buffers, and the
buffer check passes in both runs. In top-clock-1 five SE pins of ``u_bcast_2`` read
0.325 ns against 0.32 ns on the scan_en tree, which the shift stage had repaired to 80%
of the limit on estimated wires. It now repairs to 70%, and top-clock-2 has no slew on
that tree. Its 42 slews (up to 0.438 ns) lie on the write nets from ``u_lane_1`` to
``u_ds0_ram_1`` and ``u_ds1_ram_1`` and on the buffers that the route stage's setup
repair put on them, behind the same early SRAM clocks as its worst setup ends. The
route stage read 34 limit misses and, as it should, did not repair them.

Open
----

- Setup at SS. The worst ends of top-clock-1 are the port enables of the resolve's and
  distributor's gate copies (``res_ready`` and ``prim_valid``, -152 and -127 ps flat)
  and ``prim_data`` into ``head_data_q`` (-121 ps flat). Their budget is 666 less 270 ps
  of input delay, and the derates between the reference register and the capturing
  one take about 60 ps of it at SS. The hold cells that the inputs need stand on the
  same paths, and the gate copies of these two units still sit up to 150 ps above their
  registers. In top-clock-2 the worst ends are the tiles' write paths into
  ``u_ds0_ram_1`` and ``u_ds1_ram_1`` (-194.7 ps in sign-off, -192.1 ps flat), whose
  feeds took SLVT repeaters and came up to 233 ps early at SS. An SRAM feed must slow
  from FF to SS at least as much as the registers, which an SLVT feed does not, and the
  search takes SLVT whenever an RVT feed comes late at FF. Sign-off is therefore worse
  in top-clock-2 than in top-clock-1 (-118.7 ps) on its worst end, though better in
  total (9.39 against 10.85 ns over 299 against 347 ends). The search must bound the
  SRAMs' earliness at SS as it bounds it at FF.
- The SRAM window at FF is not met after routing: 30.9 ps at the least in top-clock-2
  against the 60 ps that the tile's read-data budget assumes, and ``make clock-windows``
  fails on it. The four SRAMs at the die's ends cannot be reached from the mux by an
  RVT feed in time.
- Registering the handshake ahead of the gates was not done. The change that the
  figures call for is in the distributor and the resolve, keeping the interface:
  ``prim_valid`` and ``prim_data`` land in a register clocked whenever ``prim_ready``
  is high, and the skid and head registers load from it, so that ``prim_ready`` must
  count one more entry in flight (latency one clock more, one transfer per clock). On
  the output side the out and skid registers become a two-entry queue whose read
  pointer alone sees ``res_ready``. The bench and the pipeline model would need that
  clock of latency.
- The router markers rose from 2,232 to 3,702 (top-clock-1) and 3,923 (top-clock-2)
  after the ECO, mostly on M6 and M4 in the spine (y 70 to 140 um), where the block
  feeds and the gate copies now stand. They were not sorted by cause.
- Flat timing fails: func SS setup, and hold at the ``res_data`` outputs in shift at FF
  (-16.8 ps in top-clock-2).
- Not run: the whole sign-off, and of the project's scripts everything but flat timing.
  The tile was rebuilt by the hook change and came out the same (router markers 0,
  insertion 232.9 ps at SS), but its own sign-off was not run again.

After the merge
---------------

The gate copies were taken out again when the merged flow was checked: the top's
equivalence check left them without a partner and ended undecided in each job tried.
The block feeds, the test_mode tree and the kept input buffers stayed, and the feed
search now also bounds each SRAM's lead at SS. See ``2026-12-23-integration.rst``.
