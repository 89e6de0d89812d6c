Hand-off views and their checks
===============================

Until this run the final stages wrote the GDS, LEF, Liberty, SPEF and netlist of each
level into ``build/<level>/``, but no netlist with physical cells and no SDC for the
routed design, and nothing compared the views with the layout they stand for. We added
``make handoff`` (``mk/handoff.mk``), which collects the views of each level in
``build/handoff/<level>/``, writes the missing ones from the routed database, checks
them by reading and writes a manifest.

handoff-1 is ``make THREADS=4 handoff`` on the build of 73017ee, whose databases are
those of lane-signoff-5 (tile) and top-shift-4 (top, as rebuilt by ``make signoff`` for
top-signoff-6). No flow stage was redone, since the stamps of every stage held.
handoff-clean is the same target in a fresh clone of this branch with an empty build
folder.

Liberty check
-------------

The tile's SS view is compared port by port with the routed tile, timed at SS in one
session set up as the one that wrote the view (``scripts/handoff_timing.tcl``: the
functional constraints without driving cells, extracted wires, the built tree). With
the external delays and the uncertainty at 0, the setup time of an input is the period
less its setup slack, its hold time is the negated hold slack, and an output's delay is
its arrival.

The first reading of the output delays, at the 5 fF of the constraints, put the view up
to 33.9 ps short of the tile (``res_data[25]``). The cause was in the reading, not in
the view. The view gives ``res_data[25]`` a capacitance of 10.88 fF, which stands for
the tile's wire between the last inverter and the pin, and its tables are indexed by
the total capacitance on the net. In the tile, with 1.44 fF set outside, that net
carries 12.32 fF. Read at the outside load plus the pin's capacitance, the view agrees
with the tile within 0.9 ps at every port.

The same comparison shows how the view carries derates. Setup and hold agree with the
tile's derated timing to within 0.45 ps. The delays to the outputs agree only once they
are scaled by the constraints' derates (1.05 late, 0.95 early), so the view holds them
plain and leaves the derates to the top. The check reads the view in this way.

==================================== ============================ =====================
Figure                               First reading (outside load)  handoff-1
==================================== ============================ =====================
setup, 457 inputs                    -0.45 ps                     -0.45 ps
hold, 457 inputs                     +0.01 ps                     +0.01 ps
late output delay, 287 outputs       -33.9 ps (``res_data[25]``)  -0.63 ps
early output delay, 287 outputs      -24.0 ps (``res_data[25]``)  -0.87 ps
==================================== ============================ =====================

Each figure is the largest difference between the view and the tile. The limit of the
check is 2 ps. From ``build/handoff/lane/check/liberty.log``::

    clk: minimum period 652.8 ps in the view, period 666.0 ps, within the period
    setup: 457 arcs compared, largest difference -0.45 ps at cmd_valid
    hold: 457 arcs compared, largest difference +0.01 ps at ds1_rdata[14]
    late: 287 arcs compared, largest difference -0.63 ps at res_data[2]
    early: 287 arcs compared, largest difference -0.87 ps at res_data[2]
    liberty: pass

The top's Liberty view
----------------------

``make handoff-liberty-estampie`` reads the top's SS view in the same way, each port
on its own clock, with setup counted from the capturing edge so that the two-cycle
scan inputs come out right. ``rst_n`` and ``ring_rst_n`` are bounded by
set_max_delay alone, have no clock edge to count from, and are listed, not compared.
On handoff-1 the check fails at 347 ports:

========================================= ====== =====================
Ports                                     Misses View less layout (ps)
========================================= ====== =====================
setup, ``prim_data``                      256    -18.7 to -4.7
setup, ``prim_valid``                     1      -7.6
setup, ``scan_in[31:0]``                  32     -36.3 to -7.8
setup, ``scan_in[40:32]``                 9      -15.9 to -9.9
setup, ``ring_in_*``                      47     -26.4 to +23.6
late delay, ``prim_ready``, ``res_valid`` 2      +2.2, +3.9
hold, 348 inputs                          0      largest -0.00
early delay, 477 outputs                  0      largest -0.95
========================================= ====== =====================

The tile's views are written after the ``abstract`` hook (``tools/README.rst``,
Hooks), which drops the timing margins that placement keeps in the database. The top's
final stage writes its views without it. To test this as the cause we wrote a scratch
SS view of the same database with the hook sourced first, in ``/tmp`` and outside the
flow. It passed the same check, with the largest differences at 0.01 ps (setup), 0.00
ps (hold), 1.50 ps (late) and 0.95 ps (early). The fix is one line in
``flow/estampie/final.tcl`` that sources the hook before the views are written. This
work does not change that stage, because it belongs to the flow. Until then the top's SS view promises up to 36 ps more setup at
its inputs than the top has, and the miss stands in ``signoff/pending`` under
``handoff-liberty-estampie``. The target stays out of ``make handoff`` so that the
views still build.

Abstract checks
---------------

Each abstract is compared with a list of the routed database's pins and supply wires,
written by ``scripts/handoff_views.tcl``, and with the level's merged GDS, read flat by
KLayout's Python module. Every metal shape of a covered layer must lie under an
obstruction or a pin of the abstract. The tile's M7 is left open, and there the
abstract may hold pins only, because the top routes over the tile on M7.

================================ ===================== =====================
Figure (handoff-1)               Tile                  Top
================================ ===================== =====================
pins compared                    749                   834
supply wires that are pins       20 on M7              72 on M9
layers compared with the GDS     M1 to M6, M7 open     M1 to M9
metal outside the abstract       0 um2                 0 um2
time, peak memory                14 s                  about 4 min, 4.7 GB
================================ ===================== =====================

Before this run no pin, wire or obstruction of either abstract was compared. From
``build/handoff/estampie/check/abstract.log``::

    pins: 834 compared by name, direction, use, layer and shape
    supply VDD: 36 wires on M9 against 108 pin shapes
    M1: metal 18224.2 um2, obstructions 83741.7 um2, uncovered 0.000 um2
    M9: metal 30287.5 um2, obstructions 30287.5 um2, uncovered 0.000 um2
    abstract: pass

.. image:: pictures/lane_abstract.png
   :width: 400
   :alt: the tile's abstract with its obstructions, signal pins and M7 supply pins

The picture (``make handoff-picture`` on handoff-1) shows the tile's abstract: the
obstructions of M1 to M6 in grey, the signal pins on the south edge in blue, and the
M7 supply pins, VDD in red and VSS in green.

Broken inputs
-------------

``make handoff-fails`` on handoff-1 gave each check a broken copy, and each failed for
its own reason::

    FAIL pin clk: layer M4 in the abstract, M5 in the layout
    FAIL M3: 847.883 um2 of metal in 81719 pieces lies outside the abstract's obstructions and pins, ...
    FAIL supply VSS on M7: routed wires outside the abstract's pins: 1
    FAIL setup of cmd_data[0] on clk: -4.5 ps in the view, 30.4 ps in the layout
    FAIL lane_shift.sdc: missing or empty

The fourth case is the tile's FF view offered as its SS view.

Clean checkout
--------------

handoff-clean ran ``make THREADS=4 handoff`` in a fresh clone of 12543e8 with an empty
build folder. It synthesized and laid out both levels from the checkout, built every
view and passed every check in 16 minutes, at a peak of 4.7 GB (the top's abstract
check). Its two manifests equal those of handoff-1 line for line, so all 24 views came
out the same to the byte. The rebuilt top's ECO stage reports 2,232 router markers
and -221.7 ps of setup slack before the ECO, and its ``6_eco.def`` equals that of
handoff-1.

After the later changes to the Liberty check (a table's own index, a clock for each
port, the top's view) we ran ``make handoff`` again in the same clone at 6d7b4c4. Only
the tile's port timing was redone, no flow stage's stamp changed, every check passed
with the figures of handoff-1, and ``make handoff-liberty-estampie`` failed there with
the same 347 misses.

Not checked
-----------

- The TT and FF views of either level were not compared with any timing. The SS views
  were compared with the layout tool's timing of the routed levels, not with their
  sign-off runs, which were not in this build.
- The top's SS view fails its comparison (above) and is handed off as it is.
- The three SPEF files of each level are one extraction under three names, since the
  kit's extraction rules hold a single corner.
- The written SDC files were read back only by the manifest check (a ``create_clock``
  line). No sign-off check was run on them, and ``signoff`` was not run at all.
- The netlists with physical cells were not simulated and not compared with the GDS.
- The GDS files were checked for their top cell and, through the abstract check, for
  their metal on the routing layers, not by DRC or LVS.
