Sign-off failures of top-signoff-8: the RTL reading, a chain end, the read pointer and the router's aim
=======================================================================================================

top-signoff-8 (``2026-12-23-hold-trim.rst``, section Whole run) failed ``rtl``,
``slack`` and ``clocks`` at the top. Each was read in the sign-off's reports and in the
layout of top-int-18, and the fixes below were judged one at a time on the routed and
extracted top with ``signoff run --only slack,clocks``, before the whole run.

RTL reading
-----------

.. code-block:: text

   ERROR rtl   read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The RTL check reads the sources with the open synthesizer. The resolve's two output
slots were declared as an unpacked array (``logic [383:0] slot_data_q [2]``), which it
takes for a memory of two words with a write port on each slot's gated clock, and it
could not map that memory into registers. The same cell kept the mutant prover from
trying the survivors for equivalence (``mutants`` note: "the design has a cell that
cannot be modelled, $mem_v2"). The slots are now a packed array of registers. Read the
same way, the old source holds two memories (``u_resolve.slot_data_q`` and
``u_distributor.credit_count_q``, which was already mapped in earlier runs) and the new
one only the second. The design's function is unchanged, and the bench, coverage and
mutants pass on it.

Chain end and port skew
-----------------------

.. code-block:: text

   FAIL clocks port_skew/func/SS/clk: 0.035828 ns (at most 0.0333),
               u_resolve.beat_data_q[354]$_DFF_P_/CLK at 0.5645, mean 0.6003

``u_resolve.beat_data_q[354]`` is the last flop of chain 39, and its QN drives
``scan_out[39]``, a port path in func. The top's chains are ordered by clock leaf after
the tree is built, and the last leaf was whichever the placement walk met last. The
chain now ends on the leaf (other than the first) whose first flop is nearest the
register mean at SS and at FF; the chain ends came 0.4 to 2.9 ps from the mean at the
tree stage, and ``clocks`` passed in every later run (top-int-19 to -21).

Read pointer and output paths
-----------------------------

In top-int-18 the two copies of the read pointer each drove 192 selects:
``res_ready`` took 260 ps through the take logic to ``read_slot_q[1]`` (-57.6 ps in
sign-off) and the copy took 140 ps through its select tree before the multiplexers to
``res_data[308]`` (-22.1 ps). Eight copies, one for each 48 bits of ``res_data``, cut
the select tree to two levels; the port still reaches eight registers and no enable.

Router's aim
------------

Between the flow's own timing of a routed top and sign-off's there were 18 to 20 ps on
the port paths in every run (top-int-12: -60.5 against -79.1 ps; top-int-18: -39.6
against -57.6 ps). We read the cause path by path. With sign-off's own parasitics read
into the flow's session (``SS.spef`` of the sign-off run on top-int-20), the path
``prim_data[84]`` to ``u_distributor.skid_data_q[84]`` read -0.7 ps there and -19.5 ps
in sign-off; the net of the ``AND2x6`` on the ``res_ready`` path had 14.56 fF and
1,376 ohm in the flow's extraction and 14.26 fF and 1,391 ohm in sign-off's, so the
parasitics agree. The clock latencies agreed within 1.5 ps, but every data cell read 6
to 7% slower in sign-off (``HB3xp67`` 84.6 against 90.0 ps at the same slew and load).
The router's sign-off aim, which placement set with its defaults, takes late data at
0.94 of the library tables for a library under 1.2 V and adds a delay for gates whose
other inputs switch too, while the project's sign-off times by the tables and the
constraints' derates alone. The top's placement, tree, routing and ECO now aim at the
tables alone (``tools/hooks/top_place.tcl``), so that the repairs and the hold trim
see the slack that sign-off will read. The tile keeps its aim, since it signs off with
10 to 16 ps in hand.

Scan inputs in func
-------------------

With the output paths met, the worst end of top-int-20 was ``scan_in[32]`` into the
SI pin of ``u_status_crossing.held_q[25]``, the first flop of chain 32 (-27.4 ps in
sign-off). In func every SE is held at 0, so SI captures nothing, as for the tile
chains, which already had two cycles. Every clk chain (0 to 39) now has two cycles for
setup in func and keeps its hold check, under the same testbench assertion
(specification, section Timing exceptions).

Steps
-----

Flow figures are the ECO's own after the trim (func SS, ps); sign-off figures are
``--only slack,clocks`` on the same layout, except where a whole run is named.

=========== ========================================== ======= ======== ====== ====================== ============
Run         Change                                     Setup   TNS      Hold   Sign-off setup         clocks
=========== ========================================== ======= ======== ====== ====================== ============
top-int-18  ``make signoff`` at e20047c and 1afb533    -39.6   -208     +0.7   -57.6, 39 ends         port_skew
                                                                               (top-signoff-8)        35.8 ps
top-int-19  chain end nearest the mean                 -29.4   -1,534   +7.1   -21.4, 208 ends        pass
top-int-20  as top-int-19, eight read pointer copies,  -8.0    -14.5    +8.7   -27.4, 181 ends        pass
            slots as packed registers
top-int-21  as top-int-20, the top aimed at the        -15.3   -130.6   +9.6   met, +0.6              port_skew
            tables, two cycles on every clk chain's                            (top-signoff-9, whole  37.2 ps, 14
            scan pins in func                                                  run at b17f0a8)        registers
top-int-22  as top-int-21, a clock buffer (BUFx2) for  -22.8   -72.8    +11.4  -12.8, 10 ends         port_skew
            each leaf group of port registers more                                                    met; slew
            than 20 ps early at SS after the tree                                                     138.6 ps at
            (27 groups of 1,869 port registers)                                                       TT, 116 pins
=========== ========================================== ======= ======== ====== ====================== ============

- top-int-19 changed only the order of the top chains, and its route came out with
  61,803 cells against 58,666 (hold buffers at the tree 10,371 against 9,268): the
  flow's result moves by 20 to 30 ps from one layout to the next
  (``2026-12-23-hold-trim.rst``), so a single run says little about a change that
  small. Its worst end was ``u_lane_4/ds1_wdata[13]`` into its SRAM (-21.4 ps).
- top-int-20 routed with 47,128 cells (57.4% utilization) and 7,133 hold buffers at
  the tree. In sign-off its ends were ``scan_in[32]`` (-27.4 ps, one end),
  ``prim_data`` into the distributor's head and skid registers (-19.5 ps, 174 ends,
  with 200 ps of delay cells on the worst, whose hold at FF kept 52.3 ps), ``res_ready``
  into ``read_slot_q`` (-8.8 ps, one end) and three more ends within 10 ps.
- top-int-21 routed with 42,442 cells (52.9% utilization) and 564 hold buffers in the
  shift repair; the ECO's trim took 786 delay cells off 323 paths. The router, aimed
  at the tables, reads its output paths from ``u_resolve.read_slot_q[7]`` to
  ``res_data[340]`` at -15.3 ps, and sign-off reads the same end at +37.7 ps, with
  every setup end met (worst +0.6 ps, ``prim_data[196]`` into the distributor's skid
  register). The router's session read -17.6 ps on that end with sign-off's own
  parasitics and its aim off, so the gap lies in how the two read the output budget's
  reference register, which we have not found; the flow gate lists it
  (``signoff/pending``, key ``flow-gate/estampie:slack:setup/func/ss``).
- In top-int-21 14 of 1,311 port registers, all in the output slots behind the two slot
  gates, came up to 37.2 ps ahead of the register mean at SS (bound 33.3 ps).
  top-int-22 gave each early leaf group of port registers a clock buffer after the tree:
  sign-off's port skew then passed, but the BUFx2 buffers left 116 clock pins at up to
  138.6 ps of slew at TT (limit 60 ps), and the layout came out 12.8 ps short on
  ``u_lane_1/ds1_wdata[16]`` into its SRAM. A stronger buffer is the next step; it was
  not tried before the whole run, which is of top-int-21.

Whole run
---------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a clean checkout at
b17f0a8 rebuilt both levels (the top as top-int-21, with the same figures) and ran:

- lane-signoff-11: SIGNOFF PASS, 27 passed (setup +15.8 ps, hold +8.8 ps).
- top-signoff-9: SIGNOFF OPEN, 27 passed, open ``ir`` (2.843% on VDD, 2.764% on VSS
  against 1.44%) and ``clocks`` (port skew, 37.2 ps against 33.3 ps). Setup +0.6 ps
  and hold +16.6 ps at every corner in both modes; cell area 6,911.5 um2 (8,067.5 in
  top-signoff-8); 533.0 mW. ``rtl``, ``mutants``, ``drc``, ``lvs`` and ``routing``
  passed. Excerpts: ``signoff/lane-whole-11.txt`` and ``signoff/estampie-whole-9.txt``.

The routed top's picture in the README, ``pictures/estampie_route.png``, is from this
build (``make pictures PICTURE_STAGES=6_eco``). The IR map summary of the same build
is ``ir/2026-12-23-signoff-aim-summary.rpt``. Own checks in the same run: reset check,
scan shift (both levels), SLVT share (tile 13.3%, top 11.4%), floorplan and flow gate
passed; flat timing, IR maps and clock windows failed, as ``signoff/pending`` states.
