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
