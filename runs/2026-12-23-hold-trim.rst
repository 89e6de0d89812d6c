Delay cells on late port paths, and the port ready off the output register
==========================================================================

In the release run (top-release-1, layout top-int-12) the top missed setup at SS by
79.1 ps on 495 endpoints. We timed the worst ends of that layout one corner a session,
in both modes, with ``report_checks -to`` on the ECO database.

.. code-block:: text

   prim_data[116] -> u_distributor.head_data_q[116]   setup SS  -60.5 ps
     hold58516 (HB3) 77.5, hold57170/1 (HB1) 45.0, hold36923..30 (8 x HB1) 145.3 ps at SS
   same end, hold   func FF +88.7   func SS +169.3   shift FF +88.7   shift SS +169.3
   res_ready -> u_resolve.out_data_q[67]              setup SS  -58.4 ps
   same end, hold   func FF +80.5   shift FF +80.3

Causes
------

- The delay cells on these paths were put in by the hold repair of the tree stage,
  where the same ends read 49.8 ps and more of hold slack at FF on estimated wires
  after the repair, with the cells in place. The repair pads ends beyond the margin
  that it is given. On the extracted layout 267 ps of delay cells at SS stood on a path
  whose hold slack was 88.7 ps at FF. Two sessions with SS and FF loaded together gave
  the same hold slack as one corner a session, so the cells do not come from mixed
  corners.
- ``res_ready`` reached the load enable of the 384 output register bits through a
  buffer tree of about 200 ps at SS, and those registers, which have no gate, come
  about 57 ps ahead of the reference register at SS. Even with every delay cell gone
  the path missed by 51 ps.
- The status counters ``tile_count`` and ``prim_count`` were incremented in the cycle
  of the handshake, so the port's valid or ready ran through the adder's enable
  (``prim_valid`` to ``prim_count_q[29]``, 280 ps of logic at SS in top-int-17).

Fixes
-----

- A hold trim in the top's ECO stage (``flow/estampie/hold_trim.tcl``). It walks every
  path that misses setup at SS by less than 30 ps and removes the delay cells on it
  whose removal leaves at least 10 ps of hold at SS and FF, on the rising and the
  falling edge, in func and in shift. Shift budgets come from a session of their own
  before the trim. The nets that take over the loads are routed again with the ECO's
  nets.
- The resolve's output register and skid register became a FIFO of two output slots.
  The beat moves into the empty slot that the write pointer names, and each slot's gate
  opens on that move. ``res_ready`` only clears the valid flag of the slot being read,
  toggles the read pointer (one copy for each half of ``res_data``) and marks the end
  of a tile. The FIFO accepts a beat when it holds one or none and offers one when it
  holds one or more, as the two registers did, so the interface, one transfer a clock
  and the fill rate are unchanged. The bench, coverage and mutants pass on it, and four
  new survivors of the mutant draw are explained in the specification (Verification).
- ``tile_count`` and ``prim_count`` count a handshake one clock after it.
- ``res_valid``, ``res_ready`` and ``res_last`` moved to the middle of the south edge,
  over the spine, so that both halves of ``res_data`` are equally far from them.
- The clock window script now also checks that no SRAM clock pin is more than 140 ps
  early at SS and TT, as the specification asks, and a case with a pin 150 ps early at
  SS must fail it.

Steps
-----

Figures are the flow's own after the ECO (func SS, ps) and, where run, sign-off's
``--only slack,electrical`` on the same layout.

=========== ==================================================== ========== ========== ============ ==================
Run         Change                                               Setup SS   TNS SS     Hold (flow)  Sign-off
=========== ==================================================== ========== ========== ============ ==================
top-int-12  release layout                                       -60.5      -6,446     +16.5        -79.1, 495 ends
top-trim-1  top-int-12's route, trim bounded by the cells'       -51.1      -5,230     +17.9        -73.8, 269 ends,
            delay at SS and the worst hold over corners                                             hold +16.7
            (703 cells)
top-trim-2  as top-trim-1, budgets by corner (1,204 cells)       -51.1      -5,230     +5.7         -72.0, 224 ends,
                                                                                                    hold +5.6
top-int-13  output slots with 16 read pointer copies, trim of    -67.4      -1,741     +9.9         not run
            top-trim-1
top-int-14  one read pointer, tile count one clock later,        -28.7      -1,137     -6.4 (SS)    not run
            trim by corner
top-int-15  top-int-14's route, trim by corner and edge          -48.4      -820       +6.1         not run
top-int-16  as top-int-15, handshake pins in the middle, every   -63.0      -3,160     +18.6        not run
            delay cell a candidate
top-int-17  as top-int-16, two read pointer copies               -46.6      -757       +6.5         not run
top-int-18  as top-int-17, prim_count one clock after the        -39.6      -208       +0.7         top-signoff-8:
            handshake; the trim took 739 cells on 355 paths                                          -57.6, 39 ends,
            (whole run of ``make signoff`` at e20047c)                                              hold +4.3
=========== ==================================================== ========== ========== ============ ==================

What we read
------------

- The trim took the release layout's port paths from ``prim_data`` to within 1.2 ps
  of setup in sign-off (top-trim-2), but left the ``res_ready`` paths at -72.0 ps,
  since their time goes on logic and buffers, not on delay cells.
- Bounding a removal by the worst hold over corners with the cell's SS delay
  (top-trim-1) kept too many cells at FF. Budgets by corner alone (top-trim-2,
  top-int-14) let the other edge of a delay cell, whose rise and fall delays differ,
  fail hold after routing by up to 6.4 ps at SS. With each edge read apart (top-int-15)
  hold stayed at its level before the trim.
- Sixteen read pointer copies (top-int-13) were each placed at their 24 output bits
  along the south edge, so ``res_ready`` had to reach the far end of the edge (-36.0
  ps). One copy (top-int-16) moved the miss to the output paths, from the read pointer
  through 384 select inputs to the pins (-51.7 ps, 177 ends). Two copies with the
  handshake pins in the middle (top-int-17) met both.
- In top-int-17 the worst ends were ``prim_valid`` into ``prim_count_q`` (-45.2 ps)
  and ``prim_data`` bits at the far ends of the north edge, whose wire to the
  distributor at the spine takes two long-wire buffers and whose delay cells at SS are
  still needed for hold.
- From layout to layout of the same flow the remaining misses move between classes by
  20 to 30 ps (the route of top-int-16 left -143.6 ps and hold -57.0 ps to the ECO).

Whole run
---------

``make signoff THREADS=4`` from a clean checkout at e20047c built top-int-18, and the
same figures came again from a clean checkout at 1afb533 (the same design, one pending
row less) on a new machine, where the earlier build had been lost. The tile signed off
(lane-signoff-10, SIGNOFF PASS, 27 passed). The top ended SIGNOFF FAIL (top-signoff-8)
with 25 checks passed, ``ir`` open and three failed:

.. code-block:: text

   ERROR rtl     read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  slack   setup/func/SS: -0.057622 ns, res_ready to u_resolve.read_slot_q[1]$_DFFE_PP_/D;
                 39 of 27192 endpoints miss, by 0.5011 ns in all
                 output_setup/func/SS: -0.022063 ns, u_resolve.read_slot_q[1]$_DFFE_PP_/QN to res_data[308]
   FAIL  clocks  port_skew/func/SS/clk: 0.035828 ns (at most 0.0333),
                 u_resolve.beat_data_q[354]$_DFF_P_/CLK at 0.5645, mean 0.6003
   OPEN  ir      drop/VDD 2.8474 %, drop/VSS 2.7716 % (at most 1.44)

``electrical`` passed, so its pending row was taken out. The causes of the three
failures and what was done about them are in ``2026-12-23-signoff-aim.rst``.
