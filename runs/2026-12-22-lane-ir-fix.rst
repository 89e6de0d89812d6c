Tile IR fix on the resized outline
==================================

The first whole run on the tile's frozen outline (110.808 x 74.520 um) failed static
IR drop by a hair. We added an IR fix stage between the clock tree and routing, ran
the whole sign-off again, and recorded the tile's new figures.

Runs
----

=============== ========================================= ======================================
Run             What ran                                   Verdict
=============== ========================================= ======================================
lane-signoff-2  ``signoff run signoff/lane.toml`` whole,   SIGNOFF OPEN: ir fails, record differs
                -j 4, on the tile without the IR fix       from the smaller tile
lane-signoff-3  the same, on the tile with the IR fix      SIGNOFF FAIL: only because the open
                                                           row for ir was no longer needed
lane-signoff-4  the same with ``--record``, the rows for   SIGNOFF PASS (26 checks passed, the
                ir and record removed                      rest not applicable)
=============== ========================================= ======================================

The verdict lines of lane-signoff-2 and lane-signoff-4 are in ``signoff/lane-whole-2.txt``
and ``signoff/lane-whole-4.txt``, and lane-signoff-4 wrote the figures in
``signoff.csv``. Each whole run took about 16 minutes. The maps under ``pictures/`` are
written by the stage itself (``scripts/ir_map.py``) and the routed picture by
``make pictures``.

Cause
-----

lane-signoff-2 read::

    OPEN  ir           1 of 2 items passed, 915 s
            fail drop/VDD: 0.96143 % (at most 0.96), 6.73 mV at clkbuf_0__08411_ (26.838, 50.49)

The grid analysis of the placed tree (``flow/lane/ir_fix.tcl``, at TT with clocks at
full rate and data at 0.17 toggles a cycle, 35.5 mW) put about two thirds of the worst
drop on the 0.018 um M1 and M2 rails. Current reaches M5 only where a strap of the
same net crosses a rail, every 5.4 um. The clock buffers draw 20 to 70 uA each, while
no flop or gate draws 8 uA, and the gate roots and leaf buffers sat in the middle of
rail segments, several to a segment. With the rail resistance set near zero the worst
VDD drop fell from 6.85 to 2.37 mV, which confirmed the rails as the cause.

Fix
---

The stage takes the worst pin of either net in rounds, moves the highest-current tree
buffer on its rail segment onto the nearest VDD/VSS strap pair on M5 (within one strap
pitch and eight rows), moves a gate root's clock gate by the same offset, and
legalizes around the moved cells. It stops at 0.75% on both nets. The netlist is not
changed, so the equivalence of the routed tile still holds.

- 60 cells moved in 43 rounds: 17 BUFx24 gate roots, 26 BUFx12 leaves and 17 clock
  gates. The largest move was 6.43 um, and legalization shifted 793 other cells by up
  to 2.32 um.
- The stage's own maps are ``pictures/lane_ir_before_VDD.png`` and
  ``pictures/lane_ir_after_VDD.png`` (VSS beside them), on one scale for each net.

============================= ================== ==================
Figure                        Without the stage  With the stage
============================= ================== ==================
stage analysis, VDD           7.17 mV (1.025%)   5.15 mV (0.736%)
stage analysis, VSS           6.89 mV (0.984%)   5.25 mV (0.750%)
sign-off, VDD                 6.73 mV (0.961%)   5.30 mV (0.758%)
sign-off, VSS                 not reported       5.40 mV (0.771%)
setup, func, SS (router)      +14.1 ps           +14.1 ps
hold, func, FF (router)       +3.7 ps            +3.6 ps
sign-off setup / hold         +19.5 / +7.7 ps    +20.1 / +8.3 ps
cells after routing           35,280             35,170
utilization after routing     71.4%              71.3%
============================= ================== ==================

The sign-off figures with the stage are read from the voltage files of lane-signoff-3
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), since the check prints no figure
when it passes. The stage's analysis uses a uniform data activity and the platform's
layer resistances, and it read the worst spot elsewhere than sign-off did (the queue's
gate roots near 70, 21 um), so its figures guide the fix and do not replace sign-off's.

Open
----

- Nothing keeps the moved buffers on their straps if a later repair moves them; in
  this run the route stage left all 60 in place.
- Current density was not checked, since the kit has no current rules.
