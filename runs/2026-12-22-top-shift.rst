Shift mode repair at the top
============================

top-signoff-3 left two misses that only the shift constraints show: 63 pins over the
0.32 ns slew limit at SS, all on the scan_en tree, and hold in the config crossing
(-30.8 ps at FF). Every stage before read the functional constraints alone, where
scan_en is held at 0 (its pins then carry no transition) and the ring and clk registers
are apart (the crossings carry no hold check). In shift both clock muxes select
scan_clk, so the crossings become paths of one clock.

Causes, read on top-route-3
---------------------------

- The SE pins of ``u_bcast_1.g_entry[3]`` hang on ``net1282``, driven by a BUFx2 over
  358 um to 14 loads, twelve buffers down the scan_en tree. At the clock tree stage
  the shift constraints read 968 ps of slew there (89 pins over the limit at SS).
- ``u_config_crossing.held_q[1]`` (ring) to ``config_q[1]`` (clk): clock arrival 263.8
  against 326.5 ps at FF, slack -29.4 ps after the ECO. At the clock tree stage 136 ends
  missed hold in shift: 50 in ``u_reg_ring``, 41 in ``u_config_crossing``, 41 at
  ``ring_out_*``, 3 synchronizer first stages and ``res_last``.

The flow now has a stage ``4_shift`` (``flow/estampie/shift_repair.tcl``) between the
tree and routing. It reads the shift constraints, runs the design repair with a slew
margin of 20 ps, and repairs hold with the delay cells freed. Four runs, each from the
same tree (``4_cts`` of top-route-3), at 4 threads, through routing, the ECO and
extracted timing (``make timing-estampie``):

- top-shift-1: hold repaired at every end of shift.
- top-shift-2: the design repair alone.
- top-shift-3: hold repaired between registers only (the repair told to leave ends at
  ports).
- top-shift-4: as top-shift-3, and at the ``ring_out_*`` outputs. This is the stage
  that the flow keeps.

======================================= =========== =========== =========== =========== ===========
Figure                                  top-route-3 top-shift-1 top-shift-2 top-shift-3 top-shift-4
======================================= =========== =========== =========== =========== ===========
cells of the shift stage (design, hold) \-          70, 1,172   70, 0       70, 665     70, 752
buffers of the route stage's repair     0           4,312       0           0           0
cells after routing                     53,418      58,866      51,725      54,288      53,840
router markers, route / ECO             2,314/2,138 5,236/3,898 1,959/1,959 2,344/2,215 1,976/2,232
func SS setup WNS (ps)                  -155.8      -170.0      -245.8      -204.1      -219.9
func SS setup TNS (ps)                  -6,347      -19,039     -12,324     -17,523     -7,389
func FF hold (ps)                       +13.0       +5.8        +13.2       +7.9        +8.1
shift SS hold (ps)                      -18.9       +20.3       -20.5       +23.5       +27.0
shift FF hold (ps)                      -29.4       +5.8        -30.8       -4.5        +6.7
slew and load misses, shift SS          63          36 (func)   0           0           0
======================================= =========== =========== =========== =========== ===========

The figures are those of the stage reports (``reports/route_summary.rpt``,
``eco_summary.rpt``, ``eco_<mode>_<corner>_timing.rpt``, ``eco_shift_ss_limits.rpt``),
extracted by the layout tool, not sign-off's.

What the runs show
------------------

- A repair of every shift end put hold buffers on port paths too. In that run the route
  stage's setup repair then inserted 4,312 buffers on the func port paths and the router
  left 3,898 markers. Ends at the inputs and at the clk domain's outputs are therefore
  left to the func repair, which already serves them with the same budgets and
  derates.
- The worst setup ends of all five runs are the same few port paths: ``prim_valid``
  into ``u_distributor.u_head_gate`` and ``u_skid_gate`` and ``res_ready`` into
  ``u_resolve.u_out_gate`` and ``u_skid_gate``, clock gates whose clock pins sit at
  311 ps against a register mean of 607 ps at SS. Their worst slack moves between
  -155.8 and -245.8 ps with the shift stage alone, because the hold buffers that the
  tree stage put on ``prim_valid`` (``hold80150`` and ``hold80151``, 131 ps at SS)
  stand ahead of the fan-out to the gate's enable, and the route stage's repair takes
  a different course each time. TNS, which counts the many other ends, stays near that
  of top-route-3 with top-shift-4 (-7,389 against -6,347 ps).
- At the tree stage, before any routing, the func constraints read -435.3 ps and a TNS
  of -374,978 ps at SS on 3,874 ends, against -3.3 ps at placement: 80 ends at each of
  ten SRAMs (clocks early, DR-09), 290 and 255 in ``u_lane_3`` and ``u_lane_7`` (clock
  pins late, DR-08), and the port paths above. This is where the top loses its setup,
  and it is recorded for the timing closure; this pass does not change the tree.

Open
----

- Setup at SS stays open in ``signoff/pending``, with the clock gates' port paths and
  the tree's SRAM and tile arrivals as its causes.
