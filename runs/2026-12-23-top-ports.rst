Ports off the clock gate enables
================================

In top-signoff-7 the top missed setup at SS by 231.6 ps on 360 endpoints. The worst
paths ran from ``prim_valid`` and ``res_ready`` into the enables of the distributor's
head and skid gates and the resolve's output and skid gates, and from ``prim_data``
into ``head_data_q`` through hold cells on the segment that the skid path shares. We
changed the RTL of both units and the top's tree stage, and judged each step on the
extracted layout after the ECO (``make timing-estampie``). The two best layouts also
had sign-off's slack and electrical checks.

Causes
------

- A gate that drives 300 or more registers sits on a subtree of four to six levels, so
  its clock pin comes 250 to 300 ps before its registers. A port budget of 270 ps at
  the register mean then leaves the enable path too little time, and the ICG's own setup
  takes 70 to 85 ps of it at SS.
- The port budgets allow a minimum input delay of 0 at the register mean. With the 5%
  derates on about 330 ps of insertion at FF, a register near the mean needs 40 to 70 ps
  of hold delay at FF on a path from a pin. The hold cells (HB1 to HB4) are about three
  times slower at SS, and the hold repair put them after the head register's select, on
  the skid path too.
- The tree delays registers whose clock runs through long wires less at SS and more at
  FF than the reference register, by up to 27 ps each way. Such a register is early
  for setup and late for hold at once.

Steps
-----

We started each step from the committed tile and the top's synthesis. Figures are the
flow's own timing after the ECO (ps at SS, func mode) and, where run, sign-off's
``--only slack,electrical`` on the same layout.

=========== ==================================================== ========== ========== ============= =======
Run         Change                                               Setup SS   TNS SS     Sign-off      Cells
=========== ==================================================== ========== ========== ============= =======
top-int-4   committed design (rebuilt at 4c134da)                -191.5     -5,405     -231.6, 360   57,459
                                                                                       ends (top-
                                                                                       signoff-7)
top-int-5   gates split into 8 slices (head, skid, out, skid),   -159.1     -5,384     not run       45,267
            port hold cells on the input net
top-int-6   as top-int-5, head and skid gates of the             -142.2     -685       -154.1, 56    50,856
            distributor and the resolve's skid gate on                                 ends
            registered state
top-int-7   as top-int-6, 16 output slices, distributor gates    -177.7     -10,114    not run       60,908
            moved up the tree to clock their registers 40 ps
            early, hold cells only on the loads that miss
top-int-8   as top-int-7, output register without a gate         -216.7     -35,217    not run       72,294
top-int-9   as top-int-6, output register without a gate         -59.9      -6,550     -79.8, 522    54,104
            (kept)                                                                     ends, 14.1 ns
top-int-10  as top-int-6, 16 output slices                       -143.7     -2,121     not run       56,761
top-int-11  as top-int-9, hold cells moved in front of the pin   -82.1      -5,004     -102.1, 392   48,603
            that only the hold path passes (1,345 cells)                               ends, 10.7 ns
=========== ==================================================== ========== ========== ============= =======

Hold was met in every step (+4.0 ps or more in the flow, +17.4 ps in sign-off for
top-int-9), and sign-off's electrical check found no slew or capacitance miss in
top-int-6 and top-int-9.

What we read
------------

- Slicing alone (top-int-5) brought most gates to one or two levels above their
  registers, but a slice whose registers the placer spreads over two channels still
  got a subtree of up to five levels. ``g_slice[3].u_out_gate`` clocked at 360 ps
  against a register mean of 606 ps at SS. With 16 slices (top-int-7, -10) two of them
  still spanned channels, and ``res_ready`` still missed by 144 ps.
- Gates on registered state (top-int-6) took ``prim_valid`` off every gate, and the
  ``prim_data`` paths no longer appeared among the worst. The skid register now loads
  in every cycle in which the head is held and the skid is empty, and the head register
  in every cycle in which it is free. ``head_valid_q`` and ``skid_valid_q`` are
  unchanged.
- Moving the distributor's gates up the tree (top-int-7, -8) overshot at SS by up to
  165 ps, since each buffer level is worth about twice as much at SS as at FF. It broke
  setup on the enables from the credit registers (-216.7 ps), so the step was dropped.
- The output register without a gate (top-int-9) takes ``res_ready`` into 384 select
  inputs through a buffer tree, and the full period at the registers' own clock. Its
  worst paths now carry hold cells after the select (``out_data_q[67]``, -58.7 ps),
  like ``head_data_q[116]`` at -59.9 ps.
- Hold cells in front of the branch pin (top-int-11) lowered the total miss but moved
  the worst path to ``prim_data`` into ``skid_data_q``, whose clock comes 92 ps before
  the reference at SS and still carries about 310 ps of hold delay at SS. The step was
  not kept.

Kept
----

``rtl/top/distributor.sv`` and ``rtl/top/resolve.sv`` as in top-int-9, and the port
hold step (``flow/estampie/port_hold.tcl``, sourced by the tree stage). The port hold
put 50 cells on 22 inputs and left 201 inputs to the hold repair, because setup from
the pin had no room for a cell there. The testbench, coverage and mutants pass on the
new RTL (``signoff --only design,bench,mutants``), with the pipeline, the interface and
the fill rate of 48,032 Msample/s unchanged. The output register now clocks in every
cycle, which the power of the whole run in ``2026-12-23-release.rst`` includes.

Still open
----------

Setup at SS is still missed by about 60 to 80 ps on the paths from ``prim_data`` and
``res_ready``, each with 100 to 200 ps of hold cells that the minimum budget of 0 at
FF calls for. Register clocks that arrive early at SS and late at FF against the
reference (long clock wires in the distributor's slices) make this worse. Balancing
the tree by corner, so that the port registers see the reference's ratio of wire to
cell delay, was not tried.
