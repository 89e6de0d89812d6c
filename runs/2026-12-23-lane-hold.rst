Tile hold delay cells
=====================

The routed tile of lane-signoff-5 carried 8,793 delay cells (HB1 to HB4) among its
35,170 cells, nearly all of them put in by the hold repair of the tree stage (8,136
cells there). We added a report of the hold ends by group before that repair, found
three causes, fixed two in the flow, and left the third for the sign-off configuration
and the tile's clock insertion.

Runs
----

Every run is ``make THREADS=4 gds-lane abstract-lane`` in the worktree's own build
folder, from the branch point 73017ee on.

=========== ======== =====================================================================
Run         Commit   What changed
=========== ======== =====================================================================
lane-hold-0 cf0b4e1  the hold report alone (tree stage only), on the branch point's layout
lane-hold-1 \-       chains ordered by clock leaf, and a minimum of 25 ps on the SRAM
                     read data in func (not kept, see below)
lane-hold-2 e0fc131  chains ordered by clock leaf, read data back at 0
lane-hold-3 db38a3d  the delay cell count by group added to the report (same layout)
lane-hold-4 629859c  the tree stage's hold repair kept to the ends that miss
=========== ======== =====================================================================

The delay cells by group of the branch point were counted in a scratch copy of
73017ee with the report of db38a3d and without the chain order, through the tree stage
only. Its hold ends equal those of lane-hold-0.

Causes
------

The report ``reports/cts_hold_groups.rpt`` counts every end below the 5 ps margin, at
its worst scene over both modes, by what drives it. On the branch point::

    before hold repair
      group         missing     within_5ps   worst_ps
      sram_inputs       192              0      -73.7
      scan             1969           1962      -78.2
      link_ports       2073              7      -69.1
      internal           79            288      -13.6
    delay cells added by group
      sram_inputs       474
      scan             4801
      link_ports       634
      internal         2227

- Scan. The chains were stitched by location before the tree existed, so 5,707 of the
  8,374 shift paths ran between flops on different leaves. Each such path pays the
  derates on both branches below their common point, and 3,931 SI ends were within the
  margin or missed it.
- Ports. ``cmd_data`` (2,040 ends, 255 bits into the eight queue entries) and the SRAM
  read data (192 ends) have a minimum input delay of 0 against the mean arrival. Their
  worst misses, about 70 ps, are at SS. On the branch point's tree the launch edge is
  the reference pin's early arrival (249.3 ps) and the capture flop's late arrival is about 300 ps, and no
  clock path is shared between them to give back the derate on about 250 ps of
  insertion.
- Padding beyond the margin. On lane-hold-3 the repair put delay cells in front of
  1,914 register inputs fed by other registers, while only 326 such ends were below
  the margin. With the repair's cells taken out of that layout (a query in the layout
  tool, outside the flow), 1,586 of those inputs met hold by 5 ps or more, most of them
  by 5 to 15 ps. The repair by default keeps slack in hand at ends that already meet
  the margin.

Fix
---

- ``flow/common/scan_order.tcl`` walks each chain through SI and QN, groups its flops
  by the leaf net of the tree and lets the groups follow each other in the order in
  which the old chain met them. The first and last flop stay in place, so every chain
  keeps its ports, its ends and its flops. The tile's tree stage calls it before the
  repairs, and the top can call it in place of its own copy. Leaf changes along the
  chains fell from 5,707 to 615.
- The tree stage's hold repair is kept to the ends that miss the margin (a stage hook
  option, see ``tools/README.rst``).
- The read data's earliest arrival is derived in the specification (section Tile port
  budgets): 26.2 ps against the tile's mean at the window that the top's clock must
  keep. lane-hold-1 set 25 ps in func, and the sdc check of lane-signoff-6 failed on
  it::

      FAIL  sdc          19 of 20 items passed, 419 s
              fail input_delay/func: ds0_rdata[0], ds0_rdata[10], ds0_rdata[11] and 189 more:
              [0.025, 0.2] ns against the mean clock arrival at SS (min at most 0, max at least 0.2)

  The sign-off configuration takes the first port entry that matches, and the entry
  for every port comes before the read-data entry, so the read data are held to a
  minimum of 0 in both modes. The shift check of the same paths would also keep their
  padding. Both SDCs therefore keep 0, and the budget waits for the configuration.

Results
-------

Figures from the stage reports (the layout tool's own extraction) and the routed
netlist. The branch point's layout is that of lane-signoff-5.

================================= ============== =========== =========== ===========
Figure                            branch point   lane-hold-1 lane-hold-2 lane-hold-4
================================= ============== =========== =========== ===========
delay cells of the tree stage     8,136          4,162       3,880       1,883
delay cells in the routed netlist 8,793          \-          \-          2,689
cells after routing               35,170         31,088      30,878      28,960
utilization after routing         71.3%          68.1%       67.8%       66.4%
setup, func SS (router)           +14.1 ps       +15.6 ps    +13.7 ps    +10.3 ps
hold, FF (router)                 +3.6 ps        +5.2 ps     +4.4 ps     +2.7 ps
tree skew at SS, tree stage       18.1 ps        44.1 ps     \-          18.0 ps
================================= ============== =========== =========== ===========

On lane-hold-4 the report reads::

    scan order: 8378 flops, leaf changes 5707 before and 615 after, 0 shift path buffers removed
    before hold repair
      group         missing     within_5ps   worst_ps
      sram_inputs       192              0      -73.6
      scan              170            287      -78.0
      link_ports       2073              6      -69.1
      internal           70            256      -13.1
    delay cells added by group
      sram_inputs       430
      scan              483
      link_ports        551
      internal          419

lane-hold-1 changed only a minimum input delay, yet its placement differed from the
branch point's and the tree came out with 44.1 ps of skew at SS (18.1 ps otherwise).
The flow is repeatable for equal inputs: lane-hold-2 to -4 place as the branch point
does and build the same tree before the chains are ordered, so the tree is sensitive
to small changes of placement.

Sign-off
--------

lane-signoff-7 (``--only slack,electrical,clocks,sdc``) passed on lane-hold-4, and
lane-signoff-8, the whole tile run with ``--record`` in ``build/signoff/lane``, ended
``SIGNOFF PASS`` (26 checks passed, the rest not applicable). The record check
compares nothing under ``--record``, which wrote the lane rows of ``signoff.csv``
anew. The verdict lines are in ``signoff/lane-check-6.txt``, ``lane-check-7.txt`` and
``lane-whole-8.txt``. The final commit rebuilt from a clean folder gives the same
routed DEF, netlist, GDS and views as lane-hold-4, byte for byte.

============================== =================== ===================
Figure                         lane-signoff-5      lane-signoff-8
============================== =================== ===================
setup, SS                      +20.1 ps            +15.8 ps
hold, FF                       +8.3 ps             +8.8 ps
clock skew                     \-                  22.5 ps
power, shadow phase, TT        35.66 mW            34.98 mW
cell area                      5,572.2 um2         5,183.2 um2
wire length                    138,848 um          146,115 um
static drop, VDD               5.30 mV (0.758%)    5.11 mV (0.729%)
static drop, VSS               5.40 mV (0.771%)    5.19 mV (0.741%)
============================== =================== ===================

The drops are read from the voltage files (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, lane-signoff-3 for the left column), since the check prints no
figure when it passes. The clock skew is that of lane-signoff-7, on the same layout.
Setup lost 4.3 ps and the wire grew 5%. The scan nets' share of the wire was not
measured. The new order puts side by side flops of one leaf that the placement walk
had not, so longer scan wires are the likely cause.

Checks
------

- ``make scan-shift-lane`` on lane-hold-4: all four chains shift (2,095, 2,094, 2,095
  and 2,094 flops), ``SCAN SHIFT PASS``. Read from the layout, each chain still runs
  from the same first flop to the same last flop as at placement.
- ``make vt-share``: the tile at 13.3% SLVT (3,857 of 28,960 cells), limit 35%. The
  share rose from 10.7% because the delay cells removed are RVT.
- ``make equivalence-lane`` on lane-hold-4: proved.
- ``pictures/lane_hold_route.png`` is the routed lane-hold-4 drawn by
  ``scripts/pictures.tcl`` and reduced to 600 pixels with ImageMagick.

Open
----

- The route stage's hold repair still keeps slack in hand at ends that meet the margin
  (685 cells for 166 ends on lane-hold-4). Its script takes no options from the hook
  yet.
- The port ends (``cmd_data`` and the read data, about 980 delay cells) stay until the
  sign-off configuration takes the read-data budget in both modes, or the tile's
  insertion, on which the derates are charged, comes down.
- 170 shift paths still miss hold before the repair where they cross leaves, and the
  four first flops, fed from ``scan_in`` at a minimum delay of 0, miss by up to 78 ps.
- The top's own chain order (``flow/estampie/cts.tcl``) was not switched to the shared
  proc, and the top was not rebuilt on the new tile views. The new file in
  ``flow/common`` and the changed hook are inputs of every layout stage, so the top's
  stages from the floorplan on will run again.
